Area 01: release 1.3's standard-cell area by unit and kind
==========================================================

Release 2.0 must take at least 10% of the standard-cell area out of release
1.3's layouts without changing the function. This record says where that
area lies. ``scripts/area_breakdown.py`` (``make area-breakdown``) reads a
netlist with the cells' LEF sizes and gives each register, clock gate and
memory to the unit that its name gives. A combinational cell is shared among
the units of the registers and ports that its outputs reach, as the mean over
its load pins, so that a buffer tree or a multiplier counts where its results
go. The branch metrics are split by function, from the names of the
registers that each part of the logic feeds. The kinds are flops, clock gates
and the clock tree (repeaters on the clock nets), hold buffers (those that
feed only scan inputs apart), the router's repair buffers (``rebuffer``,
``remap``, ``load_slew`` and the like), port buffers (``input`` and
``output``), tie cells, and all other logic.

The tables were made from release 1.3's release builds (commit ``f7f04e0``,
the layouts with the sha256 ``f3e6405e...`` and ``cfcbdf24...`` of
``runs/release_1_3.rst``) and their whole sign-off runs.

What sign-off counts
--------------------

Sign-off's ``cell_area_um2`` is the LEF area of every placed standard cell
except fillers, decaps and taps. Tie cells count (three, 0.1 um2). The memories
(six 2048x39 SRAMs and one 32x46 register file, 20,424.0 um2 by their LEF) are
``macro_area_um2``. The routed breakdown sums to sign-off's figure at both
grades, and the script fails where it does not:

.. code-block:: text

   900 MHz: FIGURE cell_area_um2 11685.6950
            the breakdown matches sign-off's cell_area_um2 of 11685.695 um2
            left out: fillers and decaps, 139378 cells, 24779.5 um2
            left out: taps, 11098 cells, 323.6 um2
   1.0 GHz: FIGURE cell_area_um2 11793.9078
            the breakdown matches sign-off's cell_area_um2 of 11793.908 um2

By unit, synthesis against layout
---------------------------------

The synthesized netlist has plain flops, no scan, no clock tree and no
repair, so it shows what the RTL and its mapping cost, in um2:

===================================================  =================  ==============  =================  ==============
unit                                                 900 MHz synthesis  900 MHz routed  1.0 GHz synthesis  1.0 GHz routed
===================================================  =================  ==============  =================  ==============
lane 0 sample fetch                                  89.9               111.9           90.2               115.3
lane 0 branch metrics, noise history                 64.9               82.2            65.3               83.3
lane 0 branch metrics, predictor products            768.7              861.3           772.0              869.3
lane 0 branch metrics, prediction                    242.6              265.4           228.8              254.2
lane 0 branch metrics, prediction error              178.2              218.4           177.5              213.2
lane 0 branch metrics, squares                       137.9              157.0           138.0              158.4
lane 0 branch metrics, weight products               499.8              560.6           503.8              561.1
lane 0 branch metrics, output stage                  288.6              310.6           314.8              331.2
lane 0 branch metrics, stage valids, tags and gates  12.8               18.4            12.9               19.7
lane 0 add-compare-select                            276.0              301.1           286.1              311.4
lane 0 survivors                                     1145.7             1293.4          1165.3             1312.1
lane 0 LLR buffer                                    60.8               74.1            61.2               73.6
lane 0 control                                       60.0               72.6            60.4               74.5
lane 1 sample fetch                                  89.2               111.2           90.1               115.6
lane 1 branch metrics, noise history                 65.1               83.5            64.9               84.4
lane 1 branch metrics, predictor products            767.9              864.2           770.9              870.7
lane 1 branch metrics, prediction                    242.7              267.0           226.9              255.2
lane 1 branch metrics, prediction error              178.1              217.5           177.5              220.2
lane 1 branch metrics, squares                       137.9              156.0           138.2              159.0
lane 1 branch metrics, weight products               507.5              568.2           505.0              565.3
lane 1 branch metrics, output stage                  293.8              316.4           310.5              326.5
lane 1 branch metrics, stage valids, tags and gates  12.4               19.6            13.1               19.9
lane 1 add-compare-select                            282.4              308.3           293.6              320.9
lane 1 survivors                                     1133.2             1300.5          1138.4             1310.4
lane 1 LLR buffer                                    61.7               75.1            60.5               73.6
lane 1 control                                       60.2               73.8            60.3               73.7
retrainer                                            837.5              1034.9          839.2              1037.1
capture and sample memory                            345.5              570.4           346.4              597.4
pass-through                                         232.0              440.6           232.1              442.4
packet decoder and retry control                     333.9              425.0           334.6              429.7
parameter store                                      227.2              287.4           226.4              285.6
decision memory                                      106.2              161.2           106.3              154.2
LLR output                                           55.0               72.0            55.6               68.6
scan outputs                                         1.2                3.0             1.2                3.2
reset synchronizers                                  1.3                2.9             1.3                3.2
all units                                            9797.7             11685.7         9869.2             11793.9
===================================================  =================  ==============  =================  ==============

By kind
-------

====================  =================  ==============  =================  ==============
kind                  900 MHz synthesis  900 MHz routed  1.0 GHz synthesis  1.0 GHz routed
====================  =================  ==============  =================  ==============
flops                 3738.5             4672.7          3738.4             4672.6
clock gates and tree  34.1               150.2           34.1               155.0
hold, scan path       0.0                17.3            0.0                20.7
hold, other           0.0                258.0           0.0                286.1
repair buffers        0.0                784.2           0.0                831.0
port buffers          0.0                58.1            0.0                58.7
tie cells             0.0                0.1             0.0                0.1
other logic           6025.1             5745.1          6096.6             5769.6
====================  =================  ==============  =================  ==============


From synthesis to the routed layout the 900 MHz grade gains 1,888 um2. The
scan swap gives each of the 12,815 flops a scan flop (0.3645 against
0.2916 um2), which is 934 um2. The router adds 10,068 repair buffers (784 um2),
2,991 hold buffers that do not serve scan (258 um2), the clock tree
(116 um2 over the clock gates) and 775 port buffers (58 um2), and maps the
other logic 280 um2 smaller than synthesis did.

Flops of the branch metrics by pipeline stage
---------------------------------------------

Each lane's branch metrics hold 2,205 of the block's 12,815 flops (804 um2
of their 2,474 um2 in lane 0 at 900 MHz). Each predictor and weight product is
registered in two halves:

=====  ================================================================  =====
Stage  Registers                                                         Flops
=====  ================================================================  =====
1      noise history of the four candidates, three samples deep          122
2      predictor products in halves (720), noise minus bias (88)         810
3      predictions (208), noise minus bias again (88)                    298
4      seven-bit error and its flag                                      130
5      squares                                                           162
6      weight products in halves                                         482
7      metrics                                                           194
all    with the seven stage valids                                       2,205
=====  ================================================================  =====

Routed, by unit and kind
------------------------

900 MHz grade, um2:

===================================================  ======  ====================  ===============  ===========  ==============  ============  =========  ===========  =======
unit                                                 flops   clock gates and tree  hold, scan path  hold, other  repair buffers  port buffers  tie cells  other logic  total
===================================================  ======  ====================  ===============  ===========  ==============  ============  =========  ===========  =======
lane 0 sample fetch                                  74.0    2.9                   0.1              0.0          5.3             0.0           0.0        29.6         111.9
lane 0 branch metrics, noise history                 43.8    1.0                   0.3              0.0          6.5             0.0           0.0        30.7         82.2
lane 0 branch metrics, predictor products            262.4   4.5                   0.4              0.0          36.3            0.0           0.0        557.6        861.3
lane 0 branch metrics, prediction                    75.8    1.4                   0.1              0.0          6.2             0.0           0.0        181.9        265.4
lane 0 branch metrics, prediction error              110.8   2.5                   0.9              5.4          9.2             0.0           0.0        89.6         218.4
lane 0 branch metrics, squares                       58.3    1.5                   0.0              0.0          6.0             0.0           0.0        91.1         157.0
lane 0 branch metrics, weight products               175.0   2.6                   0.2              0.0          23.1            0.0           0.0        359.6        560.6
lane 0 branch metrics, output stage                  70.0    1.4                   0.3              0.2          14.1            0.0           0.0        224.6        310.6
lane 0 branch metrics, stage valids, tags and gates  7.7     3.4                   0.1              0.7          1.7             0.0           0.0        4.8          18.4
lane 0 add-compare-select                            65.7    1.9                   0.1              0.0          21.0            0.0           0.0        212.3        301.1
lane 0 survivors                                     584.7   17.2                  2.2              2.5          174.2           0.2           0.0        512.4        1293.4
lane 0 LLR buffer                                    47.4    5.5                   0.4              0.0          2.8             0.0           0.0        18.1         74.1
lane 0 control                                       44.5    1.4                   0.1              0.0          2.4             0.0           0.0        24.2         72.6
lane 1 sample fetch                                  74.0    2.8                   0.1              0.1          5.9             0.0           0.0        28.3         111.2
lane 1 branch metrics, noise history                 43.7    1.1                   0.7              0.0          7.7             0.0           0.0        30.1         83.5
lane 1 branch metrics, predictor products            262.4   5.4                   0.6              0.0          39.5            0.0           0.0        556.2        864.2
lane 1 branch metrics, prediction                    75.8    1.8                   0.5              0.0          6.7             0.0           0.0        182.2        267.0
lane 1 branch metrics, prediction error              110.8   2.9                   0.4              3.9          9.9             0.0           0.0        89.5         217.5
lane 1 branch metrics, squares                       58.3    1.2                   0.1              0.0          5.4             0.0           0.0        91.0         156.0
lane 1 branch metrics, weight products               175.0   2.8                   0.2              0.0          23.5            0.0           0.0        366.7        568.2
lane 1 branch metrics, output stage                  70.0    1.6                   0.5              0.1          13.0            0.0           0.0        231.3        316.4
lane 1 branch metrics, stage valids, tags and gates  7.7     3.3                   0.2              0.4          1.8             0.0           0.0        6.3          19.6
lane 1 add-compare-select                            65.7    2.2                   0.1              0.0          18.5            0.0           0.0        221.7        308.3
lane 1 survivors                                     584.7   16.9                  1.3              0.0          94.8            0.3           0.0        602.5        1300.5
lane 1 LLR buffer                                    47.4    5.6                   0.5              0.0          3.5             0.0           0.0        18.1         75.1
lane 1 control                                       44.5    1.5                   0.2              0.0          3.5             0.0           0.0        24.2         73.8
retrainer                                            487.0   9.9                   1.0              39.9         56.1            0.0           0.1        440.9        1034.9
capture and sample memory                            230.0   14.3                  1.5              139.1        27.7            2.7           0.0        155.0        570.4
pass-through                                         210.0   9.2                   0.2              23.6         98.8            43.3          0.0        55.4         440.6
packet decoder and retry control                     224.9   8.7                   0.9              13.3         22.9            4.9           0.0        149.4        425.0
parameter store                                      173.3   5.9                   2.0              0.0          20.4            0.0           0.0        85.9         287.4
decision memory                                      72.2    3.6                   0.5              27.6         8.8             1.7           0.0        46.8         161.2
LLR output                                           33.9    2.4                   0.1              0.4          6.0             3.4           0.0        25.8         72.0
scan outputs                                         0.0     0.0                   0.0              0.0          0.9             1.2           0.0        1.0          3.0
reset synchronizers                                  1.5     0.0                   0.2              0.8          0.1             0.2           0.0        0.1          2.9
all units                                            4672.7  150.2                 17.3             258.0        784.2           58.1          0.1        5745.1       11685.7
cells                                                12815   974                   226              2991         10068           775           3          51204        79056
===================================================  ======  ====================  ===============  ===========  ==============  ============  =========  ===========  =======

1.0 GHz grade, um2:

===================================================  ======  ====================  ===============  ===========  ==============  ============  =========  ===========  =======
unit                                                 flops   clock gates and tree  hold, scan path  hold, other  repair buffers  port buffers  tie cells  other logic  total
===================================================  ======  ====================  ===============  ===========  ==============  ============  =========  ===========  =======
lane 0 sample fetch                                  74.0    2.8                   0.5              0.0          7.8             0.0           0.0        30.2         115.3
lane 0 branch metrics, noise history                 43.7    1.2                   0.3              0.0          7.6             0.0           0.0        30.4         83.3
lane 0 branch metrics, predictor products            262.4   4.7                   0.4              0.0          42.2            0.0           0.0        559.5        869.3
lane 0 branch metrics, prediction                    75.8    1.4                   0.0              0.0          9.3             0.0           0.0        167.6        254.2
lane 0 branch metrics, prediction error              110.8   3.5                   0.5              0.1          9.5             0.0           0.0        88.9         213.2
lane 0 branch metrics, squares                       58.3    2.0                   0.2              0.0          6.9             0.0           0.0        91.0         158.4
lane 0 branch metrics, weight products               175.0   3.2                   0.1              0.0          19.1            0.0           0.0        363.7        561.1
lane 0 branch metrics, output stage                  70.0    1.2                   0.0              0.0          15.9            0.0           0.0        244.2        331.2
lane 0 branch metrics, stage valids, tags and gates  7.7     3.8                   0.3              0.2          2.7             0.0           0.0        5.0          19.7
lane 0 add-compare-select                            65.7    2.1                   0.1              0.0          17.2            0.0           0.0        226.2        311.4
lane 0 survivors                                     584.7   16.4                  1.8              0.9          156.6           0.2           0.0        551.6        1312.1
lane 0 LLR buffer                                    47.4    5.4                   0.1              0.0          3.2             0.0           0.0        17.6         73.6
lane 0 control                                       44.5    1.3                   1.3              0.0          2.9             0.0           0.0        24.5         74.5
lane 1 sample fetch                                  74.0    2.8                   0.9              0.0          8.2             0.1           0.0        29.6         115.6
lane 1 branch metrics, noise history                 43.7    1.6                   0.4              0.0          8.6             0.0           0.0        30.0         84.4
lane 1 branch metrics, predictor products            262.4   4.4                   0.2              0.0          46.4            0.0           0.0        557.2        870.7
lane 1 branch metrics, prediction                    75.8    1.8                   0.2              0.0          11.9            0.0           0.0        165.5        255.2
lane 1 branch metrics, prediction error              110.8   4.0                   1.0              3.5          11.8            0.0           0.0        89.1         220.2
lane 1 branch metrics, squares                       58.3    2.0                   0.0              0.0          7.2             0.0           0.0        91.5         159.0
lane 1 branch metrics, weight products               175.0   2.7                   0.2              0.0          24.5            0.0           0.0        362.9        565.3
lane 1 branch metrics, output stage                  70.0    1.3                   0.0              0.0          16.3            0.0           0.0        238.9        326.5
lane 1 branch metrics, stage valids, tags and gates  7.7     3.7                   0.4              0.4          2.7             0.0           0.0        5.1          19.9
lane 1 add-compare-select                            65.7    2.0                   0.1              0.0          24.4            0.0           0.0        228.8        320.9
lane 1 survivors                                     584.7   16.8                  1.4              2.5          143.3           0.2           0.0        561.5        1310.4
lane 1 LLR buffer                                    47.4    5.4                   0.1              0.0          2.9             0.0           0.0        17.9         73.6
lane 1 control                                       44.5    1.4                   0.2              0.0          3.2             0.0           0.0        24.3         73.7
retrainer                                            487.0   11.1                  2.3              48.7         42.5            0.0           0.1        445.3        1037.1
capture and sample memory                            230.0   12.5                  1.0              168.8        24.8            2.9           0.0        157.4        597.4
pass-through                                         210.0   12.8                  0.2              27.6         95.1            43.4          0.0        53.2         442.4
packet decoder and retry control                     224.9   9.1                   3.1              11.6         25.3            4.8           0.0        150.7        429.7
parameter store                                      173.3   5.4                   2.2              0.0          19.8            0.0           0.0        84.9         285.6
decision memory                                      72.2    3.5                   0.3              20.8         8.1             2.1           0.0        47.2         154.2
LLR output                                           33.9    1.8                   0.0              0.2          2.0             3.4           0.0        27.2         68.6
scan outputs                                         0.0     0.0                   0.0              0.0          1.0             1.2           0.0        1.0          3.2
reset synchronizers                                  1.5     0.1                   0.5              0.8          0.1             0.2           0.0        0.0          3.2
all units                                            4672.6  155.0                 20.7             286.1        831.0           58.7          0.1        5769.6       11793.9
cells                                                12815   934                   260              3409         10570           779           3          51175        79945
===================================================  ======  ====================  ===============  ===========  ==============  ============  =========  ===========  =======

Where the area lies
-------------------

The two lanes hold 8,688 um2 (74%) at 900 MHz, and in each lane the branch
metrics about 2,470 um2 and the survivors about 1,300 um2. Flops are 40% of the block.
The branch metrics' products in halves cost flops at stages 2 and 6 that
a full product does not need, and the sum of the halves at stage 3. Repair
buffers are 6.7% of the area, and most hold buffers stand at the memories'
inputs (the capture unit's 139 um2 at 900 MHz). The 1.0 GHz grade's 108 um2
more are logic and repair in the branch metrics and the add-compare-select,
which synthesis maps for the shorter period.

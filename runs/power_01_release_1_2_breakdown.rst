Power 01: release 1.2's re-detect power by unit and kind
========================================================

Release 1.3 recovers standard-cell power from the re-detect load. This run
breaks release 1.2's figure down, so that each change can be chosen from it.

Baseline
--------

Release 1.2's routed layouts were built from its release commit ``ba5034e``
on the build machine (15 cores), with ``make GRADE=900mhz eco-layout`` and
``make GRADE=1ghz eco-layout``. The two ``final.def`` files came out with
sha256 ``9a8c92f0d4f48eca...`` (900 MHz) and ``b1bb9a54c3d35b8d...`` (1.0 GHz)
in three builds each, and their change lists matched the frozen tables that
the release committed (``make eco-frozen-check``). These are the start
layouts of release 1.3's frozen check (``make frozen-start``).

``make check-power`` in that tree, with release 1.2's own scripts and bench,
gave the figures of release 1.2's power report:

.. code-block:: text

   load        cells mW  internal switching  leakage  clock mW fabric mW memory mW
   redetect      30.492    18.441    11.947    0.104     6.383     2.997    20.284   (900 MHz)
   redetect      33.030    19.857    13.016    0.158     6.057     2.942    22.435   (1.0 GHz)

The baseline is therefore **30.49 mW at 900 MHz and 33.03 mW at 1.0 GHz**,
and the target of release 1.3 is at most 27.44 mW and 29.73 mW. The locked
testbench of the mainline gives the same re-detect window (cycles 47,707 to
66,243 of ``test=workload``) and the same figures to the last digit.

Breakdown
---------

``make power-breakdown`` reruns the re-detect load on the routed netlist and
its SPEF, writes each cell's power, and sums it by unit and kind
(``scripts/power_breakdown.py``). A register's unit is its RTL name. A
combinational cell, buffer or clock cell is shared among the units whose
registers, memories or outputs its loads reach, in proportion to its load
pins. The kinds are flops, the clock tree with its gates, hold buffers whose
loads are only scan inputs, other hold buffers, buffers of the timing and
design repairs, all other logic, and leakage. The fabric domain (the
pass-through stages and their clock, 2.997 mW and 2.942 mW) and the memories
(20.28 mW and 22.44 mW) are left out, as the power ratios leave them out.
Both sums match the power runs' figures.

900 MHz grade, mW:

.. code-block:: text

   unit                              flops  clock tree  hold scan  hold other  repair  other logic  leakage  total
   lane 0 branch metrics             3.840       1.599      0.099       0.012   0.366        3.466    0.022  9.405
   lane 1 branch metrics             3.807       1.412      0.069       0.013   0.368        3.399    0.021  9.089
   lane 0 survivors                  1.974       0.862      0.008       0.001   0.348        0.325    0.009  3.527
   lane 1 survivors                  1.999       0.820      0.007       0.004   0.366        0.310    0.011  3.517
   lane 0 add-compare-select         0.319       0.124      0.013       0.000   0.108        0.641    0.005  1.209
   lane 1 add-compare-select         0.333       0.112      0.011       0.000   0.090        0.618    0.005  1.169
   capture and sample memory         0.193       0.301      0.001       0.006   0.010        0.081    0.003  0.596
   retrainer                         0.130       0.168      0.014       0.000   0.001        0.000    0.009  0.323
   lane 0 and 1 sample fetch         0.226       0.176      0.003       0.000   0.077        0.065    0.005  0.550
   packet decoder and retry control  0.076       0.132      0.010       0.001   0.002        0.010    0.007  0.238
   LLR output and lane LLR buffers   0.225       0.192      0.004       0.000   0.045        0.093    0.002  0.563
   parameter store                   0.012       0.039      0.059       0.000   0.000        0.000    0.004  0.115
   other units                       0.057       0.101      0.003       0.000   0.020        0.009    0.001  0.193
   all units                        13.191       6.039      0.301       0.039   1.801        9.018    0.104 30.493

1.0 GHz grade, mW:

.. code-block:: text

   unit                              flops  clock tree  hold scan  hold other  repair  other logic  leakage  total
   lane 0 branch metrics             4.121       1.349      0.131       0.012   0.415        3.810    0.032  9.871
   lane 1 branch metrics             4.108       1.501      0.070       0.005   0.520        3.844    0.032 10.081
   lane 0 survivors                  2.209       0.813      0.006       0.001   0.481        0.340    0.012  3.863
   lane 1 survivors                  2.216       0.836      0.004       0.000   0.389        0.367    0.013  3.825
   lane 0 add-compare-select         0.359       0.110      0.007       0.000   0.085        0.814    0.006  1.381
   lane 1 add-compare-select         0.356       0.114      0.001       0.000   0.107        0.797    0.007  1.382
   capture and sample memory         0.213       0.297      0.001       0.008   0.024        0.086    0.007  0.636
   retrainer                         0.144       0.163      0.005       0.000   0.001        0.000    0.017  0.330
   lane 0 and 1 sample fetch         0.245       0.149      0.003       0.000   0.089        0.071    0.007  0.565
   packet decoder and retry control  0.084       0.103      0.020       0.000   0.004        0.012    0.010  0.232
   LLR output and lane LLR buffers   0.249       0.187      0.000       0.000   0.050        0.107    0.004  0.598
   parameter store                   0.014       0.033      0.030       0.000   0.003        0.001    0.007  0.087
   other units                       0.066       0.088      0.003       0.000   0.012        0.010    0.004  0.181
   all units                        14.384       5.745      0.282       0.026   2.178       10.260    0.158 33.032

The rows "other units" hold the decision memory, the lanes' control, the
reset synchronizers, the pass-through's non-fabric logic and the scan
outputs. The cell counts by kind were 12,157 flops, 1,024 clock cells, 2,730
and 2,491 hold buffers, 7,079 repair buffers and 51,551 other cells at
900 MHz, and 12,157, 699, 2,185, 2,768, 9,364 and 51,597 at 1.0 GHz.

What the breakdown points at
----------------------------

Flops take 43% of the figure, nearly all of it internal power (11.52 mW of
13.19 mW at 900 MHz), and the two lanes hold 96% of that. The clock pin of
``SDFHx1`` draws about 0.5 fJ at each edge whatever the data, so a flop that
is clocked costs nearly as much when its output stands still.
``scripts/power_quiet_registers.py`` lists the flops that the re-detect
window clocks in at least half of its 18,536 cycles but whose outputs move in
at most 5% of them:

.. code-block:: text

   busy              5583 flops    8.185 mW internal
   quiet             3467 flops    3.773 mW internal
   seldom clocked    3685 flops    0.189 mW internal
   register                                                          flops       mW
   g_lane[].u_lane.u_sova.rel_held[][]                                2320    2.527
   g_lane[].u_lane.u_branch_metric.p1_low[]                            130    0.141
   g_lane[].u_lane.u_branch_metric.p2_high[]                           102    0.111

The survivors' reliability register exchange (``rel_held``, 8 states by 29
positions by 5 bits, 1,160 flops a lane) is clocked at every sample and holds
31, the largest reliability, almost everywhere: a path difference below 31
after the shift of ``par_rel_shift`` is rare in the workload, and a low value
leaves the row after 29 samples. With its share of the clock tree these rows
draw about 3 mW of the 30.5 mW (4.35 mW of flop internal power at 1.0 GHz).
The other quiet registers are a few hundred bits each.

The clock tree takes 6.04 mW at 900 MHz and 5.75 mW at 1.0 GHz, which is
5.17 mW at 900 MHz's rate. The two grades share the floorplan and flops, but
the tree builder chose its cells from the RVT library at 900 MHz (879 cells,
ten levels, 68 of them ``BUFx24``, 392.6 to 405.0 ps at SS) and from the SLVT
library at 1.0 GHz (808 cells, nine levels, one ``BUFx24``, 243.3 to
257.9 ps). That choice alone is the 116 ps between the grades' mean
``clk`` arrival, and it costs the 900 MHz grade about 0.9 mW.

Hold buffers on scan inputs are 0.30 mW and 0.28 mW, about 1% of the figure,
and the other hold buffers 0.04 mW and 0.03 mW. Repair buffers are 1.80 mW
and 2.18 mW. Leakage is 0.10 mW and 0.16 mW, so no change of threshold voltage
can recover more than 0.5% of the figure, and none was run.

Not run
-------

Only the re-detect load was broken down. The breakdown shares a cell among
units by its load pins, not by the number of registers behind them, so the
clock tree's root cells are shared coarsely. The activity comes from a
zero-delay simulation, so glitches are not counted, as in every power figure
of the project.

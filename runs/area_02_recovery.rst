Area 02: taking 10% out of the standard-cell area
=================================================

Release 2.0 must bring sign-off's ``cell_area_um2`` at least 10% below
release 1.3's: at most 10,517 um2 at 900 MHz and 10,614 um2 at 1.0 GHz
(``runs/area_01_release_1_3_breakdown.rst``). Each change below was chosen
from that breakdown and judged on routed layouts of both grades with
``scripts/area_breakdown.py``, in a work tree of its own, by the standard-cell
area of the final database (what sign-off counts) and the flow's final setup
slack. Until the new outline, the trials kept release 1.3's outline, so that
their cells were compared on the same core.

The rows ``area_*`` of ``runs/runs.csv`` carry each trial's flow slack and
area (standard cells and memories). The flow repeats a layout exactly from the same inputs, but any change of the
netlist draws the placement and its repair anew. Three placements of one
netlist at 1.0 GHz (global placement seeds 1 to 3) gave 10,800.5, 10,619.7
and 10,571.2 um2, a spread of 230 um2 that lies almost all in the repair
buffers (995.6, 845.4 and 737.6 um2). At 900 MHz the spread is smaller.
A change was kept for its effect on its own kind of cell or unit, not on the
total of one layout.

Trials
------

Figures are um2 of standard cells, 900 MHz / 1.0 GHz, and the flow's final
setup slack in ps. Each row adds its change to the row it names.

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 16 10 10

   * - Trial
     - Change
     - 900 MHz
     - 1.0 GHz
     - Setup
     - Kept
   * - 1.3
     - release 1.3's layouts, sign-off's figures
     - 11,685.7
     - 11,793.9
     - 30.9 / 34.6 (sign-off)
     -
   * - bm
     - branch metrics: each branch's full prediction registered at stage 2,
       the error waits at stage 4, the weight product whole at stage 6
     - 11,016.6
     - 11,167.9
     - 34.7 / 25.1
     - yes
   * - high
     - bm, synthesis at high effort
     - 10,804.8
     - 11,167.9
     - 29.1 / 25.1
     - replaced by max
   * - mclk2, mclk3
     - bm, memories hung 2 and 3 buffers above the flops
     - 10,920.6, 10,774.2
     - 11,124.0, 11,207.5
     -
     - replaced by the root
   * - hm3s
     - high, mclk3, the router giving spare setup slack back for area
     - 10,576.1
     - 11,097.1
     - 23.8 / 24.2
     - yes (router setting)
   * - smax
     - hm3s, synthesis at max effort
     -
     - 10,811.9
     - 13.9
     - yes
   * - v2
     - hm3s with the branch error kept as a magnitude and a flag
     - 10,728.5
     - 10,830.5
     - 35.1 / 20.4
     - yes
   * - v2r
     - v2, memories hung just below the root buffer
     - 10,624.7
     - 10,762.4
     - 22.5 / 24.0
     - yes
   * - v3
     - v2r, synthesis at max effort
     - 10,529.6
     - 10,772.0
     - 25.3 / 23.5
     - yes
   * - v3s
     - v3, the 1.0 GHz grade synthesized to the 900 MHz constraints
     -
     - 10,603.5
     - 13.3
     - yes
   * - v4
     - v3s at both grades, new outline (781 rows of 5,100 sites), bus
       ports without port buffers
     - 10,481.4
     - 10,628.3
     - 25.1 / 9.8
     - yes
   * - v5a
     - v4, synthesis free to join registers that are equal from reset
     - 10,444.0
     - 10,499.4
     - 33.7 / 24.8
     - no: sign-off's rtl check failed on 949 registers and equiv on 12
   * - v6
     - v4, the decoder's and the retry control's repeated registers
       dropped, outline 780 rows of 5,094 sites
     - 10,422.8
     - 10,800.5 (seeds 2, 3: 10,619.7, 10,571.2)
     - 22.3 / 19.6
     - yes
   * - v6r
     - v6, a power and area recovery pass of the router after global
       routing
     - 10,422.8
     - 10,800.5
     - 22.2 / 21.5
     - no: it changed no cell
   * - slew
     - v6, clock-tree leaves at 60 ps in place of 40 (seeds 1 to 3)
     -
     - 10,633.1, 10,639.9, 10,485.1
     - 20.6, 23.7, 20.5
     - yes
   * - rg
     - slew, the survivor units' reliability rows clocked every step again
       (release 1.2's survivor unit), outline 779 rows
     - 10,354.6
     - 10,434.7
     - 25.0 / 22.1
     - yes

What each change did
--------------------

Branch metrics
~~~~~~~~~~~~~~

Release 1.3 registered each of the 24 predictor products and 16 weight
products of a lane in two halves, 2,205 flops a lane in seven stages. Each
branch now sums its two full products before the stage-2 register and keeps
bits 20:8 of the exact 21-bit sum, the error is registered as a six-bit
magnitude and a flag at stage 3 and again at stage 4, where it is narrowest,
so that the unit keeps its seven stages, and the weight product is registered
whole. Every parameter is read at the stage where it was read before. A lane
keeps 1,331 flops. On the first trial layouts the block fell by 669 um2
(900 MHz) and 626 um2 (1.0 GHz). The stage-2 path (a stage-1 noise register
through a 10 x 10 multiplier and the sum into the prediction register) and
the weight product fed by the parameter store are now the 1.0 GHz grade's
worst paths, and that grade's repair spends most there.

Memories clocked at the root
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold buffers stood at the memories' inputs. A memory was clocked one
level above the nearest flop of its clock, and so after the write-data flops,
which sit behind their own clock gate: at 1.0 GHz and FF the data left its
flop at 137.9 ps and the memory clocked at 164.7 ps, so its 50 ps hold took
four or five buffers an input. Hung just below the root buffer, the memory
clocks first, meets its input hold without padding (51.7 ps at FF) and keeps
hundreds of ps of setup on its writes (582 ps before the change). Hold buffers
fell from 156.6 to 48.5 um2 at 900 MHz and from 145.0 to 70.4 um2 at
1.0 GHz.

Synthesis
~~~~~~~~~

Synthesis at the highest effort builds at every lower effort too and keeps
the best; at 1.0 GHz it took 11,097.1 to 10,811.9 um2. Synthesis times wires
by fan-out alone and read paths 110 to 170 ps worse than the routed layouts,
so mapped to the 1.0 GHz period it built larger logic than repair needed:
synthesized to the 900 MHz constraints, the 1.0 GHz grade fell from 10,772.0
to 10,603.5 um2. Both grades now use one netlist. Letting synthesis join
registers that are equal from reset (v5a) saved 223 registers, but sign-off's
rtl check cannot pair them and failed, and its equiv check failed on 12
survivor registers at 1.0 GHz, so the registers stay as written.

Router
~~~~~~

The router's option to give setup slack beyond its target back for area took
123 um2 at 900 MHz and 110 um2 at 1.0 GHz. Its power and area recovery pass
after global routing changed nothing. Clock-tree leaves at 60 ps of slew,
where a flop's clock-pin energy is still flat, took 15 to 18 um2 off the tree.

Registers that repeat others
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packet decoder kept the working-memory write as 46 bits of data and 46 of
mask and the word address twice; every write's field is a slice of the
command's bits 24:5 and its mask one of three groups. It now keeps 20
argument bits and the group. The retry control kept each lane's segment start
and end, and a lane's start is the end of the lane before it. The unit fell
by 52 um2 at both grades. The survivor and add-compare-select units hold no
register that is constant or that repeats a neighbour: synthesis under the
free register policy joined none there.

Survivor row gating
~~~~~~~~~~~~~~~~~~~

Release 1.3 gave each survivor unit a count per state and a clock gate per
reliability row, to hold a row that holds 31 off its clock (2.4 mW of
re-detect power at each grade). Its counts, compares and 16 gates cost 86 um2
(release 1.2's survivor units against release 1.3's, 1.0 GHz). With the rows
clocked every step again, as in release 1.2, synthesis fell by 80.7 um2 and
the routed candidates by 198 um2 (1.0 GHz) and 68 um2 (900 MHz) against the
slew and v6 trials. The power that this gives back is in the release record.

Output ports and other trials
-----------------------------

From v4 on, the bus ports were left without their 576 port buffers, since
they meet their register stages at the pins (58.8 to 15.0 um2 of port
buffers). Sign-off's electrical check wants a buffer or pad at every port
that switches, and failed on 260 ports at 900 MHz and 262 at 1.0 GHz of the
rg layouts (the inputs meet the stage-1 reset gates), so the port buffers
are back in the release, which gives the 44 um2 back. A stage-7 form that adds the log term to
the low twelve bits of the shifted product and flags the upper bits apart
came out 19.7 um2 larger at synthesis than the unit as written, and was
dropped.

Not run
-------

Each trial is one layout per grade, but for the three placements of v6 and
slew at 1.0 GHz. The figures are the router's final database, which sign-off
counts the same way; sign-off itself ran only on the release candidates.

From the README
---------------

Release 2.0. The README gave the release's area by unit and kind in these
groups, and the causes of the fall in one paragraph.

The standard-cell area of release 1.3 and 2.0 by unit and by kind, from
``scripts/area_breakdown.py`` on each grade's routed netlist (release 1.3's
as ``make frozen-start`` rebuilds it; the sums match sign-off's
``cell_area_um2``, which leaves out fillers, decaps, taps and memories):

.. list-table::
   :header-rows: 1

   * - Unit, um2
     - 1.3, 900 MHz
     - 2.0, 900 MHz
     - 1.3, 1.0 GHz
     - 2.0, 1.0 GHz
   * - branch metrics (both lanes)
     - 4,966.3
     - 4,107.7
     - 4,991.5
     - 4,132.4
   * - add-compare-select
     - 609.4
     - 539.7
     - 632.3
     - 548.5
   * - survivors
     - 2,593.9
     - 2,504.0
     - 2,622.5
     - 2,492.4
   * - sample fetch and LLR buffers
     - 372.4
     - 368.9
     - 378.1
     - 374.4
   * - lane control
     - 146.4
     - 143.7
     - 148.2
     - 145.3
   * - retrainer
     - 1,034.9
     - 965.6
     - 1,037.1
     - 965.0
   * - parameter store
     - 287.4
     - 282.1
     - 285.6
     - 280.5
   * - capture and sample memory
     - 570.4
     - 438.2
     - 597.4
     - 443.7
   * - packet decoder and retry control
     - 425.0
     - 368.5
     - 429.7
     - 367.1
   * - pass-through
     - 440.6
     - 425.9
     - 442.4
     - 419.6
   * - decision memory, LLR output, other
     - 239.1
     - 219.9
     - 229.1
     - 216.8
   * - total
     - 11,685.7
     - 10,364.3
     - 11,793.9
     - 10,385.6

.. list-table::
   :header-rows: 1

   * - Kind, um2
     - 1.3, 900 MHz
     - 2.0, 900 MHz
     - 1.3, 1.0 GHz
     - 2.0, 1.0 GHz
   * - flops
     - 4,672.7
     - 3,969.0
     - 4,672.6
     - 3,969.0
   * - clock gates and tree
     - 150.2
     - 99.3
     - 155.0
     - 108.6
   * - hold, scan path
     - 17.3
     - 12.5
     - 20.7
     - 9.0
   * - hold, other
     - 258.0
     - 58.4
     - 286.1
     - 45.6
   * - repair buffers
     - 784.2
     - 630.5
     - 831.0
     - 678.2
   * - port buffers
     - 58.1
     - 59.2
     - 58.7
     - 57.8
   * - tie cells
     - 0.1
     - 0.1
     - 0.1
     - 0.1
   * - other logic
     - 5,745.1
     - 5,535.3
     - 5,769.6
     - 5,517.1
   * - total
     - 11,685.7
     - 10,364.3
     - 11,793.9
     - 10,385.6

The area came from the branch metrics (a registered prediction in place of
registered product halves, and a 6-bit error magnitude with a flag), hold
buffers on the memories' clock (memories clocked just below the root buffer
of their tree), synthesis at its highest effort with repair giving spare
slack back, dropped repeated registers in the packet decoder and the retry
control, the survivor units' reliability rows clocked in every step again
(release 1.2's form) and a clock-tree leaf slew of 60 ps.
``runs/area_01_release_1_3_breakdown.rst`` holds release 1.3's breakdown, and
the trials above give each change with its measured effect, the dropped ones
among them. Re-detect power fell by 0.96 and 1.36 mW; the
survivors' rows are clocked in every step again, which gives back part of
release 1.3's saving, and the smaller branch metrics more than pay for it.

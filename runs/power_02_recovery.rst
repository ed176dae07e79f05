Power 02: recovering re-detect power
====================================

Release 1.3 must bring the re-detect load's standard-cell power at TT at
least 10% below release 1.2's, which is at most 27.44 mW at 900 MHz and
29.73 mW at 1.0 GHz (``runs/power_01_release_1_2_breakdown.rst``). Each
change below was chosen from that breakdown and judged on a routed layout of
both grades with ``make power-breakdown``, in a work tree of its own from the
mainline. The flow repeats a layout exactly from the same inputs, so the
figure of a layout changes only with its inputs, but the same change can
move a grade's figure by 0.3 to 0.5 mW from one set of inputs to another
(the clock tree and the repair buffers move most). A change was kept for its
effect on its own kind of cell, not on the total alone.

Trials
------

Re-detect standard-cell power at TT, mW, fabric domain and memories left out:

.. list-table::
   :header-rows: 1

   * - Trial
     - 900 MHz
     - 1.0 GHz
     - Kept
   * - Release 1.2
     - 30.49
     - 33.03
     - baseline
   * - Mainline sources with release 1.2's flow
     - 30.54
     - not run
     - start
   * - SLVT clock cells, mainline sources
     - 29.84
     - not run
     - yes
   * - Survivor rows gated by a flag per row
     - 26.42
     - 29.06
     - no, see below
   * - The flags and SLVT clock cells
     - 26.05
     - 29.61
     -
   * - And the scan chains ordered by clock leaf
     - 26.19
     - not run
     - yes
   * - And the tree's leaves aimed at 40 ps
     - 26.15
     - 29.08
     - yes
   * - Survivor rows gated by one count for all rows, with that flow
     - 26.75
     - 29.67
     - no
   * - One count, setup margins 10 ps lower (tree 10, global route 0)
     - 26.66
     - 29.68
     - no
   * - One count, the router giving spare slack back for area and power
     - 26.58
     - 29.67
     - no
   * - One count, the router pricing clock pins in placement
     - 26.42
     - 29.68
     - no
   * - Survivor rows gated by a count per row, with that flow
     - 25.93
     - 29.59
     - yes, release candidate

Survivor rows
-------------

The survivors' reliability rows were clocked at every sample while they held
31 (2,320 flops, 2.53 mW of flop power at 900 MHz). Three forms of a gate per
row or for all rows were built:

- A flag per row, set from the AND of the row's 29 new reliabilities, took
  the survivors from 3.53 to 1.91 mW a lane at 900 MHz and the rows to a few
  hundred clocked cycles of the window's 18,536 (44 to 122 a row). It added
  2,135 cells at 1.0 GHz, most of them a new mapping of the logic that feeds
  the rows, and the floorplan check of that grade read 52.56% against its
  bound of 52.5% (design review P1), so it was dropped.
- One count for all rows holds every row after 29 steps in which no limit
  fell below 31. It kept the area (52.39%), but low limits of some state in
  about one step in a hundred kept the rows clocked in a quarter of the
  steps, which left 0.5 mW of flop power at 1.0 GHz over the flags.
- A count per row, written beside the unchanged survivor registers, follows
  its survivor's count and keeps the per-row gate of the flags at 52.41%. The
  lanes' survivors drew 0.85 mW of flops a lane at 1.0 GHz against 2.21 mW in
  release 1.2, and the quiet registers of the window fell from 3,599 to 1,359
  (4.35 to 1.64 mW).

Clock tree
----------

The 116 ps between the grades' clock arrivals was the tree builder's choice of
library: RVT at 900 MHz, SLVT at 1.0 GHz (power 01). Naming the SLVT library
took the 900 MHz tree from 879 to 641 cells and from 392.6 to 405.0 ps to
272.6 to 286.3 ps, and its power from 6.00 to 5.55 mW on the mainline sources.
Named alone, the library also tightened the leaves' aim from the 33.1 ps that
the 1.0 GHz tree had chosen to 30.1 ps, and the 1.0 GHz tree grew from 683 to
739 cells. The flop's clock-pin energy is flat from 5 to 80 ps of slew (0.50
to 0.51 fJ an edge in the TT view of ``SDFHx1``), so the leaves are aimed at
40 ps. On the candidate layouts the trees are:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` cells, levels
     - Latency at SS
     - Skew
     - Clock tree power
   * - 900 MHz, release 1.2
     - 910, 10
     - 386.7 to 396.3 ps
     - 9.6 ps
     - 6.04 mW
   * - 900 MHz, candidate
     - 808, 9
     - 272.9 to 288.0 ps
     - 15.1 ps
     - 4.15 mW
   * - 1.0 GHz, release 1.2
     - 585, 9
     - 260.4 to 275.5 ps
     - 15.2 ps
     - 5.75 mW
   * - 1.0 GHz, candidate
     - 754, 10
     - 256.9 to 274.5 ps
     - 17.5 ps
     - 4.89 mW

The latencies and skews are the tree builder's, before routing. Part of the
fall in tree power comes from the gated rows, whose leaves no longer switch.

Scan hold
---------

The chains are stitched by location after global placement, before the tree
exists. On release 1.2's 900 MHz layout, 2,368 of the 5,544 chain hops between
flops of different leaves carried hold buffers (2,884 in all), and 4 of the
7,175 hops within a leaf did, so the buffers follow the leaves, not the
margin. The clock tree stage now orders each chain's flops by leaf, keeping
its flops, scan input and scan output (``flow/scan_reorder.tcl``). On the
candidate layouts the hops between leaves fell from 6,092 to 1,155 (900 MHz)
and from 6,077 to 1,169 (1.0 GHz), the hold buffers on scan inputs from 2,730
and 2,185 in release 1.2 to 222 and 254, and their power from 0.30 and 0.28 mW
to 0.015 and 0.020 mW. The scan shift simulation passed through all 16
chains.

Timing correlation and repair
-----------------------------

``runs/timing_correlation.rst`` splits the difference between the flow's
and sign-off's slack: the flow reads setup 5.7 to 24.5 ps worse than sign-off
at sign-off's worst ends, mostly from its extraction (9% more net
capacitance), and hold up to 4.9 ps better. Setup margins 10 ps lower than
the flow's moved neither grade's power (26.66 and 29.68 mW against 26.75 and
29.67 mW), and the repair buffers of the 1.0 GHz grade rose from 8,108 to
10,034, so the margins stay. The router's option to give spare slack back
for area and power, and its price on clock pins in placement, moved neither
grade by more than the spread above; both stay out. The hold margin stays at
15 ps, because the flow reads hold better than sign-off on the bus inputs.

Threshold voltage
-----------------

Leakage is 0.12 and 0.14 mW on the candidate layouts, so a change of
threshold voltage could recover at most 0.5% of the figure. None was run.

The rows ``power_*`` of ``runs/runs.csv`` carry each trial's setup and hold
slack as the flow's final stage read them, not sign-off's.

Not run
-------

The trials were judged by the project's power breakdown on the router's
parasitics, with sign-off's slack check on some of them; the whole sign-off
runs are in ``runs/release_1_3.rst``. Glitches are not counted.

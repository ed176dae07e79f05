Spare cells and memory clocks of release 2.1
============================================

Release 2.0's base layers could take no metal-only change, because the block
held no spare cells. Release 2.1 adds 13 groups of spare cells after scan
stitching (stage ``5b_spare_cells``), and gives each memory clock pin a buffer
of its own (review R8). The plan and its derivation are in the
specification, section Spare cells. This record gives the figures of the
work-tree layouts of ``b2e29ea``, which the release builds rebuilt byte for
byte (``runs/release_2_1.rst``).

Groups
------

Every group holds the same 60 cells: 40 gates, 4 flops, 4 flops with a reset
gate of their own and 8 tie cells (7.35 um2). ``make check-spares`` reads the
final DEF:

.. code-block:: text

   FIGURE spare_groups 13
   FIGURE spare_cells 780
   FIGURE spare_gates 520
   FIGURE spare_flops 104
   FIGURE spare_area_um2 95.53
   FIGURE spare_reach_max_um 82.2
   FIGURE spare_reach_p99_um 68.3
   FIGURE spare_reach_p50_um 36.0
   CHECK PASS spare cells

.. list-table:: Group centres after detailed placement, um, and the largest distance of a member from its centre
   :header-rows: 1

   * - Group
     - Placed for
     - 900 MHz
     - 1.0 GHz
   * - 00
     - packet decoder
     - 186.5, 135.4 (3.7)
     - 186.3, 136.3 (4.5)
   * - 01
     - capture control
     - 97.1, 190.8 (7.7)
     - 96.4, 190.0 (6.3)
   * - 02
     - retry control
     - 161.0, 65.1 (3.2)
     - 161.0, 67.0 (3.0)
   * - 03
     - status registers
     - 168.6, 140.4 (19.2)
     - 166.2, 144.6 (20.3)
   * - 04 to 12
     - reach
     - 35.0, 34.0; 249.7, 47.1; 231.6, 197.2; 35.1, 109.6; 95.7, 106.4;
       99.1, 17.9; 258.3, 114.2; 35.7, 183.0; 187.3, 6.1 (7.7 at most)
     - 35.0, 48.1; 253.8, 40.7; 259.8, 172.4; 67.0, 109.7; 35.1, 172.4;
       89.2, 17.9; 248.1, 101.1; 185.4, 8.2; 185.3, 210.1 (7.2 at most)

The reach at 1.0 GHz is 80.2 um at most, 68.3 um for 99% of the sites and
35.8 um for half. The farthest site at 900 MHz lies on the north edge at
157.7, 212.4 um, and at 1.0 GHz on the west edge at 2.2, 93.3 um. A first
plan put nine groups at the centroids of a 3 x 3 tiling of the placed logic
and reached 99 to 101 um, because the tiles over the memories pulled their
groups into the logic band. A second spread the groups by the minimax rule
on every fourth row segment, which left the east of the core thinly sampled
(55 distinct heights east of x = 250 um) and read 73 um where the full sample
read 99 um; the stage now samples every fourth row by height. Groups that
the rule put into the 10 um pass-through strip were smeared over 30 to 35 um
by legalization, so the strips are kept free of group centres.

Budget of the reach
-------------------

``make spare-budget`` times the register inputs of each control unit at SS on
the routed layout (ps):

.. list-table::
   :header-rows: 1

   * - Unit
     - Ends
     - Worst, 900 MHz
     - Median, 900 MHz
     - Worst, 1.0 GHz
     - Median, 1.0 GHz
   * - packet decoder
     - 182
     - 145.9
     - 397.5
     - 158.5
     - 286.9
   * - capture control
     - 108
     - 314.0
     - 503.0
     - 117.3
     - 402.7
   * - retry control
     - 326
     - 103.4
     - 384.0
     - 62.1
     - 356.7
   * - status registers
     - 52
     - 103.4
     - 380.7
     - 62.1
     - 350.8

A detour of two 90 um legs with x1 drive costs about 245 ps at SS, below
every median, which sets the check's limit of 90 um.

Effects
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1, 900 MHz
     - Release 2.1, 1.0 GHz
   * - Compute flops behind clock gates (idle spares counted as ungated)
     - 95.30%
     - 94.35% (95.30% without the spares)
     - 94.35%
   * - SLVT share of cells (spares are RVT)
     - 11.75% and 18.91%
     - 11.43%
     - 18.33%
   * - Scan chains
     - 16
     - 16, with the 104 spare flops outside them
     - the same
   * - Registers on the compute clock tree
     - 10,305
     - 10,305
     - 10,305
   * - Re-detect standard-cell power at TT (``make check-own``)
     - 24.97 and 28.23 mW
     - 25.13 mW
     - 28.33 mW
   * - Idle and capture over re-detect power
     - 6.26%, 8.92% and 6.51%, 9.14%
     - 6.65%, 9.36%
     - 6.58%, 9.19%

The sign-off figures (cell area with and without the spares, IR drop) are
in ``runs/release_2_1.rst``.

Re-detect power
---------------

Re-detect power rose by 0.16 mW (900 MHz) and 0.10 mW (1.0 GHz). ``make
power-breakdown`` of each grade, against release 2.0's breakdown of the same
grade and grouped by ``scripts/power_compare.py``, puts it here (mW):

.. list-table::
   :header-rows: 1

   * - Kind
     - 900 MHz, 2.0
     - 900 MHz, 2.1
     - 1.0 GHz, 2.0
     - 1.0 GHz, 2.1
   * - flops
     - 10.40
     - 10.52
     - 11.44
     - 11.41
   * - clock tree
     - 3.82
     - 3.98
     - 4.36
     - 4.37
   * - repair buffers
     - 2.17
     - 2.05
     - 2.95
     - 3.25
   * - other logic
     - 8.43
     - 8.45
     - 9.29
     - 9.12
   * - hold buffers and leakage
     - 0.14
     - 0.13
     - 0.19
     - 0.18
   * - total
     - 24.97
     - 25.13
     - 28.23
     - 28.33

The spare cells take 0.000 mW in both grades, leakage included (their own
row of the breakdown), since every input is tied and their leakage at TT is
below the table's 0.5 uW. At 900 MHz the rise is in the clock tree
(+0.16 mW), where the memories' new buffers sit: the retrainer, which holds
the register file, rose by 0.04 mW and capture and the sample memories by
0.04 mW. At 1.0 GHz the repair buffers rose by 0.30 mW and the other logic
fell by 0.17 mW, which is the spread between layouts that the placement's
small moves around the spare groups give (release 2.0 saw 0.3 to 0.5 mW
between trial layouts). Both grades stay within release 1.3's bounds of
27.44 and 29.73 mW.

Memory clocks
-------------

``make review-memory-clocks`` times every memory clock pin at TT, and ``make
review-layout`` at SS (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, 900 MHz
     - Release 2.0, 1.0 GHz
     - Release 2.1, 900 MHz
     - Release 2.1, 1.0 GHz
   * - Worst memory clock-pin slew at TT
     - 94.7
     - 106.5
     - 34.3
     - 34.1
   * - Worst memory clock-pin slew at SS
     - 114.8
     - 124.9
     - 53.2
     - 53.1
   * - Memory input hold at FF
     - +54.6
     - +67.8
     - +47.6
     - +55.7
   * - Read-data hold at FF
     - +84.9
     - +77.8
     - +89.3
     - +87.1
   * - Worst write setup at SS
     - (not recorded)
     - +198.3
     - +337.3
     - +165.9

The release 2.0 TT figures are this check's on release 2.0's layouts
(``make review-memory-clocks-bad-case``, which must fail); the review's SS
figures and hold figures of release 2.0 are from ``doc/design_review.rst``.
A first try with one BUFx6f on both of the register file's clock pins left
them at 65.0 ps at TT, with or without a repeater on the 190 um way from the
root, because the two pins' load slowed the buffer's edge. Each pin now has
a buffer of its own. At TT the clock reaches the register file's pins
142 ps (900 MHz) and 147 ps (1.0 GHz) after the clock port, and the six
SRAMs' pins 78 to 109 ps after it.

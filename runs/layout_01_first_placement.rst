First placement of the synthesized netlist
==========================================

The layout flow ran from the synthesized netlist (65,576 cells, 12,709
registers, two lanes) through detailed placement, with ``make detail_place``
and the constraints in ``constraints/flow.sdc``. Timing is at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks and wires estimated from placement, so
the figures carry no clock tree, skew or extracted parasitics.

Floorplan
---------

The core was sized from the scan-swapped netlist. The 12,709 flops count at
the area of their scan twins, which gives 10,478.7 um2 of standard cells
against 20,424.0 um2 of macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 282.906 x 217.620 um, width/height 1.3000
   * - Core
     - 278.586 x 213.300 um = 59,422.4 um2 (790 rows of 5,159 sites)
   * - Utilization at the floorplan, (cells + macros) / core
     - 52.01 %
   * - Utilization after detailed placement, taps included
     - 53.4 %
   * - Standard cells after detailed placement
     - 71,290 cells, 10,922.9 um2, plus 323.4 um2 of taps
   * - Scan chains
     - 14 compute chains of 866 or 867 flops, 2 pass-through chains of 289

The six 2048x39 SRAMs stand as a wall of columns from x = 12.1 um, mirrored
(``FN``) with a 10 um channel east of each, and the decision SRAM is the
easternmost column. The 32x46 register file sits in the middle band, 18 um
east of the wall. ``check_placement`` found no violations after detailed
placement, and ``scripts/check_floorplan.py`` passed on this placement.

Timing and congestion
---------------------

Global placement left the compute clock 82 ps short. Repair and detailed
placement then met both clocks with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS clk (ps)
     - TNS (ps)
     - Standard-cell area (um2)
   * - Global placement
     - -82.1
     - -1,711.0
     - 10,939.7
   * - Detailed placement
     - +34.1
     - 0
     - 10,922.9

The ten worst ``clk`` paths all lie in the lanes. Seven run from a path metric
or branch metric register into the reliability register of the
add-compare-select (``u_acs.delta``), through 27 to 30 cells, of which 10 to
13 are full adders::

    g_lane[1].u_lane.u_acs.delta[28]$_DFF_P_/D  1050.13 1016.02   34.11 (MET)
    g_lane[1].u_lane.u_acs.delta[29]$_DFF_P_/D  1050.19 1015.78   34.41 (MET)
    g_lane[0].u_lane.u_acs.delta[27]$_DFF_P_/D  1050.70 1014.08   36.61 (MET)

The worst ``fab_clk`` paths run from ``bm_in`` through one inverter into
stage 1, with 464 ps of slack, and from ``scan_en`` through its buffer tree
into the scan enables of stage 2, with 509 ps.

The row in ``runs/runs.csv`` gives the design area as the placer reports it
(cells, taps and macros, 31,670 um2) and the worst hold slack at the slow
corner with ideal clocks (-4.6 ps), before any hold repair.

A global route run as a probe after detailed placement ended with no
overflow. Its tightest gcell was at 110 % of what detailed routing can fill,
and M4 was the busiest layer at 14.9 % of its tracks.

Bus stage fences
----------------

On an earlier trial netlist the placer pulled the pass-through flops toward
the middle of the die, between ``bm_in`` and ``bm_out``. The floorplan now
fences stage 1 into the strip west of the wall and stage 2 into a 6 um strip
at the east edge. The table gives the x positions of the first and last flop
of each pass-through chain.

.. list-table::
   :header-rows: 1

   * - Run
     - Chain 14, stage 1 (x, um)
     - Chain 15, stage 2 (x, um)
     - WNS clk after repair (ps)
   * - Trial netlist, no fences
     - 80.6, 94.4
     - 125.5, 147.3
     - +32.1
   * - Trial netlist, fenced
     - 8.2, 9.8
     - 275.1, 275.1
     - +29.4

Not checked
-----------

Hold at the fast corner, clock skew, IR drop and routing DRC were not run.
The grid builder reports M6 bands without a via to M9 (PDN-0178) while
``check_power_grid`` finds both nets connected, so the drop across those bands
is unmeasured until sign-off. The netlist behind these figures was taken before
the synthesis settings changed to three threshold voltages.

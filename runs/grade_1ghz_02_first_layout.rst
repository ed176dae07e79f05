First layout of the 1.0 GHz grade
=================================

The release 1.0 layout misses 1.000 ns by 78 ps at SS, in the lanes' ACS
reliabilities, their branch-metric products, the retrainer's final add and a
few enable paths (``runs/grade_1ghz_01_release_timing.rst``). Its netlist was
synthesized for 1.111 ns and its cells sized for that period. This run keeps
the RTL, the floorplan, the scripts and every setting of release 1.0, and
builds the grade from synthesis on with the grade's constraints::

    make GRADE=1ghz layout_final

Synthesis
---------

Against 1.000 ns, synthesis takes SLVT and LVT cells for the lanes' products
and adders where it took RVT cells at 1.111 ns. Its estimate of the layout
is 15 ps short, with the worst path on the reset-qualified ready outputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz grade
     - 1.0 GHz grade
   * - cells
     - 66,002
     - 66,556
   * - area (um2)
     - 29,856
     - 30,019
   * - SLVT share of cells
     - 6.4%
     - 12.0%
   * - LVT share of cells
     - 14.0%
     - 18.2%
   * - estimate of the layout
     - met, 2 ps to spare
     - 15 ps short

Layout
------

The outline is release 1.0's, and the netlist fills 52.31% of the core at the
floorplan (52.03% at 900 MHz by the floorplan check of the release run;
the 52.05% that release 1.0's documents gave came from an earlier netlist),
within the 0.5% that the floorplan check
allows. The stages repaired the rest. Setup slack by the flow's own timing
(ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - 6_detail_place, after repair
     - -14.2
     - -22.1
     - -4.9
   * - 7_clock_tree, before repair
     - -184.1
     - -75,375
     - -84.7
   * - 7_clock_tree, after repair
     - -32.7
     - -2,701
     - +2.1
   * - 8_global_route, after repair
     - +16.3
     - 0
     - +15.0
   * - 9_detail_route, extracted
     - +16.5
     - 0
     - +11.0
   * - 10_eco
     - +16.5
     - 0
     - +10.4

Global routing had no overflow, and detailed routing left no violation. The
ECO stage found nothing to repair and changed nothing. The worst ends at SS
are branch-metric prediction registers (``pred``) fed from the ``p1_low``
products, then the weighted metrics and one ACS reliability:

::

    g_lane[0].u_lane.u_branch_metric.p1_low[7][1] -> ...pred[15][12]        16.50
    g_lane[1].u_lane.u_branch_metric.p1_low[2][3] -> ...pred[4][12]         31.28
    g_lane[1].u_lane.u_branch_metric.weighted_high[14][0] -> ...out_metric  34.25
    g_lane[0].u_lane.u_branch_metric.out_metric[48] -> u_acs.delta[13]      40.50

Sign-off
--------

The whole sign-off run of this layout (``signoff run
signoff/vardar_ddnp_1ghz.toml``, 8 cores, 3,323 s) passed every check but
``record``, which failed because ``runs/signoff.csv`` had no row for the
grade yet. The frozen check passed: pins, pin order and outline equal those
of the 900 MHz layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz grade (``signoff_04_release``)
     - 1.0 GHz grade
   * - setup slack, SS
     - +32.9 ps
     - +24.6 ps
   * - hold slack, FF
     - +11.0 ps
     - +9.4 ps
   * - placed cells
     - 80,032
     - 81,316
   * - cell area
     - 11,794 um2
     - 11,926 um2
   * - wire length
     - 552,954 um
     - 551,030 um
   * - power, workload
     - 53.7 mW
     - 58.8 mW
   * - static IR drop
     - 1.96%
     - 2.17%
   * - mutants caught
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

Sign-off's extraction reads setup 8 ps better than the flow's, as at
900 MHz. No placement or RTL change was needed: synthesis and the flow's
repairs at the grade's period closed every class that failed on the release
1.0 layout. The failing-end count by class on this layout is in
``runs/grade_1ghz_03_failing_ends.rst``.

Not checked in this run: the project's own checks (power ratios at the
grade's clock, scan shift, hand-off views), which need the grade-aware
scripts of a later commit.

Setup margin at placement
=========================

After repair and detailed placement the compute clock met with 33 ps to spare,
at ideal clocks. The clock tree still has to add its skew to that, and the
tree builder's skew at the flops was about 30 ps on blocks of this size, so
repair at placement now aims past zero by ``setup_repair_margin`` (50 ps).

Each run started from the same stitched placement and used the flow
constraints with the two false paths of
``layout_02_scan_enable_across_clocks``.

.. list-table::
   :header-rows: 1

   * - Margin (ps)
     - WNS clk (ps)
     - Design area (um2)
     - SLVT cells
   * - 0
     - +33.1
     - 31,670
     - 5,532 (7.8 %)
   * - 30
     - +38.7
     - 31,756
     -
   * - 50
     - +42.0
     - 31,772
     - 7,024 (9.6 %)
   * - 60
     - +46.0
     - 31,786
     - 7,119 (9.7 %)

The margin of 50 ps costs 102 um2, about 1 % of the standard cells, and keeps SLVT
far below its limit of 28 %. The worst paths are still the reliability
compare of the add-compare-select in both lanes, from ``u_acs.path_metric``
or ``u_branch_metric.out_metric`` into ``u_acs.delta``, through 27 to 32
cells of which 8 to 13 are full adders. The global route probe ended with no
overflow, and its tightest gcell was at 103 % of what detailed routing can
fill.

With the repository's constraints, which still time ``scan_en`` across the
clocks, the same flow ended at -1,020.7 ps. The row in ``runs/runs.csv`` gives
that run.

Not checked
-----------

The margin was not judged against a built clock tree, and the SLVT count for
the margin of 30 ps was not taken.

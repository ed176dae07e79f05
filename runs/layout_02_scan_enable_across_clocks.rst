Scan enable timed across the clocks
===================================

The same netlist as in ``layout_01_first_placement`` was placed again after the
constraints lost their clock groups. Detailed placement then ended 1,028 ps
short, and the functional paths, which had met with 34 ps to spare, ended
323 ps short.

Cause
-----

The flow constraints leave ``scan_en`` free and give it an input delay on both
``clk`` and ``fab_clk``, because it reaches scan flops of both domains. With
``set_clock_groups -asynchronous`` gone, the timer also times ``scan_en``
launched by one clock into the scan enables of the other. The edges of the two
clocks come as close as 1 ps (3 x 1,111 ps against 2 x 1,667 ps), so these
paths have almost no time::

    Startpoint: scan_en (input port clocked by fab_clk)
    Endpoint: g_lane[0].u_lane.u_branch_metric.p2_low[10][10]$_DFF_P_
    ...
                                -844.7   slack (VIOLATED)

    u_passthrough.stage1[218]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R) 3210.71 4238.81 -1028.10 (VIOLATED)

Timing-driven placement and repair then worked on 13,833 endpoints that no
netlist can meet. Repair judged the target out of reach and took fewer steps,
so the real paths in the lanes and the retrainer were left behind.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS, all paths (ps)
     - WNS, paths not from scan_en (ps)
     - TNS (ps)
   * - ``layout_01``, with clock groups
     - +34.1
     - +34.1
     - 0
   * - ``layout_02``, without clock groups
     - -1,028.1
     - -322.8
     - -9,813,363
   * - ``layout_02`` with the two false paths below
     - +34.1
     - +34.1
     - 0

Fix
---

No layout change is needed. The flow constraints must keep ``scan_en``
launched by one clock away from the scan enables of the other clock, for
example with ``set_false_path`` between ``clk`` and ``fab_clk`` in
``constraints/flow.sdc`` alone, since the sign-off modes hold ``scan_en`` by
case analysis::

    set_false_path -from [get_clocks clk] -to [get_clocks fab_clk]
    set_false_path -from [get_clocks fab_clk] -to [get_clocks clk]

A scratch copy of the flow constraints with these two lines, outside the
repository, gave the same placement figures as ``layout_01``: -82.1 ps after
global placement and +34.1 ps after repair and detailed placement. The
repository's constraints were not changed by this run.

Not checked
-----------

Floorplan, legality and congestion did not change: ``scripts/check_floorplan.py``
passed, ``check_placement`` found no violations, and the global route probe
ended with no overflow. An early sign-off run on a placement of this netlist
passed its lock, placement (taps), sdc, constrained and exceptions checks.

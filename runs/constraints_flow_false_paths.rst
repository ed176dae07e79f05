Flow constraints with scan_en cut between the clocks
=====================================================

The sign-off constraints lost their clock groups, because no path runs
between ``clk`` and ``fab_clk`` and the early sign-off run failed the groups
as an exception that matches no path::

    FAIL  exceptions   2 of 3 items passed, 341 s
            fail paths: 1 of 5 exceptions match no path in any mode: set_clock_groups at constraints/vardar_ddnp.sdc:39

In the layout flow, ``scan_en`` is free and carries an input delay on both
clocks, so without the groups it was launched on one clock into scan enables
of the other, 1,028 ps short (``layout_02_scan_enable_across_clocks``).

Fix
---

``constraints/flow.sdc`` now cuts ``clk`` to ``fab_clk`` and back after it
sources the sign-off file. The sign-off modes hold ``scan_en`` by case
analysis and keep no cut, so a real crossing still fails there.

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement WNS (ps)
     - Detailed placement WNS (ps)
     - Hold (ps)
   * - ``layout_02``, no cut
     - not recorded
     - -1,028.1
     - -4
   * - This run, cut in the flow file
     - -103.4
     - +39.4
     - -4.9

Both were run with ``make place`` on the two-lane netlist of
``synthesis_lanes`` and ideal clocks. The early sign-off run on the stitched
placement then passed its lock, placement, exceptions, constrained and sdc
checks. The detailed placement was proved equal to the RTL. Hold is not
repaired yet, and no clock tree, routing or extraction was run.

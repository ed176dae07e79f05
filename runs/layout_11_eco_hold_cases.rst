ECO hold test cases on the new layouts
======================================

After the RTL change the routed layouts of both grades have a flow hold of
+13.9 ps, and ``make eco_hold_test_cases`` stopped in the edits of its test
cases before the ECO stage had judged anything.

* At 900 MHz the below case bypassed the only hold buffer on the worst path
  and stopped, because that path was still the worst and had no buffer left::

     bypassed hold19392 on the way to u_decisions.write_data_q[2]$_DFF_P_/D, flow hold 4.0 ps
     Error: eco.tcl, 167 the worst hold path to u_decisions.write_data_q[2]$_DFF_P_/D holds no hold buffer

* At 1.0 GHz the band case found no swap that landed::

     hold band 0.0 to 3.0 ps, flow hold 13.9 ps at g_lane[1].u_lane.u_sova.rel_held[0][26][1]$_DFF_P_/SI
     Error: eco.tcl, 167 no swap on the 200 worst hold paths lands the flow hold between 0.5 and 2.5 ps

  Of those 200 ends, 179 have no cell that may be swapped, most of them scan
  inputs fed straight from the previous flop. The other 21 have one cell
  each, and none of its masters moves the end into the band.

Fix
---

The below case now walks the worst hold paths in slack order and bypasses
the last hold buffer of the first path that has one. It repeats until the
flow hold is below -0.5 ps, so single-buffer paths are passed over once their
buffer is gone.

The band case may also bypass a hold buffer when the net that joins its input
and output is at most 15 um long, the limit that already applies to swapped
cells. A bypass is timed and undone like a swap, and is kept as a step or a
landing by the same rule. Connecting the loads back gives the same slack to
0.001 ps. The nets of the kept bypasses go to ``eco_nets``, so the stage routes
them again. Each end is timed afresh before its turn, and the search covers
the 1000 worst ends of each clock. At 1.0 GHz the end that landed was the
1215th tried, on a path with three hold buffers and an input buffer. The
edits take 1 to 6 s.

Runs
----

Each case was run as the target's recipe runs it, on copies of
``9_detail_route.odb`` and ``9_detail_route.spef``, with the target's
greps applied to the log. Hold figures are the stage's own, in ps.

.. list-table::
   :header-rows: 1

   * - Grade, case
     - Edits
     - Flow hold before
     - After the edits
     - After the ECO
     - Verdict
     - Stage time
   * - 900 MHz, band
     - ``hold19155`` bypassed on the way to ``u_passthrough.stage1[39]`` D
     - +13.9
     - +2.1
     - +1.6
     - passes, 3 rounds, 0 router violations
     - 62 s
   * - 900 MHz, below
     - 7 hold buffers bypassed, the last two on the way to
       ``u_fab_rst_sync.stages[0]`` D
     - +13.9
     - -13.0
     - -12.7
     - fails, "func slow hold slack is negative after the ECO"
     - 63 s
   * - 1.0 GHz, band
     - ``hold24821`` and ``hold22250`` bypassed, ``hold22249`` BUFx2 RVT to
       BUFx3 SLVT, ``input15003`` BUFx2 RVT to BUFx3 RVT, on the way to
       ``u_passthrough.stage1[6]`` D
     - +13.9
     - +2.0
     - +1.8
     - passes, 3 rounds, 0 router violations
     - 77 s
   * - 1.0 GHz, below
     - 20 hold buffers bypassed, the last two on the way to
       ``u_fab_rst_sync.stages[1]`` SI
     - +13.9
     - -7.4
     - -8.0
     - fails, "func slow hold slack is negative after the ECO"
     - 70 s

The band case's lines of the 1.0 GHz log::

   bypassed hold24821, end at 16.9 ps, flow hold 13.9 ps
   bypassed hold22250, end at 7.0 ps, flow hold 7.0 ps
   swapped hold22249 from BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_SL, end at 2.6 ps, flow hold 2.6 ps
   swapped input15003 from BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R, end at 2.0 ps, flow hold 2.0 ps
   landed the flow hold at 2.0 ps at u_passthrough.stage1[6]$_DFF_P_/D
   held every cell and signal net
   flow hold                    13.9        1.8

With a copy of ``flow/eco.tcl`` whose last verdict counts hold against the
3 ps aim (``if {$violations}``), the band case failed at both grades with
"violations are left after the ECO", as it did on release 2.0's layouts.

Not checked
-----------

``make eco_hold_test_cases`` itself was not run, because it would rebuild the
layout in a tree without stage digests. ``make -n`` shows the recipe
unchanged. Sign-off was not run on the test copies. At 900 MHz the bypassed
net came back from the router 0.5 ps lower than its estimate, which is the
whole of the band's guard. A landing near the bottom of the band could
therefore end just below 0 ps after the ECO. The band case lands nearest
1.5 ps, which keeps this risk small but does not remove it.

The two cases now share their helpers in ``tests/cases/eco_hold_common.tcl``
(the flow hold, the hold buffer test, the bypass, the rerouting of bypassed
nets and the final hold). ``make eco_hold_test_cases`` of both grades on the
release 2.2 layouts then gave the same edits and results: the band case
landed at 2.1 and 2.0 ps and ended the stage at +1.6 and +1.8 ps, and the
below case ended at -12.7 and -8.0 ps and failed the stage on the negative
hold.

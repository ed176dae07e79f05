Detailed routing and the first GDS
==================================

The detailed routing stage started from ``backend_02_global_route`` (no
overflow, +18.1 ps of setup on global routes), routed every net on M2 to M7,
filled the rows, extracted the wires with the platform's rules and wrote
``final.odb``, ``final.def``, ``final.v`` and ``final.spef``. The GDS merge and
the routed picture followed.

Results
-------

The router ended with no violation, and the checker found none after the
fill::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-9903] check_drc: 0 violations.
    router violations: 0

Timing on the extracted wires, with propagated clocks and the port budgets
taken from the mean flop arrival:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, SS (ps)
     - TNS, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
     - Overflow
     - Router violations
     - Design area (um2)
   * - Clock tree
     - -32.1
     - -1,118
     - +12.8
     - +3.8
     -
     -
     - 32,436
   * - Global route
     - +18.1
     - 0
     - +26.7
     - +15.0
     - 0
     -
     - 32,637
   * - Detailed route
     - +16.9
     - 0
     - +20.3
     - +9.2
     - 0
     - 0
     - 32,637

The worst setup end is the reliability compare of a lane's add-compare-select
(``g_lane[1].u_lane.u_acs.delta[23]``), and the worst hold end at the fast
corner is the decision memory's write data register (``u_decisions.write_data_q[24]``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Flop latency (ps)
     - Spread (ps)
     - Memories against flop mean (ps)
     - Tree buffers
   * - ``clk``
     - SS
     - 392 to 413
     - 20.4
     - up to +57
     - 628
   * - ``clk``
     - FF
     - 211 to 230
     - 19.4
     - up to +33
     - 628
   * - ``fab_clk``
     - SS
     - 319 to 327
     - 7.8
     -
     - 50
   * - ``fab_clk``
     - FF
     - 195 to 203
     - 7.2
     -
     - 50

Utilization is 54.8 % (cells, taps and macros over the core, fill left out).
The clock tree stage took 72 s, global routing 64 s and detailed routing 39 s
on 8 threads, of which the router itself took 15 s. The GDS merge took 100 s.

GDS
---

``scripts/merge_gds.py`` streams ``final.def`` through KLayout with the
platform's technology file and layer map, and replaces each standard cell by
its drawn layout. The two memory macros have no layout and stay as empty
cells. The merge stops on any other cell without a layout, which a run that
allowed only ``fakeram.*`` showed::

    merge_gds: FAILED: cell fakeregfile_32x46 has no layout

Sign-off
--------

A partial sign-off run (``--only slack,clocks,electrical,routing``, 33
minutes) on ``final.def`` passed slack (36 items, both modes and three
corners), clocks (16 items) and routing (5 items), and failed one electrical
item::

    fail port_buffers: 233 ports meet logic with no buffer or pad between: bm_in[100], bm_in[101], ...
    figures: wire_length_um=5.6078e+05 period_ns=1.111 setup_slack_ns=0.030147 hold_slack_ns=0.009893

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow
   * - Setup slack, function mode, SS (ps)
     - +30.1
     - +16.9
   * - Hold slack, FF (ps)
     - +9.9
     - +9.2
   * - Hold slack, SS (ps)
     - +20.9
     - +20.3
   * - Clock skew (ps)
     - 18.1
     - 20.4 (flop spread)
   * - Clock latency, SS (ps)
     - 378
     - 392 to 413
   * - Clock slew (ps)
     - 33.5
     -
   * - Port skew (ps)
     - 6.8
     -

The flow had put no buffer on ports that repair had left alone. The clock tree
stage now buffers every input and output port before the tree is built.

Not checked
-----------

DRC, LVS, IR drop and power were not run. Timing into and out of the memories
rests on their typical views and is an estimate.

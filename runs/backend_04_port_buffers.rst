Buffers on the ports
====================

The partial sign-off run of ``backend_03_detail_route`` failed the electrical
item ``port_buffers``: 233 ports, most of them ``bm_in``, met logic with no
buffer between. Placement repair buffers a port only where a limit asks for
it, and the pass-through inputs each drive one flop of stage 1.

Fix
---

The clock tree stage now starts with ``buffer_ports`` on every input and
output (``port_buffer``, ``BUFx2``) and legalizes before the tree is built.
That put 397 input and 385 output buffers on the ports. The clock ports are
left out, and ``scan_en`` keeps its own buffer tree behind the new buffer. The
whole flow was then run again from the floorplan with the same netlist and
constraints.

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
   * - Clock tree, without port buffers
     - -32.1
     - -1,118
     - +12.8
     - +3.8
     -
     -
     - 32,436
   * - Clock tree, with port buffers
     - -26.7
     - -373
     - +23.2
     - +13.9
     -
     -
     - 32,315
   * - Global route, with port buffers
     - +25.1
     - 0
     - +31.2
     - +15.0
     - 0
     -
     - 32,499
   * - Detailed route, without port buffers
     - +16.9
     - 0
     - +20.3
     - +9.2
     - 0
     - 0
     - 32,637
   * - Detailed route, with port buffers
     - +17.7
     - 0
     - +28.0
     - +12.3
     - 0
     - 0
     - 32,499

The tree builder reported 378 to 390 ps of latency for ``clk`` (skew 11.7 ps)
and 361 to 364 ps for ``fab_clk`` (skew 3.2 ps). After routing, with extracted
wires, the flops of ``clk`` lie within 21.2 ps at SS (364 to 386 ps) and
23.1 ps at FF (198 to 221 ps), and the latest memory clock pin arrives 56 ps
after the flop mean at SS. The global route ended with no overflow, M4 at
21.6 % and M6 at 21.0 % of their tracks. The clock tree stage took 70 s,
global routing 29 s and detailed routing 32 s, of which the router took 13 s.

Sign-off
--------

The same partial sign-off run as before (``--only
slack,clocks,electrical,routing``, 29 minutes) passed all four groups on this
layout::

    PASS  electrical   13 of 13 items passed, 426 s
    PASS  slack        36 of 36 items passed, 428 s
    PASS  routing      5 of 5 items passed, 627 s
    PASS  clocks       16 of 16 items passed, 1724 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Without port buffers
     - With port buffers
   * - Setup slack, function mode, SS (ps)
     - +30.1
     - +29.4
   * - Hold slack, FF (ps)
     - +9.9
     - +11.4
   * - Hold slack, SS (ps)
     - +20.9
     - +26.7
   * - Clock skew (ps)
     - 18.1
     - 24.1
   * - Clock latency (ps)
     - 378
     - 351
   * - Clock slew (ps)
     - 33.5
     - 34.7
   * - Port skew (ps)
     - 6.8
     - 10.1
   * - Router violations
     - 0
     - 0
   * - Signal wire (um)
     - 560,783
     - 562,049

Not checked
-----------

DRC, LVS, antennas, IR drop, power and the checks on the netlist were not run
on this layout. Timing into and out of the memories rests on their typical
views and is an estimate.

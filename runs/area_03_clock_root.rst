Area 03: the clock trees' root buffer
=====================================

Release 2.2 took the 1.0 GHz grade's ``cell_area_um2`` from 10,534.8 um2
(release 2.1) to 10,721.1 um2, 107 um2 over the target of 10,614 um2, and the
900 MHz grade's from 10,379.4 to 10,484.7 um2. Its RTL mends changed their own
units by less than 3 um2. This record finds where the rest came from and
gives the one change of the flow that takes it back.

Where the area went
-------------------

``scripts/area_breakdown.py`` on the routed netlists of the 1.0 GHz grade,
um2:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 2.1
     - Release 2.2
     - Release 2.2 RTL, root buffer given
   * - other logic
     - 5,525.5
     - 5,528.6
     - 5,527.6
   * - repair buffers
     - 781.7
     - 909.9
     - 835.4
   * - hold buffers outside the scan paths
     - 40.7
     - 92.3
     - 50.5
   * - hold buffers on scan paths
     - 12.2
     - 16.2
     - 15.0
   * - clock gates and tree
     - 105.8
     - 103.5
     - 113.2
   * - flops, port buffers and ties
     - 4,068.9
     - 4,070.5
     - 4,069.8
   * - total
     - 10,534.8
     - 10,721.1
     - 10,611.6

The logic that synthesis built is within 3.1 um2 of release 2.1's. The growth
is in the buffers that layout adds. ``scripts/hold_buffer_ends.py`` counts
1,272 hold buffers in release 2.2 against 646 in release 2.1, most of them
at input ports::

    hold buffers ahead of each register group (release 2.2, 1.0 GHz)
      457  u_passthrough.stage1[]/D       (bm_in, 145 in release 2.1)
      146  u_capture.eq_sample_q[]/D      (eq_sample, 102)
      116  u_decisions.read_code[]/D      (78)
      112  u_decoder.cmd_q[]/D            (seq_cmd_data, 80)

An input's hold counts from the register nearest the mean clock arrival (the
port budgets' reference) to the capturing register, and the 5% derate falls
on the parts of the two clock paths that they do not share. The same holds
for every register-to-register path between distant parts of the tree. A
later tree therefore costs hold buffers at every input bit and setup repair
on the long paths, and the routed clock report shows that release 2.2's tree
was much later:

.. list-table::
   :header-rows: 1

   * - Mean ``clk`` arrival at the registers, SS / FF, routed
     - 900 MHz
     - 1.0 GHz
   * - release 2.1
     - 282.1 / 176.1 ps
     - 255.8 / 162.2 ps
   * - release 2.2
     - 303.1 / 187.1 ps
     - 344.7 / 205.5 ps
   * - release 2.2 RTL, root buffer given
     - 260.8 / 163.6 ps
     - 257.0 / 164.5 ps

Cause
-----

The tree builder sizes the root buffer for the tree's first level, which is
a single buffer. The flow then hangs the seven memory branches on the root
net (``flow/clock_tree.tcl``), so the root drives eight inputs and their
wires. In release 2.1 the builder happened to pick a BUFx10 at 1.0 GHz and a
BUFx5 at 900 MHz. In release 2.2, with a placement that differed everywhere,
it picked a BUFx2 and a BUFx3, and the 1.0 GHz tree also grew one level
(path depth 7 to 9, against 6 to 9). The clock path to ``u_decoder.cmd_q[20]``
on the clock tree stage's database at FF, with placement parasitics
(fan-out, capacitance in fF, slew, delay and arrival in ps)::

    release 2.1:  8  32.80  20.96  15.84  18.28 ^ clkbuf_0_clk/Y (BUFx10_ASAP7_75t_SL)
    release 2.2:  8  25.80  70.27  32.31  34.47 ^ clkbuf_0_clk/Y (BUFx2_ASAP7_75t_SL)
                  1  11.84  22.06  33.51  67.99 ^ clkbuf_1_0_0_clk/Y (BUFx4_ASAP7_75t_SL)
    root given:   8  35.10  17.05  13.32  17.38 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)

The tree builder's own estimate of the latency rose from 240.9 to 257.0 ps
(release 2.1) to 302.3 to 321.7 ps (release 2.2) at 1.0 GHz.

Synthesis's worst estimated path in release 2.2, into ``wmask_in`` of the
retrainer's register file (-222.8 ps against -131.2 ps), is not where the
area went. Synthesis times wires by fan-out alone, and that path ends in a
NAND2 that drives 20 mask pins. In the routed layouts it has +383.6 ps
(release 2.1) and +136.2 ps (release 2.2) of slack at SS, behind one and
three repair buffers.

Fix
---

``flow/settings.tcl`` names the root buffer of both trees
(``clock_root_buffer``, a BUFx12f, the cell that already drives the long
memory wires beside the root), and ``flow/clock_tree.tcl`` gives it to the
tree builder. Nothing else changed: the layouts up to ``6_detail_place`` are
byte for byte release 2.2's at both grades.

Results
-------

Flow figures are the router's final database. Sign-off figures are from
``signoff run --only slack,electrical,clocks,placement`` on the same
``final.def`` (all four checks passed at both grades).

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz, release 2.2
     - 900 MHz, root given
     - 1.0 GHz, release 2.2
     - 1.0 GHz, root given
   * - ``cell_area_um2`` (target 10,517 / 10,614)
     - 10,484.7
     - 10,379.6
     - 10,721.1
     - 10,611.6
   * - repair, hold and tree buffers, um2
     - 645.2, 72.7, 102.3
     - 523.9, 73.1, 122.3
     - 909.9, 108.5, 103.5
     - 835.4, 65.5, 113.2
   * - hold buffers
     - 876
     - 885
     - 1,272
     - 778
   * - sign-off setup and hold slack
     - +41.1, +14.2 ps
     - +35.8, +12.8 ps
     - +17.5, +14.0 ps
     - +20.5, +10.9 ps
   * - flow's final setup and hold slack
     - +34.5, +13.9 ps
     - +27.6, +12.7 ps
     - +12.9, +13.9 ps
     - +12.3, +9.2 ps

The 1.0 GHz grade meets its target by 2.4 um2. Its repair area still moves by
about 115 um2 between placements of one netlist (``area_02_recovery.rst``),
so any change of the netlist or of placement can take it over again; judge
such a change at this grade first.

This was the only attempt. Not run: other root cells, and resizing the root
after the memories are hung instead of naming it to the builder.

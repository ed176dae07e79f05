Memory clock pins on the register tree
======================================

The clock tree stage builds one tree for ``clk`` (12,131 flops and 107 clock
gates) and one for ``fab_clk`` (578 flops), with ``-max_skew`` at 30 ps and the
clock wires estimated on M5. The seven memories must not get a macro tree of
their own, so their clock pins are taken off ``clk`` before the tree is built
and put back on it afterwards. Three ways of putting them back were tried on
the same placement. Figures are at the slow corner (SS, 0.63 V, 100 C) unless
the fast corner (FF) is named, after setup and hold repair, from
``scripts/clock_report.tcl``.

The tree builder itself reported, before any memory pin was put back::

    [INFO CTS-0901]  Latency 416.5 - 429.4 ps, skew 12.9 ps, largest slew at a register 45.9 ps, wire 25735 um
    [INFO CTS-0901]  Latency 359.9 - 363.6 ps, skew 3.8 ps, largest slew at a register 33.5 ps, wire 1493 um

Cause
-----

In the first try each memory pin went onto the leaf net of the nearest flop
that had shared its clock net. A leaf buffer is sized for a few flops, and a
memory clock pin is 25 fF with up to 50 um of wire. Three sample memories came
to share one leaf (a ``BUFx2``), which then took 170 ps, so the flops on it
were clocked late::

     9  100.54  129.46   45.29 1471.56 ^ clkbuf_7_2__f_clk/Y (BUFx12f_ASAP7_75t_R)
     1    1.38   27.81  169.98 1641.55 ^ clkbuf_leaf_123_clk/Y (BUFx2_ASAP7_75t_R)
                 27.81    0.18 1641.73 ^ u_samples.g_bank[1].u_sram.ce_q$_DFF_P_/CLK

The lines above are from the second try, in which the pins went one level up,
onto the input net of that leaf. The load then slowed the trunk buffer above
it (129 ps of slew) and every leaf behind it. Late flops widen the skew, and
the hold repair pays for it at the scan inputs.

Fix
---

Each memory now gets a clock buffer of its own (``macro_clock_buffer``,
``BUFx6f``), placed at the nearest flop and fed from the input net of that
flop's leaf. The trunk sees one buffer input, and the memory is clocked about
one leaf later than its flops.

.. list-table::
   :header-rows: 1

   * - Memory clock pins
     - Flop latency (ps)
     - Flop spread, SS / FF (ps)
     - Worst memory against flop mean (ps)
     - Hold buffers
     - WNS (ps)
   * - On the nearest leaf net
     - 437 to 613
     - 176 / 65
     - +228
     - 5,864
     - -26.6
   * - On the net above the leaf
     - 437 to 601
     - 164 / 126
     - +117
     - 5,173
     - -36.3
   * - Through a buffer of their own
     - 437 to 454
     - 17 / 22
     - +71
     - 4,550
     - -32.1

The latest memory is the 32x46 register file, whose read and write clock pins
share one buffer. The sample and decision memories lie closer to the flop
mean.

Timing after the tree
---------------------

With propagated clocks and the port budgets taken from the mean flop arrival,
the tree stage ended at -32.1 ps of setup (TNS -1,118 ps) and +3.8 ps of hold
at the fast corner. Register paths decide the setup figure. The worst runs from
the parameter store into a lane's branch metric::

    The worst path runs from u_store.weight_words[3][8]$_DFFE_PP_/CLK to
    g_lane[0].u_lane.u_branch_metric.weighted_high[7][14]$_DFF_P_/D, with slack -32.960.

The repair stopped there because ``scan_en`` into the clock gates' test
enables missed by over 4 % of the period. The flow times ``scan_en`` at the
function-mode period with a 556 ps budget, and the gates are clocked about
180 ps ahead of their flops::

    g_lane[1].u_lane.u_branch_metric.u_gate_s2.u_icg/SE (ICGx2_ASAP7_75t_R) 1243.86 1270.55  -26.69 (VIOLATED)

Sign-off holds ``scan_en`` in both modes, so it never times these ends. The
global routing stage met both (``backend_02_global_route``).

Two further findings concern the constraints. ``rst_n`` and ``fab_rst_n`` are
clocked at the ideal clock edge (``-clock clk`` with no reference pin), so once
the clocks are propagated their hold check sees the whole tree latency (-449 ps
at SS). The hold repair padded ``rst_n`` with 16 ``BUFx4`` cells. The inputs
``seq_cmd_data[25]`` to ``[27]`` drive nothing, and with propagated clocks the
timer lists them as unconstrained ends. The stages of this flow pass input
ports that drive nothing and fail on any other unconstrained end. With the
output delays of the ``llr_`` outputs taken out of a copy of the constraints,
the check on the routed database stopped as it should::

    STAGE FAILED: check_setup found unconstrained or unclocked points

Not checked
-----------

Clock slew at the typical corner, which sign-off limits to 60 ps, was not
measured. The largest slew at a register was 45.9 ps at the slow corner. Hold
margin (15 ps at both corners) was not varied, and most of the 4,550 hold
buffers sit on scan inputs.

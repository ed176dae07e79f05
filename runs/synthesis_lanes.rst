Trial synthesis for one to three lanes
======================================

The RTL was synthesized once for each lane count with ``make lanes``, which
runs the synthesis script with ``LANES`` set to 1, 2 and 3 and writes to
``build/synth/lanes1`` to ``lanes3``. Every run used the slow libraries (SS,
0.63 V, 100 C) of RVT, LVT and SLVT cells, the function-mode constraints at
1.111 ns with 30 ps of uncertainty and 5% derates, and registers kept as
written.

Results
-------

Area includes the seven macros (20,205.6 um2 by their Liberty). The estimate
is synthesis' own figure with buffering, wires and the clock tree estimated.
WNS and TNS are timed by the synthesis timer with ideal clocks and wires by
fan-out, before any buffering of wide nets, so they are lower bounds that the
layout's repair recovers.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2)
     - Standard cells (um2)
     - SLVT
     - Estimate at 1.111 ns
     - WNS (ps)
     - TNS (ns)
   * - 1
     - 38,567
     - 8,120
     - 25,914.7
     - 5,709.1
     - 5.7%
     - met, +2 ps
     - -128.6
     - -30.3
   * - 2
     - 66,164
     - 12,709
     - 29,862.9
     - 9,657.3
     - 7.0%
     - met, +2 ps
     - -150.9
     - -34.5
   * - 3
     - 92,661
     - 17,299
     - 33,743.3
     - 13,537.7
     - 6.7%
     - met, +0 ps
     - -211.9
     - -54.6

A lane costs about 27,000 cells (27,597 from one to two lanes, 26,497 from two
to three), near the top of the planned 19,000 to 28,000. The rest of the block
is about 11,000 cells. The design keeps two lanes, because one lane misses the
retry time and a third waits behind the two-slot LLR port. With two lanes the
netlist holds 66,164 cells against the planned 51,000, so the planned size
becomes 66,000 synthesized cells before scan, clock tree and repair buffers.
The locked ceiling of 102,000 cells still holds.

Threshold voltages
------------------

With RVT and LVT cells alone, an earlier two-lane netlist missed the estimate
by 20 ps (65,366 cells, 18.8% LVT). Adding SLVT met it at 7.0% SLVT, well under
the 28% limit, so synthesis reads all three. The share is counted in
``vt.rpt`` of each run.

Worst paths
-----------

Synthesis' estimate, which buffers wide nets as layout will, meets 1.111 ns
in every run, but with no more than 2 ps to spare. Its latest paths are the
partial products of the branch metric in each lane
(``u_branch_metric.noise_prev2`` to ``p2_high``, +2 ps) and the lane's
add-compare-select (``u_branch_metric.out_metric`` to ``u_acs.delta``, +6 ps).

The synthesis timer, before buffering, shows where the slack goes. These are
its worst paths.

.. list-table::
   :header-rows: 1

   * - LANES
     - Slack (ps)
     - From
     - To
     - Logic
   * - 2
     - -151
     - ``g_lane[0].u_lane.flush_bit[1]``
     - ``g_lane[0].u_lane.u_sova.rel_held[3][24][2]``
     - Two 16-bit compares of ``flush_bit`` (``flush_emit``), then
       ``flush_step``, which selects every survivor bit of the SOVA (a net of
       about 1,300 loads, 450 ps in buffers), then the survivor mux
   * - 1
     - -129
     - ``g_lane[0].u_lane.u_branch_metric.noise_prev2[3][6]``
     - ``g_lane[0].u_lane.u_branch_metric.p2_high[7][13]``
     - Each ``noise_prev2`` bit feeds eight products (fan-out 39, 37 and 38
       in three levels), then the partial-product adder
   * - 3
     - -212
     - ``g_lane[1].u_lane.u_acs.path_metric[16]``
     - ``g_lane[1].u_lane.u_acs.delta[23]``
     - The add-compare-select loop: 16-bit add and compare, then the
       decision drives the metric and survivor muxes (fan-out 10, 17, 11)
   * - 2 (earlier RTL)
     - -109
     - ``u_store.p2_words[3][1]``
     - ``g_lane[0].u_lane.u_branch_metric.p2_low[7][14]``
     - The parameter broadcast: each store bit drives 38 loads and then 42
       through one inverter (390 ps before any logic), then the 10 x 5 bit
       partial product

The flush path is the one to shorten in the RTL. Registering ``flush_emit``
(the compare for the next ``flush_bit``) leaves one gate between a flop and the
wide select. A local register stage for the broadcast parameters in each lane
would take the store-to-lane wire off the multiplier stage, which matters once
the lanes are placed north and south of the store. The noise fan-out and the
add-compare-select are buffered by layout.

What was not run: hold, the clock tree and extracted wires. The figures rest
on the typical-only SRAM views, derated by 10%, so they are estimates.

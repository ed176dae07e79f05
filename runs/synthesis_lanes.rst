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
     - 37,636
     - 8,120
     - 25,862.7
     - 5,657.1
     - 5.2%
     - met, +4 ps
     - -152.7
     - -32.3
   * - 2
     - 65,576
     - 12,709
     - 29,757.8
     - 9,552.2
     - 6.5%
     - met, +5 ps
     - -226.1
     - -75.8
   * - 3
     - 93,688
     - 17,299
     - 33,820.6
     - 13,615.0
     - 9.8%
     - met, +5 ps
     - -137.0
     - -23.0

A lane costs about 28,000 cells (27,940 from one to two lanes, 28,112 from two
to three), at the top of the planned 19,000 to 28,000. The rest of the block
is about 9,700 cells. The design keeps two lanes, because one lane misses the
retry time and a third waits behind the two-slot LLR port. With two lanes the
netlist holds 65,576 cells against the planned 51,000, so the planned size
is 66,000 synthesized cells before scan, clock tree and repair buffers. The
locked ceiling of 102,000 cells still holds.

Threshold voltages
------------------

With RVT and LVT cells alone, two lanes missed the estimate by 20 ps (65,366
cells, 18.8% LVT). Adding SLVT met it at 6.5% SLVT, well under the 28% limit,
so synthesis reads all three. The share is counted in ``vt.rpt`` of each run.

Worst paths
-----------

These are the worst paths of the two-lane netlist as the synthesis timer
reports them, before buffering.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
     - Logic
   * - -226
     - ``g_lane[0].u_lane.flush_bit[2]``
     - ``g_lane[0].u_lane.u_sova.rel_held[7][24][0]``
     - Two 16-bit compares of ``flush_bit`` (``flush_emit``), then
       ``flush_step``, which selects every survivor bit of the SOVA (fan-out
       of about 1,300 flops, 450 ps of buffering), then the survivor mux
   * - -109
     - ``u_store.p2_words[3][1]``
     - ``g_lane[0].u_lane.u_branch_metric.p2_low[7][14]``
     - The parameter broadcast: each store bit drives 38 loads and then 42
       through one inverter (390 ps before any logic), then the 10 x 5 bit
       partial product of ``p2 * noise_prev2``
   * - -153 (one lane)
     - ``u_branch_metric.noise_prev2[3][6]``
     - ``u_branch_metric.p2_high[3][13]``
     - Each ``noise_prev2`` bit feeds eight products (fan-out 39, 37, 38 in
       three levels), then the partial-product adder
   * - -95
     - ``u_retrainer.u_error.out_error[1]``
     - ``u_retrainer.u_update.s5_e1_low[14]``
     - Error times noise product in the update pipeline

The first path is the one to shorten in the RTL: registering ``flush_emit``
(the compare for the next ``flush_bit``) leaves one gate between flops and
the wide select. The broadcast and the noise fan-out are buffered by layout,
and synthesis' estimate counts them as met.

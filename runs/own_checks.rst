Own checks of the targets that sign-off does not measure
========================================================

Four targets are measured by the project's own scripts: the clock-gating
share, the SLVT share, power at the three loads, and a scan shift through every
chain. The make fragment ``scripts/checks.mk`` runs them (``make check-own``)
and shows each one failing on its bad case in ``tests/cases``
(``make check-own-bad``).

Inputs
------

.. list-table::
   :header-rows: 1

   * - Input
     - Contents
   * - Synthesized netlist
     - ``build/synth/vardar_ddnp.v``, 66,164 cells and 12,709 flops
   * - Placed layout
     - ``build/layout/6_detail_place.def`` of 16:58, scan flops swapped and
       16 chains stitched
   * - Routed layout
     - ``final.def``, ``final.v`` and ``final.spef`` of a trial route of 18:20,
       copied to ``build/checks/routed`` because it was made outside
       ``build/layout`` while the routing scripts were written

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Synthesized
     - Placed
     - Routed trial
   * - Compute flops behind a clock gate
     - at least 90%
     - 96.08%
     - 96.08%
     - 96.08%
   * - SLVT share of cells (of cell area)
     - at most 28%
     - 7.00% (4.22%)
     - 4.53% (2.85%)
     - 8.28% (5.79%)
   * - Idle power over re-detect power
     - at most 14%
     - 3.31%
     - not run
     - 5.58%
   * - Capture power over re-detect power
     - at most 30%
     - 5.17%
     - not run
     - 7.98%
   * - Scan shift, 16 chains
     - every chain
     - not applicable
     - pass
     - pass

Every target is met on every input that was run.

Clock gating
------------

``scripts/clock_gating_share.py`` walks from the ``clk`` and ``fab_clk`` ports
through buffers, inverters, other logic and clock gates, and records for every
flop whether an ``ICG`` cell lies on its clock path. A gate whose enable is
tied high does not count. A flop reached from neither port, or from both,
stops the script. Of the 12,131 flops on ``clk``, 11,655 sit behind one of the
107 gates. The 578 flops on ``fab_clk`` (both pass-through stages and the
fabric reset synchronizer) are a domain of their own and are not counted. The
ungated flops are mostly in the lanes (150 each) and the retrainer fetch
(104).

SLVT share
----------

``scripts/vt_share.py`` counts standard cells by their ASAP7 suffix and sums
their LEF area. Memories, taps, fill and decap cells are left out. The share
grows from placement to the routed trial (4.53% to 8.28%), mostly because
timing repair after the clock tree moves logic cells to SLVT: SLVT cells other
than buffers and inverters grow from 463 to 2,847. It stays far below the
limit.

Power
-----

Activity comes from the testbench itself, run on the netlist by Verilator with
``tests/power/ddnp_power_window.sv`` on top of it. The timer reads the TT
Liberty of all three threshold voltages and the typical views of the memories,
with the function-mode constraints, and sums power by instance.

.. list-table::
   :header-rows: 1

   * - Load
     - Run
     - Window
   * - Re-detect
     - ``+test=workload +seed=1``
     - first LLR transfer to the retry response, cycles 47,707 to 66,243
       (20.6 us)
   * - No sector activity
     - ``+test=idle +seed=2``
     - the quiet stretch of the run, cycles 200 to 4,100 (4.3 us)
   * - Capture alone
     - ``+test=capture +seed=3``
     - cycle 20 to the end of the run (16.1 us), with several captures, the
       largest of 10,300 words, which overflows at 10,240

Standard-cell power is the total less the memories and less every cell of the
``fab_clk`` domain, which ``scripts/domain_cells.py`` finds by tracing: the
flops on ``fab_clk``, its clock buffers, and the logic whose loads all lie in
the domain or at ``bm_out`` (the reset gating of both stages and the output
inverters). In the synthesized netlist these are 578 flops and 869 other
cells. Every pin of every cell got its activity from the dump (273,814 pins
annotated, none unannotated). The testbench checked the netlist as it ran and
reported no error in any of the runs.

Synthesized netlist, ideal clocks, pin loads only::

    load        cells mW  clock mW    seq mW   comb mW   leak mW fabric mW memory mW
    redetect      19.276     1.169    10.018     9.044     0.055     0.951    20.284
    idle           0.638     0.036     1.172     0.384     0.072     0.952    20.272
    capture        0.996     0.070     1.423     0.454     0.072     0.951    20.272
    CHECK PASS power_idle_share: 3.31 % of re-detect power (target at most 14 %)
    CHECK PASS power_capture_share: 5.17 % of re-detect power (target at most 30 %)

The clock, sequential, combinational and leakage columns are whole-design
groups without the memories, and include the fabric cells. The memory figure
comes from the typical-only fakeram views, which give the same power at every
load, so it is an estimate and takes no part in the ratios.

Note that the synthesized netlist has no clock tree. With ideal clocks the
tree's own buffers and wires are missing from every load, and they matter most
when idle, because the tree above the 107 gates toggles at full rate whatever
the load. The routed trial was therefore run as well, with its extracted
parasitics and propagated clocks. There the fabric domain holds 578 flops and
3,322 other cells, and 324,950 pins got their activity (3 did not)::

    load        cells mW  clock mW    seq mW   comb mW   leak mW fabric mW memory mW
    redetect      29.906     5.728    13.990    13.238     0.102     3.049    20.284
    idle           1.669     1.351     1.318     2.053     0.131     3.053    20.272
    capture        2.388     1.447     1.621     2.367     0.131     3.047    20.272
    CHECK PASS power_idle_share: 5.58 % of re-detect power (target at most 14 %)
    CHECK PASS power_capture_share: 7.98 % of re-detect power (target at most 30 %)

The tree, the repair buffers and the wires raise re-detect power by 55% and
idle power by 2.6 times, so both ratios grow (idle from 3.31% to 5.58%,
capture from 5.17% to 7.98%) and stay well inside their limits. The clock
group still draws 1.35 mW when idle (the fabric clock included), because the
tree runs up to the gates at every load.

Scan shift
----------

``scripts/scan_shift_sim.sh`` writes the netlist of a DEF with OpenROAD,
traces each chain from ``scan_in[i]`` to ``scan_out[i]`` through its ``SI``
pins (``scripts/scan_chains.py``), and simulates the netlist in Icarus
Verilog with the kit's cell models, in four states. With ``scan_en`` at 1 and
both clocks at 100 MHz, each chain gets a 24-bit pattern that opens with
``0110 1001``, carries a marker and the chain number, and then zeros. Every
bit must come out of ``scan_out[i]`` exactly as many cycles later as the chain
has flops, inverted when the chain's path holds an odd number of inversions.
Every ``SDFH`` flop inverts (it has ``QN`` alone), and the repair inverters on
the chain nets come in pairs, so a chain of odd length is inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
     - Output
     - Result
   * - 0 to 6
     - ``clk``
     - 867
     - inverted
     - pass
   * - 7 to 13
     - ``clk``
     - 866
     - true
     - pass
   * - 14, 15
     - ``fab_clk``
     - 289
     - inverted
     - pass

The placed layout and the routed trial give the same lengths and polarities,
and every chain passes in both. The 16 chains hold all 12,709 flops, and the
longest takes 867 shift cycles (8.7 us at 100 MHz).

Bad cases
---------

.. list-table::
   :header-rows: 1

   * - Check
     - Case
     - Outcome
   * - Clock gating
     - ``clock_gating_ungated.v``: ten compute flops, three of them off the gate
     - 70.00%, ``CHECK FAIL clock_gating_share``
   * - SLVT share
     - ``vt_slvt_heavy.v``: three SLVT cells of seven
     - 42.86%, ``CHECK FAIL vt_share``
   * - Scan shift
     - ``scan_chain_broken.sed``: ``scan_en`` of one lane flop tied low in the
       placed netlist
     - chain 1 gives 28 wrong bits, ``SCAN FAIL 1 of 16 chains``
   * - Power
     - ``power_sparse.saif``: activity of three ports alone
     - 3 of 273,814 pins annotated, ``POWER FAIL idle: activity on only 0.0 % of pins``

Problems met on the way
-----------------------

The first gate-level build used the kit's Verilog cell models, whose flops are
UDP tables with timing checks. Verilator turned the netlist into 370 MB of C++
in three grouped files, and the compiler had not finished after 10 minutes.
The power script therefore writes zero-delay models from the TT Liberty
(``scripts/liberty_models.py``), keeps tracing off inside the cells, and
compiles the files one by one without optimization. The build then takes about
10 minutes, and the workload run 5 minutes (synthesized) or 8 minutes
(routed). Because the timer reads activity by cell pin, the script copies each
net's counts from the dump onto the pins on that net.

In the first runs the tie cells had lost their outputs to a parser fault, so
the status field of every response showed bit 3 set and the testbench failed
on the netlist. After the fix every run passes. The first re-detect window also
opened at cycle 0, on the random values at the LLR port before reset, and now
waits until cycle 100.

The first list of fabric cells held only the logic in front of the stages. It
missed the 288 inverters between stage 2 and ``bm_out``, which toggle with the
bus at every load and drive the 10 fF port loads. Leaving them in raised the
small loads most:

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - Re-detect
     - Idle
     - Capture
   * - Output inverters counted (1,159 cells left out)
     - 19.496 mW
     - 0.859 mW (4.41%)
     - 1.216 mW (6.24%)
   * - Output inverters left out (1,447 cells left out)
     - 19.276 mW
     - 0.638 mW (3.31%)
     - 0.996 mW (5.17%)

Not checked
-----------

The routed trial is not the final layout. Once ``build/layout/final.v`` and
``final.spef`` exist, ``make check-own`` takes them for power and
``final.def`` for the other checks. The placed layout was not run for power,
because its netlist differs from the synthesized one only by scan flops and
repair buffers. Both power runs of each netlist share one set of dumps: the
second run of each (``--reuse``) only applied the corrected list of fabric
cells. The power of the memories is not judged. The scan shift runs without
delays, so it checks the chains and their polarity but not shift timing, and
it does not check capture through the functional paths.

Scan description from the routed netlist
========================================

The block's scan description is written from the routed netlist by
``scripts/scan_description.py`` (``make scan-description``, which writes
``build/handoff/vardar_ddnp_scan.rst``). For each of the 16 chains it gives the
scan ports, the clock and edge, the length, the first and last flop, the
polarity of ``scan_en`` and whether ``scan_out`` shows the bit shifted in true
or inverted. The shift timing is taken from the shift mode of
``constraints/vardar_ddnp.sdc``, which the timer reads on the same netlist and
writes back with every value resolved. The scan shift simulation
(``scripts/scan_shift_sim.sh``) now takes its chains, lengths, polarities,
``scan_en`` value and shift timing from that file, so the description and the
simulated chains cannot differ.

Layout
------

The description was written from ``build/layout/final.v`` of the routed run
(sha256 ``5f49d0b5ef89000a``), and the simulation ran on
``build/layout/final.def`` of the same run (sha256 ``ab72b3cccdd57bab``),
whose netlist the simulation script writes with OpenROAD. The two sources
agree in every field.

Chains
------

Every chain shifts on the rising edge of its clock, and ``scan_en`` is active
high at every scan flop. The 16 chains hold all 12,709 flops. The table below
is copied from the generated file.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - First flop
     - Last flop
     - ``scan_out`` gives
   * - 0
     - ``clk``
     - 867
     - ``g_lane[0].u_lane.u_fetch.g_word[1].word[28]$_DFF_P_``
     - ``g_lane[0].u_lane.u_sova.hard_held[7][14]$_DFF_P_``
     - inverted
   * - 1
     - ``clk``
     - 867
     - ``g_lane[0].u_lane.u_sova.rel_held[7][14][1]$_DFF_P_``
     - ``g_lane[0].u_lane.u_sova.rel_held[7][18][1]$_DFF_P_``
     - inverted
   * - 2
     - ``clk``
     - 867
     - ``g_lane[0].u_lane.u_sova.rel_held[7][19][1]$_DFF_P_``
     - ``g_lane[0].u_lane.u_sova.hard_held[7][19]$_DFF_P_``
     - inverted
   * - 3
     - ``clk``
     - 867
     - ``g_lane[0].u_lane.u_sova.rel_held[7][20][1]$_DFF_P_``
     - ``g_lane[0].u_lane.u_sova.rel_held[7][22][2]$_DFF_P_``
     - inverted
   * - 4
     - ``clk``
     - 867
     - ``g_lane[0].u_lane.u_sova.rel_held[7][24][0]$_DFF_P_``
     - ``g_lane[0].u_lane.u_sova.rel_held[7][25][3]$_DFF_P_``
     - inverted
   * - 5
     - ``clk``
     - 867
     - ``g_lane[0].u_lane.u_sova.rel_held[7][26][1]$_DFF_P_``
     - ``g_lane[0].u_lane.u_sova.rel_held[7][27][0]$_DFF_P_``
     - inverted
   * - 6
     - ``clk``
     - 867
     - ``g_lane[0].u_lane.u_sova.rel_held[7][28][1]$_DFF_P_``
     - ``g_lane[0].u_lane.u_sova.rel_held[7][29][4]$_DFF_P_``
     - inverted
   * - 7
     - ``clk``
     - 866
     - ``g_lane[0].u_lane.u_sova.rel_held[7][30][0]$_DFF_P_``
     - ``g_lane[0].u_lane.u_sova.oldest_rel[6][4]$_DFF_P_``
     - true
   * - 8
     - ``clk``
     - 866
     - ``u_llr.g_slot[1].out_data_q[7]$_DFF_P_``
     - ``g_lane[1].u_lane.u_sova.rel_held[4][9][4]$_DFF_P_``
     - true
   * - 9
     - ``clk``
     - 866
     - ``g_lane[1].u_lane.u_sova.hard_held[6][10]$_DFF_P_``
     - ``g_lane[1].u_lane.u_sova.rel_held[6][11][0]$_DFF_P_``
     - true
   * - 10
     - ``clk``
     - 866
     - ``g_lane[1].u_lane.u_sova.rel_held[7][10][0]$_DFF_P_``
     - ``g_lane[1].u_lane.u_sova.rel_held[7][11][0]$_DFF_P_``
     - true
   * - 11
     - ``clk``
     - 866
     - ``g_lane[1].u_lane.u_sova.rel_held[7][13][2]$_DFF_P_``
     - ``g_lane[1].u_lane.u_sova.rel_held[7][13][1]$_DFF_P_``
     - true
   * - 12
     - ``clk``
     - 866
     - ``g_lane[1].u_lane.u_sova.rel_held[7][14][2]$_DFF_P_``
     - ``g_lane[1].u_lane.u_sova.rel_held[7][15][1]$_DFF_P_``
     - true
   * - 13
     - ``clk``
     - 866
     - ``g_lane[1].u_lane.u_sova.rel_held[7][16][4]$_DFF_P_``
     - ``g_lane[1].u_lane.u_branch_metric.weighted_high[7][12]$_DFF_P_``
     - true
   * - 14
     - ``fab_clk``
     - 289
     - ``u_passthrough.stage1[31]$_DFF_P_``
     - ``u_passthrough.stage1[1]$_DFF_P_``
     - inverted
   * - 15
     - ``fab_clk``
     - 289
     - ``u_passthrough.stage2[0]$_DFF_P_``
     - ``u_passthrough.stage2[4]$_DFF_P_``
     - inverted

Each ``SDFH`` flop inverts, because it has ``QN`` alone. The chains of odd
length are inverted and those of even length are true, because the repair
inverters on the chain nets come in pairs.

Shift timing
------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Clock
     - Period
     - Delay max
     - Delay min
   * - ``scan_en``, held at 1
     - ``clk`` and ``fab_clk``
     - 10,000 ps
     - 5,000 ps
     - 0 ps
   * - ``scan_in[0]`` to ``scan_in[13]``
     - ``clk``
     - 10,000 ps
     - 5,000 ps
     - 0 ps
   * - ``scan_out[0]`` to ``scan_out[13]``
     - ``clk``
     - 10,000 ps
     - 5,000 ps
     - 0 ps
   * - ``scan_in[14]``, ``scan_in[15]``
     - ``fab_clk``
     - 10,000 ps
     - 5,000 ps
     - 0 ps
   * - ``scan_out[14]``, ``scan_out[15]``
     - ``fab_clk``
     - 10,000 ps
     - 5,000 ps
     - 0 ps

The testbench clocks both domains together at the described period, changes
``scan_in`` at the maximum input delay after each rising edge and strobes
``scan_out`` at the period less the maximum output delay, both 5,000 ps here.
The simulation runs without cell delays, so these times order the events but
do not check timing.

Changes
-------

Before, the simulation script traced the chains itself and passed what it
found to the testbench, so nothing tied its result to what an integrator is
given. Now ``scripts/scan_chains.py`` reads the description, writes the
testbench's plusargs from it, and then traces the netlist and lists every
field where the two differ. It also fails a flop whose clock or ``SE`` comes
from another source or polarity than the rest of its chain, and a flop on no
chain. The simulation runs even when the trace finds a difference, so the log
shows what a tester would see, and the script passes only when both agree.

The simulator is now the project's four-state simulator through
``tools/gate_sim.sh`` (``tools/README.rst`` names it), in four states
without the cells' timing. The shift of 907 cycles takes a few seconds there,
and the whole check about 50 s, most of it spent writing the netlist of the
DEF.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - Now
   * - Chain lengths and polarities
     - traced by the simulation script
     - read from the description, then held to the netlist
   * - ``scan_en`` value and shift timing
     - fixed in the testbench (10 ns)
     - read from the description
   * - First and last flop, clock, ``scan_en`` polarity
     - not checked
     - compared with the netlist
   * - Simulator
     - Icarus Verilog
     - the four-state simulator of ``tools/gate_sim.sh``
   * - Routed layout, 16 chains
     - pass
     - pass

Commands and results
--------------------

The runs used a build folder of their own, with the routed layout taken as it
stood (``-o`` keeps make from rebuilding it)::

    make -o build/layout/final.v check-scan-shift HANDOFF_DIR=build/scanwork/handoff CHECK_DIR=build/scanwork/checks
    make -o build/layout/final.v check-own-bad HANDOFF_DIR=build/scanwork/handoff CHECK_DIR=build/scanwork/checks

``check-scan-shift`` wrote the description and passed::

    clk: period 10000 ps, scan_in 0 to 5000 ps, scan_out 0 to 5000 ps
    fab_clk: period 10000 ps, scan_in 0 to 5000 ps, scan_out 0 to 5000 ps
    wrote build/scanwork/handoff/vardar_ddnp_scan.rst
    12709 flops on 16 chains
    the netlist matches the description
    shifting 907 cycles of 10000 ps with scan_en 1, scan_in changing 5000 ps and scan_out strobed 5000 ps after each edge
    SCAN PASS all 16 chains
    SCAN PASS every chain of build/scanwork/handoff/vardar_ddnp_scan.rst

``check-own-bad`` rejected all five bad cases, each for its expected reason.

Bad cases
---------

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Outcome
   * - ``scan_chain_broken.sed``
     - ``SE`` of one lane flop tied low in the netlist
     - the trace finds the flop, the simulation sees 41 wrong bits on chain 6,
       ``SCAN FAIL 1 of 16 chains``
   * - ``scan_description_stale.sed``
     - chain 7 described as inverted, chain 14 one flop short
     - both differences listed, 42 wrong bits on chain 7 and 15 on chain 14,
       ``SCAN FAIL 2 of 16 chains``

The broken chain::

    chain 6: 1 of its flops with SE from constant 0, such as g_lane[0].u_lane.busy$_DFFE_PP_
    SCAN FAIL the netlist differs from the description in 1 place
    chain 6: after edge 867, scan_out x, expected 1 (bit 0)
    SCAN FAIL 1 of 16 chains

The stale description::

    chain 7: output is inverted in the description, true in the netlist
    chain 14: flops is 288 in the description, 289 in the netlist
    SCAN FAIL the netlist differs from the description in 2 places
    chain 7: after edge 866, scan_out 0, expected 1 (bit 0)
    chain 14: after edge 288, scan_out x, expected 1 (bit 0)
    SCAN FAIL 2 of 16 chains

On the routed layout the broken flop sits on chain 6, where the placed layout
had it on chain 1.

Not run
-------

``make handoff`` was not run, and the description's rule is not yet one of
its steps. ``make check-own`` was not run as a whole, only its scan shift. The
simulation has no delays, so it checks the chains, their polarity and the
order of drive and strobe, but not shift timing, which sign-off checks in the
shift mode. Capture through the functional paths is not checked. The ECO stage
that is being added to the flow will write a new ``final.v``, and the
description must then be written again from it.

Release layout
--------------

Release 1.0 (``runs/release_1_0.rst``) ran ``make handoff``, which now writes
the description, and ``make check-own`` and ``make check-own-bad`` as a whole,
on the layout of the changed RTL. Its chains have the same lengths and
polarities as the table above (chains 0 to 6 of 867 flops inverted, 7 to 13 of
866 true, 14 and 15 of 289 inverted), with other first and last flops, and the
simulation printed::

    SCAN PASS all 16 chains
    SCAN PASS every chain of build/handoff/vardar_ddnp_scan.rst

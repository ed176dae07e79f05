Metal-only ECO on the spare cells
=================================

Release 2.1's layouts hold 13 groups of spare cells in their base layers, so a
functional fix can be made in metal alone. The new stage maps the changed
cones of an RTL patch onto free spares, rewires them and routes the touched
nets again, with no cell added, removed, moved or resized. The specification's
section on metal-only ECOs describes the make targets, the map
(``scripts/eco_spare_map.py``) and the stage (``flow/eco_metal.tcl``).

The start of each trial is the grade's release 2.1 candidate, copied from the
build before the release commit was made (``METAL_ECO_START_LAYOUT`` and
``METAL_ECO_START_SYNTH`` name the copy). Its ``final.def`` holds 780 spare
cells and 104 tie cells.

.. list-table::
   :header-rows: 1

   * - Start
     - ``final.def`` sha256
   * - 900 MHz
     - ``2e46a9df4539dfc24e065be7d8a7fa7ea38423e0fac0c8302110c2b7fa08b648``
   * - 1.0 GHz
     - ``9802af94bf9b0e6b1d1a70c06834001009ccdca888d3ce61015db2b974fdcebe``

Trial change
------------

``tests/cases/spare_trial.patch`` holds an ``ABORT`` for the rest of a retry,
so that ``stop`` stays asserted if the request drops. It adds ``abort_q``, a
register of ``abort`` on the free-running clock with reset, and
``abort_held``, set by ``abort_q`` in the block behind ``u_count_gate``, and
ORs ``abort_held`` into the stop. Against the reference netlist, 26 endpoints
differed in structure and 2 were new. Of the 26, 25 kept the layout's
signature (near-constant decode terms that resynthesis built otherwise) and
were left alone, and the equivalence check below passed on them. The map
rebuilt ``u_retry.stop`` and the two new registers:

- ``abort_q`` took an ``rdff`` spare, whose reset gate became the cone's NOR2.
- ``abort_held`` took a ``dff`` spare on the free-running clock, with a hold mux
  from the gate's enable (an ``AOI22`` and an inverter) and one more inverter.
- ``stop`` took an ``OAI21``, an ``AOI21`` and two inverters on complements of
  the layout's decode terms.

Each spare flop went to the nearest leaf of ``clk`` that clocks other flops,
2 to 7 um from its nearest flop (``clknet_leaf_67_clk`` and
``clknet_leaf_63_clk`` at 900 MHz, ``clknet_leaf_31_clk`` at 1.0 GHz).

.. list-table:: Spares used (g00 is the decoder's group, g02 the retry control's, g03 the status registers')
   :header-rows: 1

   * - Kind
     - 900 MHz
     - 1.0 GHz
   * - aoi21
     - 2 in g00
     - 2 in g00
   * - aoi22
     - 1 in g00
     - 1 in g00
   * - oai21
     - 1 in g00
     - 1 in g00
   * - inv
     - 2 in g00, 1 in g02, 1 in g03
     - 2 in g00, 2 in g02
   * - dff
     - 1 in g00
     - 1 in g00
   * - rdff, with its reset gate
     - 1 in g03
     - 1 in g00
   * - in all
     - 11 of 780
     - 11 of 780

Results
-------

The stage's own figures, from ``metal/layout/logs/10_eco_metal.log`` (slack in
ps with the sign-off modes' constraints, violations with the flow's):

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz before
     - 900 MHz after
     - 1.0 GHz before
     - 1.0 GHz after
   * - func, SS setup
     - +29.3
     - +29.3
     - +23.6
     - +23.6
   * - func, SS hold
     - +34.6
     - +34.6
     - +16.7
     - +16.8
   * - func, FF hold
     - +12.7
     - +12.6
     - +6.3
     - +6.3
   * - shift, SS setup
     - +4321.1
     - +4321.1
     - +4291.5
     - +4291.5
   * - shift, FF hold
     - +12.7
     - +12.6
     - +6.3
     - +6.3
   * - slew, capacitance, fanout violations
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - wire of the rerouted nets (um)
     - 581.8
     - 790.8
     - 509.8
     - 836.2
   * - router violations
     -
     - 0
     -
     - 0

.. code-block:: text

   ECO edits: 11 spare cells connected, 33 pins rewired, 27 nets to route
   router violations: 0
   wire of the 27 rerouted nets: 581.8 um before, 790.8 um after, +209.0 um

The 1.0 GHz stage routed 26 nets (+326.4 um). Sign-off judged each trial
layout with its own configuration (``signoff/vardar_ddnp_spare_trial.toml``,
``signoff/vardar_ddnp_1ghz_spare_trial.toml``), ``-j 4``, each run in a folder
of its own:

.. list-table::
   :header-rows: 1

   * - Check
     - 900 MHz
     - 1.0 GHz
   * - frozen (base layers, pins, outline)
     - PASS, 3 of 3, 122 s
     - PASS, 3 of 3, 105 s
   * - equiv
     - PASS, 6 of 6, 213 s
     - PASS, 6 of 6, 207 s
   * - slack
     - PASS, 36 of 36, 342 s (setup +37.7 ps, hold +9.5 ps)
     - PASS, 36 of 36, 345 s (setup +30.0 ps, hold +5.9 ps)
   * - electrical
     - PASS, 13 of 13, 340 s
     - PASS, 13 of 13, 343 s
   * - drc
     - PASS, 3 of 3, 1007 s
     - PASS, 3 of 3, 995 s
   * - lvs
     - PASS, 7 of 7, 135 s
     - PASS, 7 of 7, 131 s

The DRC deck ran on 124 of the die's 616 windows, and left 65,533 markers
(900 MHz) and 66,522 (1.0 GHz) in the 13 and 14 rules that stock blocks also
break, which sign-off does not judge. Each verdict line read ``SIGNOFF
PARTIAL`` with the other checks not run.

``make eco_metal_test_case`` took 2 min 55 s at 900 MHz: two syntheses of
about a minute each, the map 25 s, the stage 21 s (20 s at 1.0 GHz) and the
GDS merge about 50 s.

Failures met on the way
-----------------------

**The spare netlist differs everywhere.** Synthesized onto the ten spare
masters alone, the patched RTL differed from the layout at 415 endpoints,
because synthesis settles near-constant decode terms anew. The endpoints to
rebuild are now found against the patched RTL's own synthesis (26 and 2 new),
and a pin that keeps the layout's signature is left alone.

**A response bit missed at 1.0 GHz.** The first trial, on the first
candidates, reported a late ``ABORT`` in bit 24 of the completion response.
At 900 MHz its cone, with every cell on the spare nearest the anchor, missed by
31.4 ps at ``u_decoder.rsp_q[24]``. With each cell on the spare nearest the
cells it connects to, it met +27.7 ps. At 1.0 GHz the cone needed 3 ``aoi21``
within 60 um of ``u_decoder.rsp_q[24]`` and 2 were free, so gates of a short
kind are now rebuilt from NAND2, NOR2 and INV spares. The layout's repair had
kept only the complements of the decode terms, so the cone copied 21 cells, 12
in series, and missed by 414.6 ps. With complements taken through a spare
inverter and near-constant nets reused on equal leaves, the cone fell to 8
cells and still missed by 221.4 ps. The response register starts at
+23.1 ps, and the groups lay 30 to 50 um from it. The trial then moved to the
stop register, whose path has room.

**Tie nets named like their cells.** The first candidates named each spare
tie net and reset-gate net after the cell that drives it, and sign-off's
netlist reader refused them (``Cannot add cell `\spare_g00_rnor_0' because a
signal with the same name was already created``). A copy with those 156 nets
renamed passed frozen, equiv, slack, drc and lvs at 900 MHz with the same
trial. ``flow/spare_cells.tcl`` now names them ``spare_gNN_tie_N_L`` and
``spare_gNN_rnor_N_Y``, and the runs above are on the candidates built so.

**The project's own equivalence run is inconclusive.** The proof of
``final.v`` against the reference through ``tools/`` found no relation between
the registers, because the spare flops keep their own names, and ended
with exit 2, also with the reset named (15 minutes). Sign-off's ``equiv``
pairs the renamed registers and passed, so the chain has no equivalence target
of its own.

Bad cases
---------

``make eco_metal_reach_test_case`` gives the map
``tests/cases/spare_trial_parity.patch``, the 32-bit parity of ``n_q`` and
``last_move_q`` in bit 24 of the response:

.. code-block:: text

   ECO METAL FAIL: the patch needs 80 spare nand2 within 90 um of u_decoder.rsp_q[24]$_DFF_P_
   (196.2, 175.9 um), 24 are free (with 19 xor2 gates rebuilt from simple ones for want of their own kind)

A 16-bit parity fitted on the first candidates, on the XOR spares of three
groups and two XOR gates rebuilt from NAND2. ``make
eco_metal_moved_test_case`` runs the stage with
``tests/cases/spare_edits_moved.tcl``, which moves ``spare_g00_inv_0`` by one
site, and the stage stopped before routing:

.. code-block:: text

   base layers: was spare_g00_inv_0 INVx1_ASAP7_75t_R 185004 135540 R0 PLACED, now spare_g00_inv_0 INVx1_ASAP7_75t_R 185058 135540 R0 PLACED
   STAGE FAILED: the edits added, removed, moved or resized a cell

The stage's failure on negative slack was seen on the first trial (-31.4,
-414.6 and -221.4 ps above).

Not run
-------

The trials ran before the release 2.1 commit was made, on copies of the
candidates. The release builds (``runs/release_2_1.rst``) gave the same
``final.def`` byte for byte at both grades (the hashes above), so the trials
stand for release 2.1's layouts. ``METAL_ECO_START_COMMIT`` now names the
release commit ``1e22d41``.
The testbench, the scan shift check and the gate-level simulation were not run
on the patched RTL or the trial layouts, and sign-off ran only the checks in
the table. The hold mux is proved in function mode only. In shift mode the
gated reference flop loads D on every edge, while the spare flop, which is
outside the chains, holds its value while the enable is low.

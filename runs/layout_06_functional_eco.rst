Functional ECO on the routed layout
===================================

A functional ECO applies a synthesized RTL change to the routed layout of
release 1.1 (commit ``4f3a51c``) and keeps every untouched cell in place. The
specification's section on functional ECOs describes the make targets and the
patch generator, ``scripts/eco_patch.py``. These runs brought both to the state
of that section, first on the trial patch ``tests/cases/eco_trial.patch`` and
then on the ABORT change in ``eco/abort/``.

Results
-------

Each run started from a copy of the grade's ``9_detail_route.odb`` and ended
with a legal layout, no router violation, an equivalence proof of ``final.v``
against the patched RTL's synthesis and a shift through all 16 chains. Slacks
are the ECO stage's own, in ps, for the function mode (setup at SS, hold at
FF). No start cell was resized or moved in any run; the start cells that
changed were all removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial, 900 MHz
     - Trial, 1.0 GHz
     - ABORT, 900 MHz
     - ABORT, 1.0 GHz
   * - endpoints changed, new
     - 29, 4
     - 30, 4
     - 446, 26
     - 445, 26
   * - registers changed, added
     - 28, 4
     - 29, 4
     - 375, 26
     - 374, 26
   * - clock gate enables rebuilt
     - 1
     - 1
     - 71
     - 71
   * - cells added by the edits
     - 71
     - 79
     - 1,097
     - 1,111
   * - start cells removed
     - 37
     - 52
     - 1,037
     - 1,009
   * - cells added by the repair
     - 10
     - 18
     - 791
     - 1,042
   * - start nets rewired
     - 202
     - 224
     - 2,492
     - 2,500
   * - nets routed again
     - 220
     - 259
     - 3,458
     - 3,670 and 128
   * - repair rounds
     - 1
     - 1
     - 1
     - 2
   * - setup before, after
     - +21.9, +21.9
     - +16.5, +16.5
     - +21.9, +13.0
     - +16.5, +10.4
   * - hold before, after
     - +10.8, +13.2
     - +10.4, +13.1
     - +10.8, +12.9
     - +10.4, +13.1
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - cell area (um2), start 32,542 and 32,673
     - 32,547
     - 32,678
     - 32,637
     - 32,790
   * - ECO stage, whole chain (s)
     - 51, 300
     - 50, 315
     - 52, 281
     - 77, 275

The whole chain takes synthesis (20 s), the patch generator (about a minute),
the ECO stage, the GDS merge, the equivalence proof (about a minute) and the
scan shift. The one clock gate that the trial rebuilt
(``u_samples.u_track_gate``) kept its function, but its enable is near a
constant over the patterns, and such a net is rebuilt rather than matched. The
ABORT change rebuilt the enables of all 68 lane clock gates, two of the decoder's
and that one. Its new registers all went into chain 2, which grew
from 867 to 893 flops.

Failures met on the way
-----------------------

**Resynthesis renames and restructures.** A first generator matched nets by
structure alone. Synthesis of the trial RTL mapped unchanged logic anew
throughout (its estimate went from -117 to -195 ps), so 8,341 of 13,208
endpoints looked changed. Nets now also carry a signature from 6,144 simulated
patterns, and equal signatures on equal leaves count as equal logic, which left
29 changed endpoints.

**A rare condition hides from the patterns.** The first trial layout failed the
proof (``difference-under-a-guessed-pairing`` on ``u_decoder.rsp_q[26]``). The
generator had reused a net that equalled the inverted reset on every pattern
but also depended on a command compare that the patterns never made true. Nets
must now also depend on the same leaves, by a mask of leaf bits, before one
stands for the other. The proof at the end stays the judge.

**The layout moved an inverter across a named cell.** The 1.0 GHz trial then
failed the proof on ``rsp_q[24]`` and ``rsp_q[26]``. In the routed layout cell
``_082120_`` inverts ``net1603``, itself the inverted register output, where the
synthesized ``_082120_`` inverts the register output directly: the repair kept
the name and changed the polarity. The generator now finds nets by function in
the layout's own netlist, and first checks that the layout has the old
netlist's function at all 13,208 endpoints.

**Scan outputs taken for changed logic.** Compared against the layout, the
scan outputs (tied low in synthesis, driven by the chains in the layout) looked
changed, and the edits tied them low. The ECO stage caught it as 7 slew
violations (up to -6.3 ps at ``output16120/A``). The scan outputs are now left
out of the comparison.

**The repair moved locked neighbours.** On the 900 MHz trial two unchanged
cells (``_078346_``, ``_094424_``) moved by 0.054 and 0.108 um. They were
locked only after the repair, whose own legalization had moved them to make
room for new cells. Unchanged cells are now locked before the repair.

**The repair stopped short on the ABORT cones.** At 900 MHz the repair ended at
-157 ps (RSZ-0062) and the stage failed at -100.5 ps on
``g_lane[0].u_lane.u_llr_buffer.reserved[3]``. The repair judged that more
area was not worth the period. The tool settings now let the ECO stage's
repair spend area on setup, and the stage met +10.6 ps.

**Legalization and routing undid the repair at 1.0 GHz.** The ABORT layout then
missed by 32.0 ps on ``u_retry.status_retrained[13]``, a 16-bit subtraction
(``n_q - retrain_remaining``) that synthesis built as a chain of FAx1 cells.
The repair had timed 2,100 new cells where the edits put them, and
legalization moved 168 of them over 12 rows (1,800 um in all). Legalized
before the repair, the miss fell to 18.9 ps, and a second repair round on the
extracted wires closed it at +10.4 ps with 128 nets routed again. DRT-1231 did
not occur in any run.

Sign-off checks
---------------

Scratch configurations under ``build/signoff_eco`` (not committed) include the
grade's limits and the common settings, take the patched copy's design
description, the patched synthesis as ``files.synth`` and the ECO layout, and
hold it to the start's ``final.def`` with ``[frozen]`` (placement, pins, pin
order, outline), the removed cells listed under ``except``.
``signoff run --only equiv,frozen,structure -j 4`` gave:

.. code-block:: text

   vardar_ddnp_trial_900mhz   PASS structure 7 of 7, PASS equiv 6 of 6, PASS frozen 5 of 5
                              (frozen.except allows 37 changes), 4 min 39 s
   vardar_ddnp_abort_900mhz   PASS structure 7 of 7, PASS equiv 6 of 6, PASS frozen 5 of 5
                              (frozen.except allows 1037 changes), 5 min 35 s
   vardar_ddnp_abort_1ghz     PASS structure 7 of 7, PASS equiv 6 of 6, PASS frozen 5 of 5
                              (frozen.except allows 1009 changes), 5 min 32 s

Each verdict line read ``SIGNOFF PARTIAL`` with the other checks not run.

Not run
-------

The testbench was not run on the patched RTL, and no whole sign-off was run on
an ECO layout. The sign-off logic checks were not run on the 1.0 GHz trial. The
ABORT layouts' hand-off views, power and IR drop were not made.

A comment-only patch still gave 22 changed endpoints, whose functions are near
constant over the patterns and were rebuilt from the new synthesis, with the
proof passing. Such rebuilds cost cells but not correctness. The trial test
rejected that patch because it added no register.

Release runs of the ABORT ECO
-----------------------------

The release's make rules take the start from the frozen build in
``build/GRADE`` (``eco-start``), which ``make eco-start-check`` compared with a
build of commit ``4f3a51c`` in ``build/eco_start/GRADE``. Both grades'
synthesized netlists, ``9_detail_route.def`` and ``final.def`` were the same
byte for byte (``final.def`` sha256 ``b8c9f2bb17084cbd`` at 900 MHz and
``bf4cbacce80078ce`` at 1.0 GHz). The frozen build's ECO stage, whose script
now also reports memory-input hold, left both layouts unchanged.

A first release run added a register of the retrainer's remaining count, 16
flops in retry control, to shorten the subtraction of status register 5. The
ECO stage then failed at both grades on the flow's own constraints, in which
``scan_en`` has its function-mode input budget::

    scan_en (input)  u_retry.remaining_held[5]$_DFFE_PP_/SE   -61.51   (900 MHz)
    scan_en (input)  u_retry.remaining_held[14]$_DFFE_PP_/SE  -116.43  (1.0 GHz)

The paths ran through the hold buffers that keep ``scan_en`` from racing the
clock tree at FF, and the repair added more of them for the new flops, so
existing flops of retry control on the same leaves missed too (-45.7 ps at
``status_double_error``). Spreading the new flops over more leaf nets, two on
each, did not help (-61.5 and -111.9 ps). The register was taken out again,
since the stage's repair rounds close the subtraction without it, and the ECO
closed with the patch that the table above used:

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1.0 GHz
   * - endpoints changed, new; registers changed, added
     - 446, 26; 375, 26
     - 445, 26; 374, 26
   * - cells added (edits and repair), start cells removed
     - 1,888, 1,037
     - 2,152, 1,009
   * - start cells resized, moved
     - 0, 0
     - 0, 0
   * - nets routed again
     - 3,458
     - 3,671 and 126
   * - repair rounds, ECO stage time
     - 1, 71 s
     - 2, 83 s
   * - function-mode setup at SS, before and after (ps)
     - +21.9, +13.0
     - +16.5, +9.4
   * - hold at FF, before and after (ps)
     - +10.8, +12.9
     - +10.4, +13.1
   * - memory-input hold at FF, before and after (ps)
     - +20.5, +20.5
     - +24.8, +24.7
   * - router violations; slew, capacitance, fanout
     - 0; 0, 0, 0
     - 0; 0, 0, 0
   * - proof of ``final.v`` against the patched synthesis
     - pass
     - pass

The 1.0 GHz stage came out 1 ps below the run in the table above (+9.4
against +10.4 ps) from the same patch and start. The testbench of the patched
copy passed its twelve runs (``runs/bench_abort.rst``). The figures that the
whole sign-off runs give are in ``runs/signoff_05_abort_eco.rst``.

The edits did not repeat
------------------------

The first release start, a fresh clone of commit ``db60e56`` with ``build/``
linked to an empty folder, stopped at ``eco-frozen-check`` of the 1.0 GHz
grade: the ECO stage's change list gave 2,153 added cells where the committed
frozen table said 2,152. The start databases, the patched synthesis and the
start netlist written for the generator were byte for byte those of the
earlier build; ``edits.tcl`` and ``removed.txt`` were not. The generator
walked sets of cell and net names in many places, and Python draws the order
of such a set anew for each run (the string hash seed). Its placement step
moves the new cells one after another, 50 rounds, each to the centre of its
neighbours, so the order of that walk changed where cells landed by a
database unit, and the edits came out in another order. The 1.0 GHz stage's
hold repair then inserted one more buffer. This is also a likely cause of the
+9.4 against +10.4 ps above, but that earlier run's edits were not kept, so
it was not shown.

Run by hand twice on the same inputs with the hash seeds 1 and 2, the
generator of ``db60e56`` wrote edits that differed in 1,928 lines; with the
placement step walking the cells and their neighbours in name order, the
edits held the same lines in another order. Commit ``f7c53d5`` keeps that
order and also fixes the hash seed, since the order of the edits follows the
other walks, which were not all made to follow names. ``make
eco-edits-repeat`` runs the generator twice more, started with the hash
seeds 1 and 2, and fails unless both write the edits and the removed list of
``make eco-edits`` byte for byte; ``make signoff`` runs it. ``make
eco-edits-repeat-bad-case`` runs the check on the generator of ``db60e56``,
which it rejected (``edits_1.tcl differs``).

In the development build (not a fresh clone), the fixed generator's edits
repeated at both grades (9,647 lines at 900 MHz, 9,634 at 1.0 GHz). The
900 MHz ECO stage wrote the routed netlist that was proved before (the
proof's input hash did not change) and the same frozen table. The 1.0 GHz
stage gave 2,153 added cells (1,111 by the edits, 1,042 by the repair), the
same 1,009 removed and none resized or moved, in two repair rounds that
routed 3,670 and 128 nets again, with the stage's setup at SS +10.4 ps and
hold at FF +13.1 ps (the figures of the first 1.0 GHz run in the table
above), and the memory-input hold at FF +24.8 ps before and +24.7 ps after;
its frozen table changed only in the count of added cells. The proof of its
routed netlist against the patched synthesis passed. The whole sign-off runs
of ``runs/signoff_05_abort_eco.rst`` judged the earlier 1.0 GHz layout with
2,152 added cells; the release runs judge this one.

Edits in another order
----------------------

To show what the order of the edits alone does, the release build's
``make GRADE=1ghz eco-edits-repeat-bad-case`` left the edits of the generator
of ``db60e56`` at the hash seeds 1 and 2 (``edits/repeat/edits_1.tcl`` and
``edits_2.tcl``), for the same netlist change as the release's edits: 1,111
cells added and 1,009 removed by each. Each went through the ECO stage on a
copy of the 1.0 GHz start database, with the environment that ``make
eco-layout`` gives the stage (``LAYOUT_DIR``, ``FLOW_SDC=constraints/flow.sdc``,
``ECO_EDITS``, 4 threads), and then through sign-off's slack check alone::

    signoff run signoff/vardar_ddnp_1ghz_abort.toml -j 4 -D layout=DIR --only slack --out DIR_signoff

.. list-table::
   :header-rows: 1

   * - Edits
     - Cells added (by the repair)
     - Stage setup SS / hold FF (ps)
     - Sign-off setup SS / hold FF (ps)
   * - release generator (name order, seed pinned)
     - 2,153 (1,042)
     - +10.4 / +13.1
     - +30.3 / +12.8 (release run)
   * - generator of ``db60e56``, hash seed 1
     - 2,058 (947)
     - +18.6 / +13.2
     - +20.9 / +12.5
   * - generator of ``db60e56``, hash seed 2
     - 2,037 (926)
     - +20.0 / +13.1
     - +26.4 / +12.6
   * - generator of ``db60e56``, first record (edits not kept)
     - 2,152
     - +9.4 / +13.1
     - +29.1 / +12.8 (``runs/signoff_05_abort_eco.rst``)

Both stages ended with no router violation and met every figure of the
stage. The same change, placed and written in another order, moved sign-off's
setup slack at SS over 9.4 ps and the repair's buffers by over 100, so the
difference between the first 1.0 GHz record and the release's is of the size
that the order alone gives; it was not rebuilt, since its edits were not kept.
The stage's own setup figure and sign-off's ranked the three runs in opposite
orders: the stage reads the routed layout through the router's extraction and
repairs to its own figure, and where the repair stops short of sign-off's
path is not traced here. The pinned order gives the release's layout, and
``make eco-edits-repeat`` holds it.

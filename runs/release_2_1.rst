Release 2.1
===========

Release 2.1 is the layout of each grade that would go to tape-out. It has
release 2.0's RTL, function, outline and pins, 13 groups of spare cells in
its base layers, a buffer at every memory clock pin (review R8), and an ECO
stage that judges its end against 0 ps of hold (review R11). Both grades
were built and signed off from a fresh clone of commit ``001e055``, with
``build/`` linked to an empty folder under ``/var/cache``, on a machine of 15
cores and 47 GB. The record runs wrote the figures into ``runs/signoff.csv``,
and the commit that holds them, with this record, is the release commit.

Commands
--------

The two ``make signoff`` runs ran side by side with 8 and 7 cores for the
sign-off command, beside other work on the machine. Each built release 2.0's
layout of its grade from commit ``8e34f25`` for the frozen check and compared
its ``final.def`` with the hash that ``runs/release_2_0.rst`` gives
(``e0e3c1f8...`` and ``5e3c9f10...``) before the check ran.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Verdict
   * - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``
     - ``001e055``
     - 3,188 s
     - SIGNOFF PASS, 29 passed (lock, frozen ``pins``, ``pin_order`` and
       ``outline`` against release 2.0, equiv, rtl, mutants, gatesim,
       slack, ir, drc and lvs among them); own checks pass
   * - ``make signoff GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7``
     - ``001e055``
     - 3,351 s
     - SIGNOFF PASS, 29 passed; own checks pass

The clone was then brought to the release commit ``1e22d41``, whose changes
beside the record are documents, the layout pictures, the CI steps and the
breakdown scripts' unit for the spares; no layout input changed. ``make
handoff`` of both grades ran side by side in 376 s and ended with every view
built and checked: the LEF and Liberty views agree with the netlist, the SDC
views with the grade, and the 26 read-back figures of each grade agree with
sign-off within the check's 2 ps. The LEF of each grade is release 2.0's line
for line. The release runs of the sign-off command, ``signoff run
signoff/vardar_ddnp.toml --release -j 7 --out build/900mhz/signoff/release``
and the 1.0 GHz configuration with ``-j 6``, ran side by side after the
hand-off and both ended in SIGNOFF PASS, 30 checks each, with the lock,
frozen and record checks among them (1,668 s and 1,918 s). The 900 MHz
release run caught 27 of 30 mutants (3 proved equivalent), with mutant 17
among the survivors, where the record run had set it aside by rule; this is
the sign-off command's time limit of ``tb/pending``, and the project's own
proof covers mutant 17.

The own checks in these runs include ``eco_test_cases``,
``eco_hold_test_cases`` (a flow hold held at +1.4 and +1.6 ps passes the ECO
stage, one held below 0 ps fails it), ``eco_functional_test_case``, the
floorplan check and ``check-own`` with ``check-spares`` and every bad case.
Not applicable in both: antenna, rebuilt, levels, faults and record (the
record check compares only in a release run).

The layouts of both runs are byte for byte those of the work tree
(``final.def`` sha256 ``2e46a9df...`` at 900 MHz and ``9802af94...`` at
1.0 GHz), whose spare and memory clock figures are in
``runs/layout_09_spare_cells.rst``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz (release 2.0)
     - 1.0 GHz (release 2.0)
   * - ``cell_area_um2``, with the spares
     - 10,379.4 (10,364.3), target at most 10,517
     - 10,534.8 (10,385.6), target at most 10,614
   * - ``cell_area_um2`` without the 95.5 um2 of spares
     - 10,283.9
     - 10,439.3
   * - Spare share of the other standard-cell area
     - 0.93%
     - 0.92%
   * - Die, core and outline
     - 59,902.8 and 57,788.6 um2, 279.072 x 214.650 um, unchanged
     - the same
   * - Setup slack at SS, func
     - +37.7 ps (+32.1)
     - +30.0 ps (+19.1)
   * - Hold slack (worst corner, FF)
     - +9.6 ps (+12.4)
     - +5.9 ps (+7.5)
   * - Static IR drop, VDD and VSS
     - 2.00%, 1.79% (2.00%, 1.79%)
     - 2.22%, 1.99% (2.22%, 1.99%)
   * - Clock slew at TT (limit 60 ps)
     - 43.4 ps (43.1)
     - 43.2 ps (41.0)
   * - Memory clock-pin slew at TT and SS
     - 34.3 and 53.2 ps (94.7 and 114.8)
     - 34.1 and 53.1 ps (106.5 and 124.9)
   * - Placed cells
     - 69,442 (70,232)
     - 71,185 (70,051)
   * - Synthesized cells, timed endpoints
     - 60,352, 45,342
     - 60,352, 45,342
   * - Mutants, all and control
     - 28 of 30 caught (3 proved equivalent, 1 set aside), 19 of 20; 27 of
       30 in the release run (release 2.0: 27 of 30, 19 of 20)
     - the same
   * - Re-detect standard-cell power at TT (bound)
     - 25.13 mW (24.97; at most 27.44)
     - 28.33 mW (28.23; at most 29.73)
   * - Idle and capture over re-detect power
     - 6.65%, 9.36% (6.26%, 8.92%)
     - 6.58%, 9.19% (6.51%, 9.14%)
   * - Compute flops behind clock gates, idle spares counted as ungated
     - 94.35% (95.30%)
     - 94.35% (95.30%)
   * - SLVT share of cells
     - 11.43% (11.75%)
     - 18.33% (18.91%)
   * - Sign-off power over the workload, with the memories
     - 51.83 mW (51.65)
     - 57.24 mW (57.24)
   * - Retry of the workload
     - 55,705 cycles
     - 55,705 cycles
   * - Scan chains
     - 16, shifting at 100 MHz; 104 spare flops outside them
     - the same

Both grades are synthesized once, at the 900 MHz grade's constraints, so
``synth_cells`` is the same. The 1.0 GHz grade's standard-cell area rose by
149.2 um2, of which 95.5 are the spares; the rest is repair, which moves by
about 115 um2 between placements of that grade (``runs/area_02_recovery.rst``).
The 900 MHz grade's other cells came out 80.4 um2 smaller than release
2.0's. The rise in re-detect power and its causes are in
``runs/layout_09_spare_cells.rst``. The mutant check set mutant 17 aside by
rule in these runs; the project's own proof covers it
(``make mutant-proof-decision-read``, ``runs/bench_mutants.rst``).

After the release
-----------------

On the same machine, with ``ECO_START_COMMIT`` and ``METAL_ECO_START_COMMIT``
set to ``1e22d41``:

.. list-table::
   :header-rows: 1

   * - Command
     - Outcome
   * - ``make eco-metal-start-check`` of each grade
     - the release commit built in ``build/eco_start/GRADE`` gave the
       mainline's synthesized netlist, ``9_detail_route.def`` and
       ``final.def`` byte for byte (``2e46a9df...`` and ``9802af94...``),
       with 780 spare cells
   * - ``make eco_metal_test_case``, ``eco_metal_reach_test_case`` and
       ``eco_metal_moved_test_case`` at 900 MHz
     - the trial's edits and figures of ``runs/layout_07_metal_eco.rst``
       again (11 spares, 27 nets, ``final.def`` ``f84f567f...``); the
       parity patch fails on the spare count and the moved cell before
       routing
   * - ``.ci/run`` (``make ci``) on a clean clone of ``581d4ac`` with an
       empty HOME
     - passed in 666 s, beside the two layout builds above

The scan description of the release hand-off gives the 16 chains and does
not name the spare flops. ``scripts/scan_description.py`` now also states
the 104 spare flops outside the chains, with their scan pins tied low, and
``make check-scan-shift`` passes all 16 chains with the new description at
900 MHz; the release's own hand-off was not built again.

On a replaced machine
---------------------

The machine was replaced after the release, and the work tree came back on a
new machine of 15 cores and 47 GB with ``build/`` linked to an empty folder
under ``/var/cache``. The shared ECO and proof helpers of ``5c16ebd`` to
``beb16df`` were in the work tree, uncommitted, and were committed after these
runs passed; the tree they ran on is ``beb16df``'s.

.. list-table::
   :header-rows: 1

   * - Command
     - Outcome
   * - ``make signoff`` (900 MHz), with ``make layout_final eco_test_cases
       eco_hold_test_cases GRADE=1ghz`` beside it
     - about 41 minutes; release 2.0's layout of the grade rebuilt for the
       frozen check, every own check passed, and SIGNOFF PASS, 30 passed
       (the record check compares with ``runs/signoff.csv`` and passed); 28
       of 30 mutants caught with mutant 17 set aside by rule
   * - ``make signoff GRADE=1ghz``, after the layout above
     - about 35 minutes; every own check passed, among them the functional
       ECO test case; SIGNOFF PASS, 30 passed; 28 of 30 mutants caught with
       mutant 17 set aside by rule
   * - ``final.def`` and ``9_detail_route.def`` of each grade
     - byte for byte the release's (``2e46a9df...``, ``9802af94...``)
   * - ``make eco_metal_test_case eco_metal_reach_test_case
       eco_metal_moved_test_case`` of each grade
     - the recorded trial again: 11 spares at each grade, 27 nets and
       +209.0 um at 900 MHz (``final.def`` ``f84f567f...``), 26 nets and
       +326.4 um at 1.0 GHz; the parity patch and the moved cell fail the
       stage as they must
   * - the six rule checks and the two trace-printing proof bad cases
       (``make mutant-proof-rules``, ``sova-track-rules``,
       ``decision-read-rules``, each with its bad case;
       ``mutant-proof-decision-read-bad-case``,
       ``mutant-proof-sova-track-bad-case``) and both proofs
     - all pass; the proofs took 61 s and 256 s

``.ci/run`` on a clean clone of ``67547d8`` with an empty HOME then passed
in 777 s. ``make handoff`` and the release runs of the sign-off command were
not run again on this machine.

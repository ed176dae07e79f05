Release 2.0
===========

Release 2.0 is a new layout of each grade in a smaller outline. Its
standard-cell area is 11.3% (900 MHz) and 11.9% (1.0 GHz) below release
1.3's, with the same function, the same ports on the same edges in the same
order, and the locked testbench and reference model of release 1.2. Both
grades were built and signed off from a fresh clone of commit ``b008c5a``,
with ``build/`` linked to an empty folder under ``/var/cache``, on a machine of
15 cores and 47 GB. The record runs wrote the figures into
``runs/signoff.csv``, and the commit that holds them, with this record, is
the release commit.

Commands
--------

The two ``make signoff`` runs ran side by side with 8 and 7 cores for the
sign-off command. Each built release 1.3's layout of its grade from commit
``b5a8837`` for the frozen check and compared its ``final.def`` with the hash
that ``runs/release_1_3.rst`` gives (``f3e6405e...`` and ``cfcbdf24...``)
before the check ran.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Verdict
   * - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``
     - ``b008c5a``
     - 5,691 s
     - SIGNOFF PASS, 29 passed (lock, frozen ``pin_order`` with 0 changes,
       equiv, rtl, mutants, gatesim, slack, ir, drc and lvs among them);
       own checks pass
   * - ``make signoff GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7``
     - ``b008c5a``
     - 6,004 s
     - SIGNOFF PASS, 29 passed; own checks pass

The clone was then brought to the release commit ``8e34f25``, whose change
beside the record is this file. ``make handoff`` of both grades ran side by
side in 871 s and ended with every view built and checked: the Liberty view
agrees with the netlist, the SDC views with the grade, and the 26 read-back
figures of each grade agree with sign-off within the check's 2 ps. The
release runs of the sign-off command, ``signoff run signoff/vardar_ddnp.toml
--release -j 7 --out build/900mhz/signoff/release`` and the 1.0 GHz
configuration with ``-j 6``, ran side by side after the hand-off and
both ended in SIGNOFF PASS, 30 checks each, the lock, frozen and record
checks among them (3,638 s for the pair).

Not applicable in both: antenna, rebuilt, levels, faults and record (the
record check compares only in a release run).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1.0 GHz
   * - ``cell_area_um2`` (release 1.3)
     - 10,364.3 (11,685.7), 11.3% lower
     - 10,385.6 (11,793.9), 11.9% lower
   * - Die and core area, um2 (release 1.3)
     - 59,902.8 and 57,788.6 (61,724.8 and 59,578.3)
     - the same outline
   * - Outline
     - 279.072 x 214.650 um, 51.99% at the floorplan
     - the same
   * - Setup slack at SS, func
     - +32.1 ps
     - +19.1 ps
   * - Hold slack (worst corner, FF)
     - +12.4 ps
     - +7.5 ps
   * - Static IR drop, VDD and VSS
     - 2.00%, 1.79%
     - 2.22%, 1.99%
   * - Clock slew at TT (limit 60 ps)
     - 43.1 ps
     - 41.0 ps
   * - Synthesized cells, timed endpoints
     - 60,352, 45,342
     - 60,352, 45,342
   * - Mutants, all and control
     - 27 of 30 caught (3 proved equivalent), 19 of 20
     - the same
   * - Re-detect standard-cell power at TT (release 1.3, bound)
     - 24.97 mW (25.93, at most 27.44)
     - 28.23 mW (29.59, at most 29.73)
   * - Idle and capture over re-detect power
     - 6.26%, 8.92%
     - 6.51%, 9.14%
   * - SLVT share of cells
     - 11.75%
     - 18.91%
   * - Retry of the workload
     - 55,705 cycles
     - 55,705 cycles

Both grades are synthesized once, at the 900 MHz grade's constraints, so
``synth_cells`` is the same. The layouts came out the same as those of the
trial builds of ``runs/area_02_recovery.rst`` (same ``cell_area_um2``,
slack and power figures).

Rebuilt after the release
-------------------------

On a new machine, a fresh clone of ``537329b`` (the release's RTL, flow and
settings, with later proofs and documents) was built with ``build/`` linked
to an empty folder, both grades side by side:

.. list-table::
   :header-rows: 1

   * - Command
     - Outcome
   * - ``make layout_final LAST_STAGE=10_eco`` of each grade
     - about 6 minutes each; the 900 MHz ``make routed_picture`` matched
       ``doc/layout_routed.png`` pixel for pixel
   * - ``make handoff`` of each grade
     - first failed on a fresh build at its file listing: the scan
       description's path was set after the rule read it, so ``make
       signoff`` had built it in the release runs and ``make handoff`` alone
       did not (fixed in ``7e9d8f7``); then every view built and checked,
       worst setup and hold within 0.02 ps of ``runs/signoff.csv`` (only
       those two figures compare without a sign-off run in the build)
   * - ``make power-breakdown`` of each grade
     - re-detect 24.970 and 28.229 mW, the release's figures
       (``runs/power_04_release_2_0_breakdown.rst``)
   * - ``make frozen-start`` of each grade
     - release 1.3's layouts from ``b5a8837`` with the recorded hashes
   * - ``make eco-start-check`` of each grade on ``d8559bd``
     - the release commit ``8e34f25`` built in ``build/eco_start/GRADE``
       gave the mainline's synthesized netlist, ``9_detail_route.def`` and
       ``final.def`` byte for byte (``final.def`` sha256 ``e0e3c1f8...`` at
       900 MHz and ``5e3c9f10...`` at 1.0 GHz)
   * - ``make eco_functional_test_case`` of each grade on ``d8559bd``
     - the trial patch (``tests/cases/eco_trial.patch``) applied to release
       2.0's routed layout of each grade: 33 registers changed and 4 added,
       58 and 56 cells removed, the ECO stage routed it, the patched netlist
       proved equal to the patched RTL's synthesis, and all 16 scan chains
       shift (about 4 minutes a grade, side by side)
   * - ``.ci/run`` (``make ci``) on a clean clone of ``73c54e0`` with an
       empty HOME
     - passed in 590 s, beside other runs; the sign-off mutant check in it
       caught 28 of 30 (3 proved equivalent, 1 set aside) and 19 of 20
       control mutants, against 27 of 30 in the release runs: the time limit
       of ``tb/pending`` still moves verdicts

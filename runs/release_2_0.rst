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

From the README
---------------

Release 2.0. These targets, lists and CI times stood in the README while
release 2.0 was the current release. The figures come from the two ``make
signoff`` runs above.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - 900 MHz grade
     - 1.0 GHz grade
   * - Standard-cell area (sign-off ``cell_area_um2``)
     - at least 10% below release 1.3: at most 10,517 um2 (900 MHz),
       10,614 um2 (1.0 GHz)
     - 10,364.3 um2 (release 1.3: 11,685.7), 11.3% lower
     - 10,385.6 um2 (release 1.3: 11,793.9), 11.9% lower
   * - Compute clock setup at SS (1.111 ns and 1.000 ns)
     - at least 0
     - +32.1 ps
     - +19.1 ps
   * - Hold, worst corner (FF)
     - at least 0, 8 ps uncertainty
     - +12.4 ps
     - +7.5 ps
   * - Retry of the workload
     - at most 56,500 cycles
     - 55,705
     - 55,705
   * - Re-detect standard-cell power at TT
     - at most 27.44 mW (900 MHz), 29.73 mW (1.0 GHz)
     - 24.97 mW (release 1.3: 25.93)
     - 28.23 mW (release 1.3: 29.59)
   * - Placed cells
     - about 51,000 (at most 102,000)
     - 70,232
     - 70,051
   * - Die area
     - at most 61,800 um2, width 1.3 times height, 52% starting utilization
     - 59,902.8 um2, 51.99%
     - the same outline, 51.99%
   * - SLVT share of cells
     - at most 28%
     - 11.75%
     - 18.91%
   * - Static IR drop, VDD and VSS
     - within 3%
     - 2.00%, 1.79%
     - 2.22%, 1.99%
   * - Idle and capture power over re-detect power
     - at most 14% and 30%
     - 6.26%, 8.92%
     - 6.51%, 9.14%
   * - Compute flops behind clock gates
     - at least 90%
     - 95.30%
     - 95.30%
   * - Clock slew at TT
     - at most 60 ps
     - 43.1 ps
     - 41.0 ps
   * - Mutants, all and control
     - at least 85% and 70%
     - 27 of 30 (3 proved equivalent), 19 of 20
     - the same
   * - Scan, DRC, LVS, signal layers
     - 16 chains at 100 MHz, clean, M1 to M7
     - 16 chains shift, clean, signals on M2 to M7
     - the same

Status
~~~~~~

Release 2.0 of both grades is **signed off**, and its release commit is
``8e34f25``. From a fresh clone of ``b008c5a`` with ``build/`` linked to an
empty folder, ``make signoff SIGNOFF_FLAGS=--record`` ended in SIGNOFF PASS
for each grade (29 checks, the frozen ``pin_order`` check against release
1.3's layout of the same grade among them), with every project check
passing, and ``8e34f25`` holds the figures that it recorded. ``make handoff``
built and checked every view of each grade, and ``signoff run --release`` of
``signoff/vardar_ddnp.toml`` and ``signoff/vardar_ddnp_1ghz.toml`` ended in
SIGNOFF PASS for both, 30 checks each, the lock, frozen and record checks
among them (``runs/release_2_0.rst``). The commits after ``8e34f25`` add
proofs, records, documents and one make fix (``make handoff`` on a fresh
build now builds the scan description it lists); none changes an input of
the layout, and a rebuild of ``537329b`` read back the release's worst
setup and hold to 0.02 ps and gave its re-detect power to the 0.01 mW of its
record.

Closed in release 2.0: the area breakdown of release 1.3
(``runs/area_01_release_1_3_breakdown.rst``); 11.3% and 11.9% of the
standard-cell area recovered, with each trial measured
(``runs/area_02_recovery.rst``); the outline derived again from the area;
proofs of equivalence with release 1.3 for the four restructured units
(``runs/unit_equivalence.rst``, ``runs/branch_metric_equivalence.rst``);
the design review of the changes (``doc/design_review.rst``, R1 to R13);
proofs that survivors 18 and 106 cannot be reached from the ports
(``runs/bench_mutants.rst``); the cause of the branch metrics' power rise
at 1.0 GHz in release 1.3 (``runs/power_03_branch_metric_rise.rst``); the
power breakdown of release 2.0 against 1.3
(``runs/power_04_release_2_0_breakdown.rst``); and the integration notes
of the new abstract (``doc/integration.rst``).

Open items
~~~~~~~~~~

Open in release 2.0:

- The four restructured units are proved equal to release 1.3's on the RTL
  only, by k-induction from related start contents: the packet decoder,
  retry control and survivor unit (``make unit-proofs``, 9 min,
  ``runs/unit_equivalence.rst``) and the branch metrics, whose multipliers
  are cut and related by a lemma swept over every operand pair (``make
  branch-metric-proof``, 31 s, ``runs/branch_metric_equivalence.rst``). Each
  fails on its planted faults. These proofs and the review comparisons read
  release 1.3's commit from the history and are not part of CI.
- The design review of the changes (``doc/design_review.rst``, R1 to R13)
  leaves one medium risk without a fix: the memories' clock pins reach up
  to 124.9 ps of slew at SS, because their clock buffers stay next to the
  nearest flop (R8); a fix needs a new layout. R10, the ECO stage's 3 ps
  hold aim, is closed by the correlation measured on release 2.0's layouts
  (sign-off at most 2.2 ps below the flow at its worst ends).
- The 1.0 GHz grade's layout moves by about 115 um2 of repair between
  placement seeds, and its SLVT share rose to 18.91%.
- The router's timer times two inputs of one gate on the same net as
  switching together, where openroad and sign-off time each alone against
  the tables: up to 9.2 ps slower on single AO/OA arcs, 14.9 ps at one end
  (``runs/timing_correlation.rst``, section Release 2.0). On the final
  layouts it spends at most 23 cells at the 1.0 GHz grade's clock-tree
  repair and at most 107 and 39 resized or added cells against placement's
  50 ps aim; what it spent on the placement estimates was not measured, and
  the flow keeps the router's default. One AO222 arc (+6.9 ps) without a
  shared net is untraced.

Open, as the README's status listed it:

- The 1.0 GHz grade's re-detect power is 28.23 mW against the bound of
  29.73 mW (29.59 mW in release 1.3). The trials moved a grade's figure by
  0.3 to 0.5 mW from one set of inputs to another: judge a later change with
  ``make power-breakdown``.
- The mutant check proves equivalence under a CPU-time limit of its own, so
  the verdicts of mutants near the limit follow the machine's speed: a
  ``tool:`` row in ``tb/pending`` (``runs/bench_mutants.rst``). The release
  2.0 runs caught 27 of 30 with 3 proved equivalent, and 19 of 20 control
  mutants. Survivors 18 and 106 have proofs of their own that no port
  sequence allowed by the interface reaches them (``make mutant-proofs``),
  and so has survivor 30, the survivor unit's flush tracking in lane 0,
  which only a flushing lane 0 would show and which the two-lane block never
  starts (``make mutant-proof-sova-track``, 3 min, with its start rule
  checked by ``make sova-track-rules``); with one lane it would be seen.
  Mutant 17 has no check of the project's own.
- Memory timing and power rest on typical-only views and are estimates.
  Power was computed at TT only and without glitches. Sign-off's own power
  figure, over the whole workload with the memories, fell less (53.81 to
  52.32 mW and 58.93 to 58.10 mW), because the retraining and capture phases
  of the workload hardly change.
- The flow reads setup 4 to 16 ps worse than sign-off on release 2.0's
  layouts, mostly from its extraction, and hold at most 2.2 ps better at its
  worst ends; the ECO stage repairs hold to 3 ps of its own figure
  (``runs/timing_correlation.rst``).
- The hand-off read-back differs from sign-off by up to 2 ps (0.9 ps in
  release 1.3) because the constraints refer the port budgets to the mean
  register arrival where sign-off takes one register.
- CI runs the flow through scan stitching only. The hand-off parasitics and
  read-back use OpenROAD (``tools/README.rst``).

CI
~~

The test command of CI is ``make ci`` (``.ci/run`` installs the packages it
uses and calls it). It runs sign-off's lock, design, bench, mutant and
coverage checks on the sources of the 900 MHz grade, and the flow through
scan stitching, its equivalence, the early sign-off checks and the floorplan
check of both grades, and the proofs of the sample memory's surviving
mutants with their bad cases. A clean clone of ``8f81cb6``, with release
2.0's RTL, flow and scripts, passed it with an empty HOME in 548 s on 15
cores with nothing else running, and one of ``78b82c7`` in 595 s
(``73c54e0`` in 590 s beside other runs, release 1.3's commit ``b5a8837``
in 774 s). The unit proofs (``make unit-proofs``, 9 min, and ``make
branch-metric-proof``, 31 s) and the review comparisons (``make
review-tests``) are left out of CI, because they read release 1.3's sources
from the history, which a shallow checkout lacks; run them by hand.

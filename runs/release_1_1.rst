Release 1.1
===========

Release 1.1 adds the 1.0 GHz speed grade beside the 900 MHz grade of release
1.0. Both grades were built, signed off and handed off from a fresh clone of
commit ``946175c``, with ``build/`` linked to an empty folder under
``/var/cache``, on a machine of 15 cores and 48 GB. The record of the sign-off
figures is commit ``4f3a51c``, which adds the 1.0 GHz grade's rows to
``runs/signoff.csv`` and changes nothing else; the release runs of the sign-off
command judged that commit on the same build.

Commands
--------

The two ``make signoff`` runs ran side by side, the 1.0 GHz one started once
the 900 MHz one had built its layout, with 8 and 7 cores for the sign-off
command. The hand-off of each grade started after its sign-off run, since it
compares its read-back with the grade's rows of ``runs/signoff.csv``. The two
release runs ran side by side with 8 and 7 cores, each with ``--out`` set to
``build/GRADE/signoff/release``.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Verdict
   * - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``
     - ``946175c``
     - 5,767 s
     - SIGNOFF PASS, 28 passed; own checks pass; the 900 MHz rows of
       ``runs/signoff.csv`` came out unchanged
   * - ``make signoff GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7``
     - ``946175c``
     - 6,040 s
     - SIGNOFF PASS, 29 passed, frozen among them; own checks pass; 14 rows
       written to ``runs/signoff.csv``
   * - ``make handoff``
     - ``946175c``
     - 1,079 s
     - every view built and checked; 26 read-back figures within 0.6 ps of
       sign-off
   * - ``make handoff GRADE=1ghz``
     - ``946175c``
     - 1,012 s
     - every view built and checked; 26 read-back figures within 0.6 ps of
       sign-off
   * - ``make check_handoff_bad_case check_handoff_constraints_bad_case check-own-bad``
     - ``946175c``
     - 500 s
     - each of the 12 checks rejected its bad input
   * - the same with ``GRADE=1ghz``
     - ``946175c``
     - 453 s
     - each of the 12 checks rejected its bad input
   * - ``signoff run signoff/vardar_ddnp.toml -j 8 --release``
     - ``4f3a51c``
     - 3,411 s
     - SIGNOFF PASS, 29 passed, lock and record among them
   * - ``signoff run signoff/vardar_ddnp_1ghz.toml -j 7 --release``
     - ``4f3a51c``
     - 3,630 s
     - SIGNOFF PASS, 30 passed, lock, frozen and record among them
   * - ``.ci/run`` on a clean clone with an empty HOME
     - ``6298812``
     - 765 s
     - passed: the early checks of both grades, the 1.0 GHz ones beside the
       900 MHz ones
   * - ``.ci/run`` on a clean clone with an empty HOME
     - ``9fe0492``
     - 741 s
     - passed

``make signoff`` of each grade ran the bench, the four-state reset check,
synthesis, the layout from floorplan to GDS, the ECO stage test cases,
equivalence, the floorplan check, the project's own checks and the whole
sign-off run, in that order; the 1.0 GHz one first made the 900 MHz layout,
which its frozen check compares with, and found it built. The bench and the
four-state reset check are the same for both grades and ran in each.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz grade
     - 1.0 GHz grade
     - From
   * - Compute clock period
     - 1.111 ns
     - 1.000 ns
     - sign-off, slack
   * - Setup slack, SS / TT / FF (function mode)
     - +32.9 / +291.5 / +346.0 ps
     - +24.6 / +212.3 / +275.7 ps
     - sign-off, slack
   * - Hold slack, FF / TT / SS
     - +11.0 / +20.0 / +26.4 ps
     - +9.4 / +21.0 / +33.1 ps
     - sign-off, slack
   * - Worst setup end at SS
     - ACS delta of lane 1, from the branch metric
     - branch-metric prediction of lane 0
     - sign-off, slack
   * - Retry of 37,000 bits
     - 55,705 cycles (61.9 us)
     - 55,705 cycles (55.7 us)
     - bench ``test=workload``
   * - Synthesized cells, placed cells
     - 66,002, 80,032
     - 66,556, 81,316
     - sign-off, size and placement
   * - Die area, cell area
     - 61,725 um2, 11,794 um2
     - 61,725 um2, 11,926 um2
     - sign-off, goals and placement
   * - Frozen check against the 900 MHz layout
     - not applicable
     - pins, pin order and outline: 0 changes
     - sign-off, frozen
   * - Wire length, vias
     - 552,954 um, 750,215
     - 551,030 um, 756,955
     - sign-off, routing
   * - IR drop, VDD / VSS
     - 1.96% / 1.55%
     - 2.17% / 1.72%
     - sign-off, ir
   * - Power of the workload run at TT
     - 53.72 mW
     - 58.84 mW
     - sign-off, power
   * - Coverage, lines / branches
     - 98.3% / 96.8%
     - 98.3% / 96.8%
     - sign-off, coverage
   * - Mutants caught, all / control (release runs)
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
     - sign-off, mutants
   * - Gate-level runs
     - 20 of 20
     - 20 of 20
     - sign-off, gatesim
   * - Clock gating, SLVT share of cells
     - 96.08%, 7.68%
     - 96.08%, 11.75%
     - ``make check-own``
   * - Idle / capture over re-detect power, TT
     - 5.92% / 8.45%
     - 5.60% / 8.26%
     - ``make check-own``
   * - Power at TT: re-detect, idle, capture
     - 53.6, 25.1, 25.8 mW (76.6, 35.8, 36.9 mA)
     - 58.2, 27.2, 28.1 mW (83.2, 38.9, 40.1 mA)
     - ``vardar_ddnp_power.rpt``
   * - Re-detect current with the memories' IR-drop allowance
     - 103.0 mA
     - 112.6 mA
     - ``vardar_ddnp_power.rpt``
   * - Mean ``clk`` arrival, SS / FF
     - 358.5 / 201.1 ps
     - 244.2 / 157.7 ps
     - sign-off, clocks; hand-off read-back
   * - Hand-off read-back, largest difference from sign-off
     - 0.57 ps
     - 0.52 ps
     - ``make handoff``

The release runs caught 26 of 30 mutants in both grades, with survivors 2, 17,
18 and 29, as release 1.0 did, and 19 of 20 control mutants, with survivor
102. The 900 MHz record run set mutant 17 aside by rule, as one that changes
only a memory's idle pins, unused reads, order of words or scan mode, and drew
another in its place, which the bench caught: it reported 27 of 30. The same
RTL and bench thus gave two draws; the sign-off command's rule decides which
mutants it sets aside, and the reason for the difference was not traced.

Excerpts of the release runs' output, a selection of the lines in order::

    signoff run signoff/vardar_ddnp.toml -j 8 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 869 s
    PASS  slack        36 of 36 items passed, 1058 s
    PASS  ir           2 of 2 items passed, 2473 s
    PASS  drc          3 of 3 items passed, 3338 s
    PASS  mutants      2 of 2 items passed, 3391 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vardar_ddnp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/vardar_ddnp_1ghz.toml -j 7 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 529 s
    PASS  lvs          7 of 7 items passed, 894 s
    PASS  slack        36 of 36 items passed, 1214 s
    PASS  ir           2 of 2 items passed, 2658 s
    PASS  drc          3 of 3 items passed, 3534 s
    PASS  mutants      2 of 2 items passed, 3608 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vardar_ddnp_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check's items read ``pins``, ``pin_order`` and ``outline``: 0
changes each against ``build/900mhz/layout/final.def``.

What moved at 900 MHz
---------------------

Nothing. The 900 MHz grade built by this release's
scripts has the synthesized netlist, the routed DEF, netlist and parasitics of
release 1.0 byte for byte (``runs/grade_1ghz_02_first_layout.rst``), and the
record run wrote the 14 figures of ``runs/signoff.csv`` that release 1.0
recorded, unchanged. The own checks and the hand-off gave release 1.0's
figures, and the release run's mutants figure is release 1.0's. The
hand-off read-back lists 26 figures (six for each mode and corner, and the
worst setup and hold of ``runs/signoff.csv``), where the release 1.0 record
speaks of 27; the difference in that count was not traced. Its largest
difference, 0.571 ps at FF output hold, is release 1.0's.

Failing ends at 1.000 ns
------------------------

The plan for the grade timed the release 1.0 layout at 1.000 ns
(``runs/grade_1ghz_01_release_timing.rst``): 665 failing ends after placement
and 666 after routing, worst -78.1 ps. Synthesis against 1.000 ns, with the RTL,
floorplan and flow unchanged, left 2 failing ends after placement (-14.1 ps)
and none after routing (``runs/grade_1ghz_03_failing_ends.rst``); the release
run's worst setup slack is +24.6 ps at SS. No placement, cell-choice or RTL
change was needed.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 layout at 1.000 ns, placed / routed
     - 1.0 GHz grade, placed / routed
   * - add-compare-select loop
     - 80 / 80
     - 0 / 0
   * - branch-metric products
     - 491 / 504
     - 2 / 0
   * - retrainer bypass and final add
     - 57 / 49
     - 0 / 0
   * - gating enables and isolation holds
     - 27 / 29
     - 0 / 0
   * - memory paths
     - 0 / 0
     - 0 / 0
   * - port paths
     - 0 / 0
     - 0 / 0
   * - other
     - 10 / 4
     - 0 / 0

Not run
-------

- The ECO stage ran on both release layouts without edits; no timing,
  metal-only or functional ECO was asked for.
- Power was computed at TT only. No SS or FF power and no glitch power.
- CI ran on commits ``6298812`` and ``9fe0492``, which add the per-grade
  layout pictures' rules to the release commit; the commits after them change
  only documents and run records.
- The bench at one and three lanes (``make bench-lanes``) was not run for this
  release; the RTL and bench are release 1.0's.

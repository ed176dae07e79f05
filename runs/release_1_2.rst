Release 1.2
===========

Release 1.2 adds the ``ABORT`` command as a functional ECO on the routed
layout of release 1.1 of each grade. Both grades were built, signed off and
handed off from a fresh clone of commit ``ba5034e``, with ``build/`` linked
to an empty folder under ``/var/cache``, on a machine of 15 cores and 47 GB,
and the release runs of the sign-off command judged that commit on the same
build. The record runs wrote the figures of ``runs/signoff.csv`` unchanged,
so ``ba5034e`` is the release commit.

Two earlier fresh clones did not end in a release. The first, of commit
``db60e56``, stopped at the 1.0 GHz grade's frozen-table check, because the
ECO's edits generator did not repeat from run to run. Commit ``f7c53d5`` fixed
that and added a check that the edits repeat
(``runs/layout_06_functional_eco.rst``, section The edits did not repeat). The
second, of commit ``980bf26``, passed ``make signoff`` of both grades (SIGNOFF
PASS, 29 checks each, in 6,173 s and 6,541 s on another machine), and commit
``756d12a`` records its 1.0 GHz figures; its hand-off and release runs were
ended by a stop of that machine before they finished, and their results were
not read. The runs below are the third clone's.

Commands
--------

The two ``make signoff`` runs ran side by side from the start, with 8 and 7
cores for the sign-off command; CI ran beside them for its first seven
minutes. With the ECO each grade starts from its own release 1.1 layout, so
neither waited for the other. Once both had ended, the hand-off of each grade
ran beside the two release runs, which had 6 and 5 cores, each with
``--out`` set to ``build/GRADE/signoff/release``.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Verdict
   * - ``.ci/run`` on a clean clone with an empty HOME
     - ``ba5034e``
     - 423 s
     - passed
   * - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``
     - ``ba5034e``
     - 3,104 s
     - SIGNOFF PASS, 29 passed, frozen among them; own checks pass; the
       900 MHz ECO's rows of ``runs/signoff.csv`` came out unchanged
   * - ``make signoff GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7``
     - ``ba5034e``
     - 3,277 s
     - SIGNOFF PASS, 29 passed, frozen among them; own checks pass; the
       1.0 GHz ECO's rows of ``runs/signoff.csv`` came out unchanged
   * - ``make handoff``
     - ``ba5034e``
     - 524 s
     - every view built and checked; 26 read-back figures within 0.6 ps of
       sign-off
   * - ``make handoff GRADE=1ghz``
     - ``ba5034e``
     - 502 s
     - every view built and checked; 26 read-back figures within 1.2 ps of
       sign-off
   * - ``make check_handoff_bad_case check_handoff_constraints_bad_case check-own-bad eco-edits-repeat-bad-case``
     - ``ba5034e``
     - 222 s
     - each of the 13 checks rejected its bad input, the repeat check of the
       edits among them
   * - the same with ``GRADE=1ghz``
     - ``ba5034e``
     - 230 s
     - each of the 13 checks rejected its bad input
   * - ``signoff run signoff/vardar_ddnp_abort.toml -j 6 --release``
     - ``ba5034e``
     - 2,041 s
     - SIGNOFF PASS, 30 passed, lock, frozen and record among them
   * - ``signoff run signoff/vardar_ddnp_1ghz_abort.toml -j 5 --release``
     - ``ba5034e``
     - 2,299 s
     - SIGNOFF PASS, 30 passed, lock, frozen and record among them

``make signoff`` of each grade ran, in this order: the design description and
the twelve testbench runs of the patched sources, the four-state reset check,
synthesis of the frozen sources, the frozen layout from floorplan to GDS and
its comparison with a build of release commit ``4f3a51c`` (synthesized
netlist, ``9_detail_route.def`` and ``final.def`` byte for byte, ``final.def``
sha256 ``b8c9f2bb17084cbd`` at 900 MHz and ``bf4cbacce80078ce`` at 1.0 GHz),
the ECO stage's test cases, equivalence and the floorplan check of the frozen
design, the trial ECO, the repeat check of the edits (9,647 lines at 900 MHz,
9,634 at 1.0 GHz, byte for byte at the hash seeds 1 and 2, and the same
sha256 as the development build's), the ABORT ECO stage, its proof against
the patched synthesis, the check of the committed frozen table, the project's
own checks on the ECO layout and the whole sign-off run.

Figures
-------

The figures of the ECO columns come from the ``make signoff`` runs above; those
of release 1.1 from ``runs/release_1_1.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz, release 1.1
     - 900 MHz, release 1.2
     - 1.0 GHz, release 1.1
     - 1.0 GHz, release 1.2
   * - Setup slack, SS / TT / FF, function mode (ps)
     - +32.9 / +291.5 / +346.0
     - +22.1 / +292.9 / +342.5
     - +24.6 / +212.3 / +275.7
     - +30.3 / +209.5 / +274.2
   * - Hold slack, FF / TT / SS (ps)
     - +11.0 / +20.0 / +26.4
     - +12.6 / +20.9 / +25.7
     - +9.4 / +21.0 / +33.1
     - +12.8 / +21.3 / +32.9
   * - Worst setup end at SS
     - ACS delta of lane 1, from the branch metric
     - ACS delta of lane 0, from a path metric
     - branch-metric prediction of lane 0
     - LLR buffer reservation of lane 0, from its fetch unit's sample index
   * - Retry of 37,000 bits
     - 55,705 cycles
     - 55,705 cycles
     - 55,705 cycles
     - 55,705 cycles
   * - Synthesized cells, placed cells
     - 66,002, 80,032
     - 66,282, 80,883
     - 66,556, 81,316
     - 66,706, 82,460
   * - Frozen against release 1.1: cells added, removed, resized, moved;
       nets rerouted
     - not applicable
     - 1,888, 1,037, 0, 0; 4,634; pins, pin order, outline: 0 changes
     - pins, pin order, outline against the 900 MHz layout: 0 changes
     - 2,153, 1,009, 0, 0; 4,923; pins, pin order, outline: 0 changes
   * - Die area, cell area (um2)
     - 61,725, 11,794
     - 61,725, 11,889
     - 61,725, 11,926
     - 61,725, 12,042
   * - Wire length (um), vias
     - 552,954, 750,215
     - 576,083, 765,927
     - 551,030, 756,955
     - 573,574, 773,299
   * - IR drop, VDD / VSS
     - 1.96% / 1.55%
     - 1.96% / 1.55%
     - 2.17% / 1.72%
     - 2.17% / 1.72%
   * - Power of the workload run at TT
     - 53.72 mW
     - 53.81 mW
     - 58.84 mW
     - 58.93 mW
   * - Coverage, lines / branches
     - 98.3% / 96.8%
     - 98.4% / 97.3%
     - 98.3% / 96.8%
     - 98.4% / 97.3%
   * - Mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - Gate-level runs
     - 20 of 20
     - 24 of 24
     - 20 of 20
     - 24 of 24
   * - Clock gating, SLVT share of cells
     - 96.08%, 7.68%
     - 96.02%, 8.14%
     - 96.08%, 11.75%
     - 96.02%, 12.34%
   * - Idle / capture over re-detect power, TT
     - 5.92% / 8.45%
     - 5.98% / 8.50%
     - 5.60% / 8.26%
     - 5.67% / 8.33%
   * - Scan shift
     - 16 chains
     - 16 chains (933 shift cycles)
     - 16 chains
     - 16 chains
   * - Power at TT: re-detect, idle, capture
     - 53.6, 25.1, 25.8 mW (76.6, 35.8, 36.9 mA)
     - 53.8, 25.1, 25.9 mW (76.8, 35.9, 36.9 mA)
     - 58.2, 27.2, 28.1 mW (83.2, 38.9, 40.1 mA)
     - 58.4, 27.2, 28.1 mW (83.4, 38.9, 40.2 mA)
   * - Re-detect current with the memories' IR-drop allowance
     - 103.0 mA
     - 103.3 mA
     - 112.6 mA
     - 112.9 mA
   * - Mean ``clk`` arrival, SS / FF
     - 358.5 / 201.1 ps
     - 361.4 / 203.0 ps
     - 244.2 / 157.7 ps
     - 245.1 / 158.4 ps
   * - Largest ``clk`` clock-to-output, SS / FF view
     - 1,027 / 515 ps
     - 1,031 / 519 ps
     - 844 / 431 ps
     - 845 / 450 ps
   * - Hand-off read-back, largest difference from sign-off
     - 0.57 ps
     - 0.59 ps (FF output hold)
     - 0.52 ps
     - 1.17 ps (SS output setup)

The mutants and their survivors were the same in both grades and in all four
runs: 18 and 29 of the whole draw and 106 of the control draw, with one
control mutant (97) set aside by the sign-off command's rule and drawn again.
Mutant 17, a survivor in every earlier run of this RTL (27 of 30), was proved
equivalent in these four, which thus count 28 of 30 with 4 proved
equivalent. The RTL, bench and draw were the same; the sign-off command
proved that mutant equivalent on this machine and listed it as a survivor on
the one before, and why was not traced. Their reasons are in
``runs/bench_mutants.rst``. Both record runs wrote their 14 figures
unchanged: the 900 MHz ones as recorded since the ECO was first signed off,
the 1.0 GHz ones as commit ``756d12a`` recorded them from the second clone.
Against the first 1.0 GHz record, made from edits generated in another order,
setup slack rose from +29.1 to +30.3 ps and hold, cell area, power and wire
length moved by less than 0.1%: the layout has 2,153 added cells where that
one had 2,152 (``runs/layout_06_functional_eco.rst``).

The hand-off read-back of the 1.0 GHz grade differs from sign-off by up to
1.17 ps, at the output setup of SS in both modes, where releases 1.0 and 1.1
and the 900 MHz grade stay within 0.6 ps; the limit of the check is 2 ps.
That figure is the slack of the worst output path as the hand-off
constraints and parasitics time it in OpenROAD; which path or parasitic
makes the difference was not traced.

Excerpts of the release runs' output, a selection of the lines in order::

    signoff run signoff/vardar_ddnp_abort.toml -j 6 --release
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 210 s
            note: placement: frozen.except allows 1037 changes
    PASS  equiv        6 of 6 items passed, 251 s
    PASS  lvs          7 of 7 items passed, 383 s
    PASS  slack        36 of 36 items passed, 592 s
    PASS  bench        16 of 16 items passed, 747 s
    PASS  gatesim      24 of 24 items passed, 1464 s
    PASS  ir           2 of 2 items passed, 1557 s
    PASS  drc          3 of 3 items passed, 1944 s
    PASS  mutants      2 of 2 items passed, 2028 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vardar_ddnp_abort: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/vardar_ddnp_1ghz_abort.toml -j 5 --release
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 216 s
            note: placement: frozen.except allows 1009 changes
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  lvs          7 of 7 items passed, 417 s
    PASS  bench        16 of 16 items passed, 494 s
    PASS  slack        36 of 36 items passed, 544 s
    PASS  ir           2 of 2 items passed, 1625 s
    PASS  gatesim      24 of 24 items passed, 1645 s
    PASS  drc          3 of 3 items passed, 2218 s
    PASS  mutants      2 of 2 items passed, 2288 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vardar_ddnp_1ghz_abort: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check's five items, in both runs, read ``placement``, ``pins``,
``pin_order`` and ``outline``, 0 changes each against release 1.1's layout
of the same grade beyond the cells that ``[frozen]`` lists under ``except``,
and ``listed``, 0 names under ``except`` that match no change.

From the README
---------------

Release 1.2. ``doc/layout_eco_abort.png`` and ``doc/layout_eco_abort_1ghz.png``
draw the ``ABORT`` ECO on release 1.1's layouts of the 900 MHz and 1.0 GHz
grades.

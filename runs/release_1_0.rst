Release 1.0
===========

Release 1.0 hands the block to chip integration with every view of the
deliverable. It was built and signed off from a fresh clone of commit
``6475cda``, with ``build/`` linked to an empty folder under ``/var/cache``,
on a machine of 15 cores and 48 GB.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Verdict
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - ``6475cda``
     - 3,976 s
     - SIGNOFF PASS, 27 passed (``signoff_04_release``); own checks pass
   * - ``make handoff``
     - ``6475cda``
     - 932 s
     - every view built and checked; read-back within 0.6 ps of sign-off
   * - ``make check_handoff_bad_case check_handoff_constraints_bad_case check-own-bad``
     - ``6475cda``
     - 402 s
     - every check rejected its bad input
   * - ``signoff run signoff/vardar_ddnp.toml -j 15 --release``
     - ``6270b57``
     - 2,109 s
     - SIGNOFF PASS, 29 passed (lock and record included)
   * - ``.ci/run`` on a clean clone with an empty HOME
     - ``c0d23df``
     - 732 s
     - passed
   * - ``.ci/run`` on a clean clone with an empty HOME
     - ``2a0f7c0``
     - 676 s
     - passed

``make signoff`` ran the bench, the four-state reset check, synthesis, the
layout from floorplan to GDS, the ECO stage test cases, equivalence, the
floorplan check, the project's own checks and the whole sign-off run, in that
order. Its sign-off run wrote ``runs/signoff.csv``, which commit ``c0d23df``
holds. Between ``6475cda`` and ``6270b57`` only documents, run records, the
layout pictures and ``tools/README.rst`` changed, none of them an input of
the build, so the release run judged the same build. Before that run the
clone was moved next to the locked files so that the lock check could compare
them; it was not applicable in the run of ``make signoff``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - Setup slack, SS / FF
     - +32.9 / +346.0 ps
     - sign-off, slack
   * - Hold slack, FF / SS
     - +11.0 / +26.4 ps
     - sign-off, slack
   * - Retry of 37,000 bits
     - 55,705 cycles
     - bench ``test=workload``
   * - Placed cells, synthesized cells
     - 80,032, 66,002
     - sign-off, placement and size
   * - Die area
     - 61,725 um2 (goal at most 61,800)
     - sign-off, goals
   * - IR drop, VDD / VSS
     - 1.96% / 1.55%
     - sign-off, ir
   * - Coverage, lines / branches
     - 98.3% / 96.8%
     - sign-off, coverage
   * - Mutants caught, all / control
     - 26 of 30 / 19 of 20
     - sign-off, mutants
   * - Gate-level runs
     - 20 of 20
     - sign-off, gatesim
   * - Clock gating, SLVT share
     - 96.08%, 7.68% of cells
     - ``make check-own``
   * - Idle / capture over re-detect power
     - 5.92% / 8.45%
     - ``make check-own``, ``vardar_ddnp_power.rpt``
   * - Power at TT: re-detect, idle, capture
     - 53.6, 25.1, 25.8 mW (76.6, 35.8, 36.9 mA)
     - ``vardar_ddnp_power.rpt``
   * - Scan
     - 16 chains pass (7 of 867, 7 of 866, 2 of 289 flops)
     - ``make check-own``, ``vardar_ddnp_scan.rst``
   * - Hand-off read-back
     - 26 figures within 0.6 ps of sign-off (first recorded as 27, a
       miscount: the comparison has always listed 26 rows)
     - ``make handoff``

Every figure of the README was compared with these runs and is taken from
them. The release run's last lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 540 s
    PASS  gatesim      20 of 20 items passed, 1356 s
    PASS  drc          3 of 3 items passed, 1879 s
    PASS  ir           2 of 2 items passed, 1907 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vardar_ddnp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
-------

- The ECO stage ran on the release layout without edits; no timing,
  metal-only or functional ECO was asked for, so none was run.
- Power was computed at TT only. No SS or FF power and no glitch power.
- The bench at one and three lanes (``make bench-lanes``, 311 s) was run in
  the working tree at commit ``e9ad51d``, whose RTL and bench are those of the
  release, not in the release clone. Both counts passed, with 74,173 and 61,868
  retry cycles.
- CI ran on commits ``c0d23df`` and ``2a0f7c0``; the commits between them
  change only documents and run records.

Release 1.3
===========

Release 1.3 is a new layout of each grade from the mainline sources, which
hold release 1.2's ``ABORT`` function, and it draws at least 10% less
standard-cell power in re-detection than release 1.2. Both grades were built
and signed off from a fresh clone of commit ``f7f04e0``, with ``build/``
linked to an empty folder under ``/var/cache``, on a machine of 15 cores and
47 GB. The record runs wrote new figures into ``runs/signoff.csv``, which
commit ``b5a8837`` holds. The clone then moved to that commit, whose
changes beside the record are documents, run records and the hand-off
constraints' leaving out the memories (``5220f22``), and the hand-off and the
release runs of the sign-off command judged it on the same build.
``b5a8837`` is the release commit.

The first start of the two ``make signoff`` runs stopped two minutes in,
while building release 1.2's layouts for the frozen check, because the disk
was full of trial builds (``No space left on device``). The trial builds were
removed and both runs started again from the same clone; the runs below are
those. The first release run of the 1.0 GHz grade was killed by the kernel
for want of memory 427 s in, after its frozen check had passed, while a CI
run's mutant check ran beside the two release runs; it was started again
once that had ended.

Commands
--------

The two ``make signoff`` runs ran side by side, with 8 and 7 cores for the
sign-off command. Once both had ended, the clone was moved under the
project's parent folder, where sign-off's lock check finds its locked files,
and brought to ``b5a8837``. The hand-off of both grades ran side by side, and
then the two release runs, with 7 and 6 cores and ``--out`` set to
``build/GRADE/signoff/release``, beside the bad cases and a CI run.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Verdict
   * - ``.ci/run`` on a clean clone with an empty HOME
     - ``d36bfce``
     - 497 s
     - passed
   * - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``
     - ``f7f04e0``
     - 3,775 s
     - SIGNOFF PASS, 28 passed, frozen among them (lock not applicable in
       that folder); own checks pass
   * - ``make signoff GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7``
     - ``f7f04e0``
     - 4,074 s
     - SIGNOFF PASS, 28 passed, frozen among them (lock not applicable);
       own checks pass
   * - ``make handoff``
     - ``b5a8837``
     - 425 s
     - every view built and checked; 26 read-back figures within 0.7 ps of
       sign-off
   * - ``make handoff GRADE=1ghz``
     - ``b5a8837``
     - 431 s
     - every view built and checked; 26 read-back figures within 0.93 ps of
       sign-off
   * - ``make check_handoff_bad_case check_handoff_constraints_bad_case check-own-bad eco-frozen-bad-case check_floorplan_bad_case``
     - ``b5a8837``
     - 285 s
     - each of the 16 checks rejected its bad input, for its own reason
   * - the same with ``GRADE=1ghz``
     - ``b5a8837``
     - 281 s
     - each of the 16 checks rejected its bad input
   * - ``signoff run signoff/vardar_ddnp.toml -j 7 --release``
     - ``b5a8837``
     - 2,007 s
     - SIGNOFF PASS, 30 passed, lock, frozen and record among them
   * - ``signoff run signoff/vardar_ddnp_1ghz.toml -j 6 --release``
     - ``b5a8837``
     - 2,230 s
     - SIGNOFF PASS, 30 passed, lock, frozen and record among them
   * - ``.ci/run`` on a clean clone with an empty HOME
     - ``b5a8837``
     - 774 s
     - passed, beside the release runs, at a lower priority

``make signoff`` of each grade ran, in this order: the design description,
release 1.2's routed layout of the grade built from ``ba5034e`` in
``build/release_1_2/GRADE`` and checked by its hash (``9a8c92f0...`` at
900 MHz, ``b1bb9a54...`` at 1.0 GHz, as ``runs/power_01_release_1_2_breakdown.rst``
records them), the twelve testbench runs, the four-state reset check,
synthesis, the layout from floorplan to GDS, the ECO stage's test cases,
equivalence, the floorplan check, the trial ECO on the new layout (it
changed and added registers and removed cells, as the test case asks), the
project's own checks and the whole sign-off run. Both layouts came out byte
for byte those of the candidate builds that ``runs/power_02_recovery.rst``
measured (``final.def`` sha256 ``f3e6405e...`` at 900 MHz and ``cfcbdf24...``
at 1.0 GHz).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz, 1.2
     - 900 MHz, 1.3
     - 1.0 GHz, 1.2
     - 1.0 GHz, 1.3
   * - re-detect standard-cell power at TT
     - 30.49 mW
     - 25.93 mW (15.0% lower)
     - 33.03 mW
     - 29.59 mW (10.4% lower)
   * - idle and capture over re-detect
     - 5.98%, 8.50%
     - 6.46%, 9.39%
     - 5.67%, 8.33%
     - 6.20%, 9.09%
   * - setup at SS, FF
     - +22.1, +342.5 ps
     - +30.9, +347.4 ps
     - +30.3, +274.2 ps
     - +34.6, +273.0 ps
   * - hold at FF, SS
     - +12.6, +25.7 ps
     - +9.2, +31.8 ps
     - +12.8, +32.9 ps
     - +13.3, +34.0 ps
   * - placed cells
     - 80,883
     - 79,056
     - 82,460
     - 79,945
   * - utilization at the floorplan
     - 52.03%
     - 52.29%
     - 52.31%
     - 52.41%
   * - SLVT share
     - 8.14%
     - 8.83%
     - 12.34%
     - 12.64%
   * - compute flops behind clock gates
     - 96.02%
     - 96.04%
     - 96.02%
     - 96.04%
   * - static IR drop, VDD / VSS
     - 1.96% / 1.55%
     - 1.96% / 1.55%
     - 2.17% / 1.72%
     - 2.18% / 1.73%
   * - sign-off's power of the whole workload, with the memories
     - 53.81 mW
     - 52.32 mW
     - 58.93 mW
     - 58.10 mW
   * - mean ``clk`` arrival at SS, hand-off constraints
     - 361.4 ps
     - 255.7 ps
     - 245.1 ps
     - 244.4 ps
   * - frozen check against release 1.2 (pins, pin order, outline)
     - not applicable
     - 0 changes each
     - not applicable
     - 0 changes each
   * - mutants caught, whole and control draw
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 98.4%, 97.3%
     - 98.4%, 97.3%
     - 98.4%, 97.3%
     - 98.4%, 97.3%
   * - gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - retry of the workload
     - 55,705 cycles
     - 55,705 cycles
     - 55,705 cycles
     - 55,705 cycles

The frozen check reports, beside the kept pins, pin order and outline, the
changes that it does not judge in a new layout: 14,319 cells added, 16,146
removed, 46,202 resized and 64,724 moved at 900 MHz, and 15,821, 18,336,
47,091 and 64,107 at 1.0 GHz. The abstract ``vardar_ddnp.lef`` of each grade
is byte for byte that of release 1.2, built from ``ba5034e`` with the same
hand-off script.

The re-detect power comes from ``vardar_ddnp_power.rpt`` of the hand-off,
with the same testbench windows (cycles 47,707 to 66,243 of
``test=workload``), netlist and SPEF of the routed layout and timer as
release 1.2's report; ``runs/power_01_release_1_2_breakdown.rst`` gives the
baseline and ``runs/power_02_recovery.rst`` where the power went. Sign-off's
own power check times the whole workload, whose retraining and capture
phases hardly change, with the memories' Liberty power, so its figure falls
by 2.8% and 1.4% only.

Mutant 30 of this draw (``level2_tag[1]`` inverted in the survivor unit's
``track``) is release 1.2's mutant 29, renumbered because the draw follows
the RTL; survivor 18 and control survivor 106 are unchanged, and 97 was set
aside by rule.

Excerpts
--------

Lines of the release runs' output, a selection in order::

    signoff run signoff/vardar_ddnp.toml -j 7 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 290 s
    PASS  slack        36 of 36 items passed, 416 s
    PASS  power        4 of 4 items passed, 994 s
    PASS  ir           2 of 2 items passed, 1304 s
    PASS  gatesim      24 of 24 items passed, 1601 s
    PASS  drc          3 of 3 items passed, 1926 s
    PASS  mutants      2 of 2 items passed, 1993 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vardar_ddnp: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/vardar_ddnp_1ghz.toml -j 6 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 291 s
    PASS  slack        36 of 36 items passed, 375 s
    PASS  ir           2 of 2 items passed, 1351 s
    PASS  mutants      2 of 2 items passed, 2214 s
            note: survivor 18 (all): rtl/ddnp_sample_memory.sv:51: 'wr_addr[13:11] == 3'(s)' stuck at 1 ...
            note: survivor 30 (all): rtl/ddnp_lane_sova.sv:58: g_lane[0].u_lane.u_sova.level2_tag[1] inverted ...
            note: survivor 106 (control): rtl/ddnp_sample_memory.sv:129: 'route_read[c] <= '0' stuck at 0 ...
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vardar_ddnp_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run
-------

The timing views were built at SS and FF only, and power at TT only. The
hand-off's read-back used the whole sign-off runs of ``f7f04e0``, whose
layout, netlist and parasitics ``b5a8837`` leaves as they are.

From the README
---------------

Release 1.3. These targets, power tables and the list of what the release
closed stood in the README while release 1.3 was the current release.

Targets
~~~~~~~

The figures are those of release 1.3, from ``make signoff`` of each grade in
a fresh clone of commit ``f7f04e0``, whose whole sign-off runs gave SIGNOFF
PASS and recorded ``runs/signoff.csv`` (commit ``b5a8837``), and from the
project's own checks in the same runs (``runs/release_1_3.rst``). Release
1.2's figures are in ``runs/release_1_2.rst``. Where the two grades have
different requirements, the table gives both.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - 900 MHz grade
     - 1.0 GHz grade
     - Check
   * - Compute clock, setup at SS with 5% OCV, 30 ps uncertainty
     - 1.111 ns (900 MHz grade), 1.000 ns (1.0 GHz grade)
     - +30.9 ps (SS), +347.4 ps (FF)
     - +34.6 ps (SS), +273.0 ps (FF)
     - sign-off, slack
   * - Fabric clock
     - 1.667 ns (600 MHz), 50 ps uncertainty
     - met
     - met
     - sign-off, slack
   * - Hold at SS and FF
     - 8 ps uncertainty
     - +9.2 ps (FF), +31.8 ps (SS)
     - +13.3 ps (FF), +34.0 ps (SS)
     - sign-off, slack
   * - Port budgets (``eq_``, ``seq_``, ``dec_`` and ``llr_``, ``scan_``)
     - 444, 556, 500, 556 ps (900 MHz); 400, 500, 450, 500 ps (1.0 GHz);
       ``bm_`` 833 ps in both
     - met
     - met
     - sign-off, sdc and slack
   * - Retry of a 37,000-bit sector, two lanes
     - at most 56,500 cycles
     - 55,705 cycles (61.9 us)
     - 55,705 cycles (55.7 us)
     - bench ``test=workload``
   * - Re-detect standard-cell power at TT, against release 1.2's 30.49 and
       33.03 mW
     - at least 10% lower: at most 27.44 mW (900 MHz), 29.73 mW (1.0 GHz)
     - 25.93 mW, 15.0% lower
     - 29.59 mW, 10.4% lower
     - ``make check-own`` (power)
   * - Size
     - about 51,000 placed cells (at most 102,000), seven SRAMs
     - 79,056 placed cells
     - 79,945 placed cells
     - sign-off, placement
   * - Outline and pins
     - width 1.3 times height, 52% starting utilization, die area at most
       61,800 um2; the grades keep release 1.2's outline, pins and pin order
     - 283.28 x 217.89 um, 52.29% at the floorplan, 61,725 um2; pins, pin
       order and outline as in release 1.2 (frozen check passed)
     - the same outline and pins, 52.41% at the floorplan (frozen check
       passed)
     - floorplan check, sign-off goals and frozen
   * - Signal layers
     - M1 to M7, M8 and M9 for power
     - signals on M2 to M7, supply pins on M9
     - the same
     - sign-off, routing
   * - SLVT share
     - at most 28% of cells
     - 8.83%
     - 12.64%
     - ``make check-own``
   * - Static IR drop, per rail
     - within 3%, SRAMs at 3 and 0.5 mW (900 MHz), 3.34 and 0.56 mW
       (1.0 GHz)
     - 1.96% VDD, 1.55% VSS
     - 2.18% VDD, 1.73% VSS
     - sign-off, ir
   * - Idle power over re-detect power, TT, at the grade's clock
     - at most 14%
     - 6.46%
     - 6.20%
     - ``make check-own``
   * - Capture power over re-detect power, TT, at the grade's clock
     - at most 30%
     - 9.39%
     - 9.09%
     - ``make check-own``
   * - Compute flops behind clock gates
     - at least 90%
     - 96.04%
     - 96.04%
     - ``make check-own``
   * - Scan
     - 16 chains, shift at 100 MHz
     - 16 chains, all shift
     - 16 chains, all shift
     - ``make check-own``
   * - DRC and LVS
     - clean
     - no judged DRC marker, LVS clean (SRAMs as black boxes)
     - the same
     - sign-off, drc and lvs

Power against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The project's power report (``make handoff``, ``vardar_ddnp_power.rpt``) at
TT from the testbench's activity on the routed netlist with its SPEF, release
1.2 against release 1.3, in mW:

.. list-table::
   :header-rows: 1

   * - Load or part
     - 900 MHz, 1.2
     - 900 MHz, 1.3
     - 1.0 GHz, 1.2
     - 1.0 GHz, 1.3
   * - re-detect, standard cells
     - 30.49
     - 25.93
     - 33.03
     - 29.59
   * - no sector activity, standard cells
     - 1.82
     - 1.67
     - 1.87
     - 1.84
   * - capture alone, standard cells
     - 2.59
     - 2.43
     - 2.75
     - 2.69
   * - re-detect leakage
     - 0.10
     - 0.12
     - 0.16
     - 0.14
   * - re-detect clock group (both clocks)
     - 6.38
     - 4.50
     - 6.06
     - 5.33
   * - re-detect pass-through stages
     - 3.00
     - 2.92
     - 2.94
     - 3.08
   * - memories, Liberty (every load)
     - 20.28
     - 20.28
     - 22.44
     - 22.44
   * - re-detect total
     - 53.77
     - 49.13
     - 58.41
     - 55.11

The re-detect standard-cell power by unit (``make power-breakdown``):

.. list-table::
   :header-rows: 1

   * - Unit
     - 900 MHz, 1.2
     - 900 MHz, 1.3
     - 1.0 GHz, 1.2
     - 1.0 GHz, 1.3
   * - lanes' branch metrics
     - 18.49
     - 17.71
     - 19.95
     - 20.25
   * - lanes' add-compare-select
     - 2.38
     - 2.31
     - 2.76
     - 2.75
   * - lanes' survivors
     - 7.04
     - 3.70
     - 7.69
     - 4.17
   * - lanes' sample fetch, control and LLR buffers
     - 1.03
     - 0.86
     - 1.05
     - 0.97
   * - retrainer
     - 0.32
     - 0.28
     - 0.33
     - 0.33
   * - parameter store
     - 0.12
     - 0.07
     - 0.09
     - 0.06
   * - capture and sample memory
     - 0.60
     - 0.56
     - 0.64
     - 0.61
   * - packet decoder and retry control
     - 0.24
     - 0.17
     - 0.23
     - 0.21
   * - LLR output, decision memory and the rest
     - 0.28
     - 0.25
     - 0.29
     - 0.26

By kind, at 900 MHz and 1.0 GHz, the flops fell by 2.43 and 2.55 mW (the
survivors' reliability rows, now clocked only while they can change), the
clock tree by 1.89 and 0.85 mW (SLVT cells and the rows' idle leaves), and
the hold buffers on scan inputs by 0.29 and 0.26 mW (chains ordered by clock
leaf); repair buffers rose by 0.03 and 0.40 mW. ``runs/power_02_recovery.rst``
gives each trial, including those that were dropped: a flag per survivor row
(29.08 mW at 1.0 GHz, but over the floorplan check's utilization bound), one
count for all rows (29.67 mW), setup margins lowered by the measured
correlation, and two router options for power, none of which moved the
figures by more than the spread between layouts.

Closed
~~~~~~

Closed in release 1.3: the ``ABORT`` function folded from release 1.2's
patches into the mainline sources, with the locked testbench and model; the
mainline sign-off configurations with frozen tables against release 1.2's
layouts, which ``make frozen-start`` rebuilds from ``ba5034e`` and checks by
hash; the functional-ECO flow with its start commit and patch folder as
settings and its trial patch run on the new layouts; the re-detect power
breakdown of release 1.2 (``runs/power_01_release_1_2_breakdown.rst``); the
survivor rows' clock gating, reviewed three times with proofs of
equivalence (``doc/design_review.rst``, P1 to P5); the clock tree of SLVT
cells at both grades; the scan chains ordered by clock leaf; the timing
correlation of the flow and sign-off (``runs/timing_correlation.rst``); the
cause of mutant 17's moving verdict (``runs/bench_mutants.rst``); and the
trace of the hand-off read-back (``runs/handoff_constraints.rst``).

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

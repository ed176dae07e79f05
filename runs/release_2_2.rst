Release 2.2
===========

Release 2.2 mends three faults at the command and decision ports and the
ECO stages' timing of the sign-off modes. Its outline and pins are release
2.0's, and its base layers hold release 2.1's 13 groups of spare cells and
memory clock buffers. Both grades were built and signed off from a fresh
clone of commit ``4bba26b``, with ``build/`` linked to an empty folder under
``/var/cache``, on a machine of 15 cores and 47 GB. The record runs wrote the
figures into ``runs/signoff.csv``, and the commit that holds them, with this
record, is the release commit ``e31ef8d``.

The mends
---------

Each fault broke the rule that doc/interface.rst now states in its section
on order and collisions: a command taken at edge A acts after every
equalizer and decision word that moved at edge A - 2 or earlier, and before
every one that moves after the edge that loads its response.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - ``DISARM`` answered ``OK`` while a sector whose start mark moved at
       the edge that took it, or at the next edge, was captured
     - the decoder judged ``DISARM`` from ``running`` alone, while the mark
       sat in the capture's input register, and the arm fell an edge after
       the disarm pulse, which the start terms did not look at
     - the capture unit reports a start mark that waits in its register
       (``start_pending``), which makes ``DISARM`` answer ``BUSY``, and the
       disarm pulse blocks a mark that reaches the register with it
   * - a start word that moved at the edge where a restarting
       ``WRITEBACK`` takes effect was taken from the port and discarded, so
       the write-back waited for another start word
     - the restart reset the framing and blocked the write at that edge
     - that word is written as word 0 of the new write-back with a count of
       1, which closes it when the count is 1
   * - status register 2 held the previous pass's figures until the retrain
       pass ended
     - retry control loaded it once, at the end of the pass
     - it is cleared at the accept (the decoder reads it as 0 while the
       retry start pulse is out) and follows the retrainer's counts through
       the pass, on a clock gate of its own
   * - the ECO stages timed the flow's constraints where they reported the
       ``func`` and ``shift`` modes
     - ``sdc_scan_en_free`` stayed set from ``flow.sdc``
     - ``read_mode`` clears it and checks the case value on ``scan_en``
       (``runs/layout_10_eco_mode_case.rst``)

Other commands that are judged from, or change, the capture or write-back
state were checked against the rule on the RTL: ``ARM`` (its arm reaches
the capture unit at A + 2, so a mark that moves at A + 1 is dropped and one
at A + 2 starts the capture), ``WRITEBACK`` opening a closed write-back
(``dec_ready`` rises only after it takes effect), ``RETRY`` and ``STATUS``
(judged from state that holds every word up to edge A - 1 or A), and
``ECC_DIAG`` (a sample or decision word that moves at A or earlier is
encoded with the old mask, one that moves at A + 1 or later with the new).
None needed a change.

Route
-----

The three RTL mends go into a new run of the flow at each grade, from
synthesis to the ECO stage, rather than a metal-only or a functional ECO on
release 2.1's layout. The spare map of the metal-only stage was tried on
the mends at 900 MHz, with release 2.1's layout as the start (``make
eco-metal-synth eco-metal-edits`` with the mends as the patch). It stopped:

.. code-block:: text

   endpoints to rebuild: 99 changed, 1 new
   ECO METAL FAIL: the patch needs 5 spare nor2 within 90 um of u_capture.word_count[10]$_DFF_P_ (156.0, 174.6 um), 1 are free

Synthesis rebuilds the capture unit's address, count and overflow cones
around the new arm term, which takes more NOR2 spares than the groups near
the capture unit hold, and the 17 bits of status register 2 leave their
clock gate for a gate of their own, which the metal-only stage can only
build from hold multiplexers. A functional ECO would place about 100 new
cones into a routed layout whose slack at 1.0 GHz is small. A run of the
flow takes about seven minutes a grade on this machine, repairs and closes
timing as every release did, keeps release 2.0's outline and pins (the
frozen check holds it to them), and leaves all 780 spare cells free for
the next metal-only fix.

Tests
-----

The testbench's ``commands`` run (``+test=commands +seed=5``) ends with the
port-order cases (``test_port_order``), because the sign-off command takes at
most twelve runs. While a case records, the testbench keeps the port words
and the command with their edges, tries the command at every place among
the words in a copy of the model, keeps the places that the rule allows,
and requires the block's response and status registers 0 and 1 to match
one of them.

- ``DISARM`` against the start mark of an eight-word sector at every edge
  from A - 10 to A + 8, with a retry of the held sector wherever the new one
  is dropped.
- ``WRITEBACK`` restarting an open write-back with C = 40, its start word at
  B + k for k = -3 to 4, then a retry and a read-back of the result set; and
  a restart with C = 1 closed by the start word at B + 2.
- Status register 2 read back to back through a retry whose every sample
  word holds one single error, after a retry with a double error: the first
  read 0, never falling, never above the final count, bit 16 clear, at least
  one read between 0 and 256 during the pass, and 256 after it.

A read of register 2 during any retry is now judged against that pass's own
errors instead of being masked. On the RTL before the mends (``628cc55``)
the ``commands`` run fails with eight errors, all from these cases (the
simulator, which goes on past an error; Verilator stops at the first)::

   [17020] DISARM against a start mark 0 edges after it: 80000000 taken at
       edge 17003 answered 80000000 with status 0 010008 and status 1 000008,
       which no allowed order gives
   [17171] DISARM against a start mark 1 edges after it: 80000000 taken at
       edge 17153 answered 80000000 with status 0 010008 and status 1 000008,
       which no allowed order gives
   [22890] WRITEBACK restart with C = 40, start word 2 edges after it:
       90000028 taken at edge 22839 answered 90000000 with status 0 050140
       and status 1 000800, which no allowed order gives
   [41855] WRITEBACK restart with C = 1, start word 2 edges after it:
       90000001 taken at edge 41843 answered 90000000 with status 0 050140
       and status 1 000800, which no allowed order gives
   [44294] status 2 during a retry: status 2 taken 2 edges after the RETRY
       reads 010000: the running pass has 256 single errors and no double
       error
   [46047] status 2 during a retry: first status 2 after the RETRY, taken 2
       edges after it, reads 010000, expected 0 once the retry is accepted
   [46047] status 2 during a retry: no read of status 2 between 0 and 256
       while the pass ran: the count does not rise during it
   [46047] status 2 during a retry: status 2 taken 2 edges after the RETRY
       reads 010000: the double error of the previous retry is still set
   BENCH FAIL (8 compute errors, 0 bus errors)

With the mends all twelve runs pass. The unit testbenches gained a case for
each mend, and each fails on the earlier RTL: the capture unit's start
mark meeting the disarm pulse ("3 capture starts, expected 2"), the
decision memory's start word at the restart edge ("words 0 valid 1,
expected 1 1"), retry control's register 2 at the accept ("status 2 holds
9, double 1, after the accept") and during the pass, and the decoder's
``DISARM`` with a pending start mark.

Commands
--------

The two ``make signoff`` runs ran side by side, with 8 and 7 cores for the
sign-off command. Each built release 2.0's layout of its grade from commit
``8e34f25`` for the frozen check and found the hash of
``runs/release_2_0.rst`` before the check ran. The clone lay outside the
folder that holds the locked limits, so the sign-off command's lock check had
nothing to compare in these runs; ``signoff lock`` in the work tree gave LOCK
PASS, and the release runs below include the lock check.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Verdict
   * - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``
     - ``4bba26b``
     - 3,032 s
     - SIGNOFF PASS, 28 passed (frozen ``pins``, ``pin_order`` and
       ``outline`` against release 2.0, equiv, rtl, mutants, gatesim, slack,
       ir, drc and lvs among them); every own check passed
   * - ``make signoff GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7``
     - ``4bba26b``
     - 3,257 s
     - SIGNOFF PASS, 28 passed; every own check passed

The own checks in these runs include ``eco_test_cases``,
``eco_hold_test_cases`` (with the test cases of
``runs/layout_11_eco_hold_cases.rst``), ``eco_mode_case_test_case``,
``eco_functional_test_case`` (with the trial patch taken onto the new retry
control), the floorplan check, and ``check-own`` with ``check-spares`` and
every bad case. Not applicable: lock (above), antenna, rebuilt, levels,
faults and record (the record check compares only in a release run). The slack check passed all 36 items (the
fabric clock and the port budgets of both modes among them), and the
constrained check all 19. Both
layouts are byte for byte those of the work tree's runs (``final.def``
sha256 ``e1886ef2...`` at 900 MHz and ``7711f165...`` at 1.0 GHz).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz (release 2.1)
     - 1.0 GHz (release 2.1)
   * - ``cell_area_um2``, with the spares
     - 10,484.7 (10,379.4), target at most 10,517, met
     - 10,721.1 (10,534.8), target at most 10,614, **not met**
   * - Spare share of the other standard-cell area
     - 0.92% (0.93%)
     - 0.90% (0.92%)
   * - Setup slack at SS, func
     - +41.1 ps (+37.7)
     - +17.5 ps (+30.0)
   * - Hold slack (worst corner, FF)
     - +14.2 ps (+9.6)
     - +14.0 ps (+5.9)
   * - Static IR drop, VDD and VSS
     - 2.00%, 1.79% (2.00%, 1.79%)
     - 2.21%, 1.98% (2.22%, 1.99%)
   * - Register clock slew at TT (limit 60 ps)
     - 39.5 ps (43.4)
     - 44.7 ps (43.2)
   * - Memory clock-pin slew at TT (``make review-memory-clocks``)
     - 34.5 ps (34.3)
     - 34.3 ps (34.1)
   * - Placed cells
     - 71,045 (69,442)
     - 73,919 (71,185)
   * - Synthesized cells, timed endpoints
     - 60,740, 45,344 (60,352, 45,342)
     - the same
   * - Mutants, all and control
     - 27 of 30 caught (2 proved equivalent), 19 of 20 (1 set aside);
       survivors 17, 18 and 28
     - the same
   * - Re-detect standard-cell power at TT (bound)
     - 25.02 mW (25.13; at most 27.44)
     - 28.33 mW (28.33; at most 29.73)
   * - Idle and capture over re-detect power
     - 6.61%, 9.27% (6.65%, 9.36%)
     - 6.85%, 9.53% (6.58%, 9.19%)
   * - Compute flops behind clock gates, idle spares counted as ungated
     - 94.35% (94.35%)
     - 94.35% (94.35%)
   * - SLVT share of cells
     - 14.82% (11.43%)
     - 19.79% (18.33%)
   * - Sign-off power over the workload, with the memories
     - 51.73 mW (51.83)
     - 57.49 mW (57.24)
   * - Spare reach, largest and 99%
     - 80.5 and 70.3 um (82.2 and 68.3)
     - 78.1 and 66.5 um (80.2)
   * - Retry of the workload
     - 55,705 cycles
     - 55,705 cycles

The 1.0 GHz grade misses its standard-cell area target by 107 um2 (1.0%).
Against release 2.1, ``scripts/area_breakdown.py`` on the two ``final.def``
files gives +128.3 um2 of repair buffers and +51.6 um2 of hold buffers
outside the scan paths, spread over the lanes, the retrainer, the parameter
store, the capture unit and the pass-through (+27.3 um2 of hold there). The
units that the mends changed, the packet decoder with retry control and the
decision memory, came out 2.5 um2 smaller and 0.5 um2 larger. Synthesis gives
388 more cells for 12 um2 more area, and maps the retrainer's working-memory
mask differently, so its worst estimated path (into ``wmask_in`` of the
register file, which no mend touches) reads -222.8 ps against -131.2 ps
before, and the placements differ everywhere. The 900 MHz grade rose by
105.3 um2 the same way (+106.9 um2 of repair buffers) and stays inside its
target. The area was not recovered in this release. The 1.0 GHz setup slack
(+17.5 ps) is set by a lane's branch metric to add-compare-select path,
also outside the mended units.

Mutant 17 survived in both runs, where release 2.1's record runs had set it
aside by rule; this is the sign-off command's CPU-time limit of
``tb/pending``, and the project's proof covers it (``make
mutant-proof-decision-read``, which passes on the mended decision memory).
Survivor 28 is the SOVA flush-tracking mutant that release 2.1's draw
numbered 29, and 18 and 109 are the sample memory's, each covered by the
project's proofs.

Metal-only trial on the new layout
----------------------------------

The metal-only chain ran on release 2.2's 900 MHz layout with the trial
patch (``make eco_metal_test_case eco_metal_reach_test_case
eco_metal_moved_test_case``): 11 spares used (2 AOI21, 1 AOI22, 1 OAI21, 3
INV, 1 NAND2, 1 flop and 1 flop with its reset NOR2), 34 pins rewired, 26
nets routed again with +157.4 um of wire and 0 router violations, and the
parity patch and the moved cell failed the stage as they must. The sign-off
command was not run on this trial, and the 1.0 GHz grade's trial was not run.

Hand-off and release runs
-------------------------

``make handoff`` of both grades ran side by side in the clone at ``4bba26b``,
whose layout inputs are the release commit's (493 s and 477 s), and ended
with every view built and checked: the LEF and Liberty views agree with the
netlist, the SDC views with the grade, and the 26 read-back figures of each
grade agree with sign-off within 2 ps. The LEF was not compared with release
2.1's. The release runs of the sign-off command ran side by side in a clone
at ``e31ef8d`` beside the locked limits, with the build folder of the record
runs.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``signoff run signoff/vardar_ddnp.toml --release -j 8 --out
       build/900mhz/signoff/release``
     - 1,865 s
     - SIGNOFF PASS, 30 passed (lock, frozen and record among them); 27 of
       30 mutants caught (2 proved equivalent), 19 of 20 control mutants
   * - ``signoff run signoff/vardar_ddnp_1ghz.toml --release -j 7 --out
       build/1ghz/signoff/release``
     - 2,094 s
     - SIGNOFF PASS, 30 passed; the same mutant figures

Not applicable in both: antenna, rebuilt, levels and faults.

After the release, ``ECO_START_COMMIT`` and ``METAL_ECO_START_COMMIT`` name
``e31ef8d``, so the next functional or metal-only ECO starts from release
2.2's layout. ``make eco-start-check`` with that commit was not run.

``.ci/run`` (``make ci``) on a clean clone of ``e1b2f3c`` with an empty HOME
passed in 858 s, with nothing else running on the machine.

Mutants and coverage of the testbench
=====================================

The first mutant run of the sign-off command (``--only mutants``) caught 25 of
30 mutants drawn over all modules, one short of the bar of 26, and passed the
control draw. The testbench was then extended without touching the RTL, and
the whole sign-off runs ``signoff_01`` and ``signoff_02`` caught 27 of 30 and
19 of 20. The mutants are drawn from the RTL, so the RTL change of commit
``d93bd2e`` gave a new draw, of which the release run ``signoff_04_release``
caught 26 of 30 and 19 of 20 (bar 26 and 14). Its survivors are 2, 17, 18, 29
and 102.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Now
   * - 14
     - ``ddnp_secded_decode``: a bit of a column constant inverted
     - caught by ``ecc``: check-bit masks equal to a data column make the
       decoder correct that data bit, for samples and for decisions
   * - 32
     - ``ddnp_lane_branch_metric``: the clamp value 1023 of the square
     - caught by ``ecc``: large noise with a small weight and wide shifts
   * - 105
     - ``ddnp_parameter_store``: the divisor load condition inverted
     - caught by ``convergence``: variances that alternate below and above 32
   * - 17
     - ``ddnp_decision_memory``: read grant ignores a pending write
     - survives: a write needs an open write-back, which a retry refuses.
       The sign-off runs of the release 1.2 build (``runs/release_1_2.rst``)
       proved it equivalent, so they count 28 of 30; the earlier runs of the
       same RTL listed it as a survivor
   * - 18
     - ``ddnp_sample_memory``: one bank's write select stuck at the write
       enable
     - survives: every word read later is rewritten by its own word in the same
       capture, and capture and retry refuse each other
   * - 29
     - ``ddnp_lane_sova``: lane 0's flush tracking
     - survives: lane 0 flushes only for N of 62 or less, and N is at least 256
   * - 2
     - ``ddnp_lane_llr_buffer``: bit 1 of the reset value of lane 1's
       ``read_pointer`` inverted (drawn since the RTL change of ``d93bd2e``)
     - survives: every segment start loads the pointer with 0, and the buffer
       stays empty from reset until then, so the reset value never reaches a
       port
   * - 102
     - ``ddnp_sample_memory``: a read-route register not cleared by reset
     - survives: it leaves one stale read-valid to the retrainer after a reset,
       which only the next retry's start clears; no retry can start before
       then, because the reset invalidates the sector
   * - 106
     - ``ddnp_sample_memory``: ``route_read``, the second stage of the
       read-route pipeline, not cleared by reset (control draw of the ABORT
       ECO's sign-off runs)
     - survives: a read in flight at the reset's first edge comes out as one
       stale read-valid two cycles after the reset, to the retrainer's fetch
       unit or to a lane's fetch unit. Every register that it reaches there
       (word buffers, write pointers, fill and in-flight counts, the
       corrections count and the double-error flag) is set again by the next
       retry's ``start``, and retry control copies the corrections count and
       the flag into the status registers only when the retrain phase ends.
       No retry can start before a new capture, because the reset
       invalidates the sector; an ``ABORT`` does not reset the sample
       memory, so the mutation does not reach it. This reason was found by
       reading the RTL of the sample memory, both fetch units and retry
       control; the mutant was not simulated beyond the sign-off command's
       own runs

Coverage over the ten runs is 98.3% of lines and 96.8% of branches, with no
exclusion. The convergence limits are six standard deviations from the mean
over 2,000 sectors of the reference model, so they hold for any seed, and 20
seeds passed.

Not covered by any run when these mutants were judged: scan shift mode
(covered by ``make check-own`` on the netlist instead), lane counts other than
two, a command accepted at the first two edges of a reset, and a reset while a
response waits in the response register. The last three are covered since by
``make bench-lanes`` (``runs/bench_lanes.rst``) and by the reset runs
(``runs/bench_reset_edges.rst``).

Mutant 17 between runs
----------------------

Mutant 17 sets ``~write_q`` to 1 in ``assign rd_gnt = rd_req & ~write_q`` of
``ddnp_decision_memory``, so a read is granted in the cycle in which a
registered write holds the SRAM. Every bench run passes with it in, so only a
proof of equivalence can take it out of the survivors. The mutant check was
run alone on the committed sources of ``52d7074`` (its ``report.json`` gives
the same hashes), on the 15-core build machine with no other run beside it:

.. code-block:: text

   signoff run signoff/vardar_ddnp.toml --only mutants -j 4 --out build/900mhz/signoff/mutants_m17 -v
   PASS  mutants      2 of 2 items passed, 342 s
     pass all: 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
     pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

The command proves a mutant in up to three ABC runs, each under a CPU-time
limit of its own choosing (``prlimit --cpu=20`` for the first and
``--cpu=21`` for the others, in ``mutants/proofs/*.log.cmd``). For mutant 17
the first is a combinational check, which left it open. The next two run
property-directed reachability on a relaxed model and then on a strict one,
and both proved it. Mutant 97, which the command set aside by rule, passes
the relaxed proof and fails the strict one, so the strict proof is the one
that counts as equivalence.

.. code-block:: text

   proof17.log:          SATISFIABLE    Time =     0.02 sec
   spread17.log:         Property proved.  Time =    11.16 sec
   spread17_strict.log:  Property proved.  Time =     7.70 sec

The verdict thus rests on a limit that the command sets, and not on the
design. The relaxed proof took about 13 s from its command file to its last
log line, against a limit of 21 s of CPU time. A core about 1.6 times slower,
or one that is shared with the other checks of a whole run, ends it
undecided, and an undecided mutant counts as a survivor. The sign-off of the
ABORT ECO, which listed mutant 17 as a survivor, was two whole runs side by
side with 8 and 7 cores on the machine before. The four runs of release 1.2,
which proved it, were loaded the same way (8 and 7 cores, then 6 and 5) on a
machine of 15 cores, so the machine differed and the load did not. The
900 MHz record run of release 1.1 set the mutant aside by rule, which fits a
relaxed proof that finished and a strict one that was cut off. The proof logs
of those earlier runs were not read for this record.

.. list-table::
   :header-rows: 1

   * - Runs
     - Cores
     - Mutant 17
     - Whole draw
     - Control draw
   * - Sign-off of the ABORT ECO (``runs/signoff_05_abort_eco.rst``)
     - 8 and 7, whole runs side by side
     - survivor
     - 27 of 30
     - 19 of 20
   * - Release 1.2 (``runs/release_1_2.rst``)
     - 8 and 7, then 6 and 5, whole runs side by side
     - proved equivalent
     - 28 of 30
     - 19 of 20
   * - Mutant check alone on ``52d7074``
     - 4
     - proved equivalent (11.16 s and 7.70 s)
     - 28 of 30
     - 19 of 20

The same limit decides two of the three survivors of this run. Mutant 18
(``rtl/ddnp_sample_memory.sv:51``, the bank select ``wr_addr[13:11] ==
3'(s)`` stuck at 1 in ``write_hit``) has a counterexample, so it survives on
its merits. Mutant 29 (``rtl/ddnp_lane_sova.sv:58``, ``level2_tag[1]``
inverted in ``track``) and mutant 106 (``rtl/ddnp_sample_memory.sv:129``,
``route_read`` not cleared by reset) were cut off by the limit with no
verdict, and their logs end on a progress line:

.. code-block:: text

   spread18.log:  Output 0 of miter "spread" was asserted in frame 8.  Time =     2.00 sec
   spread29.log:   17 : 0 1 2 1 17 17 1 1 1 1 1 1 1 1 2 2 11 3873                          12   171     17.92 sec
   spread106.log:   2 : 0 300 242                                                           4   483     16.59 sec

A time-out is not a proof, so the reasons for 29 and 106 in the table above
still rest on reading the RTL. A faster machine can still prove either of
them equivalent and move the figures again. When you compare mutant figures
between runs, read the survivors' proof logs first: one that ends without
``Property proved`` or ``asserted`` was cut off, not disproved.

Both bars pass whichever way these mutants fall (27 or 28 of 30 against 26,
19 of 20 against 14), so the moved verdict changes ``mutants_percent`` but
not the outcome of the check. The fault belongs to the sign-off command and
is not on the open-items list. The command reads one list only, and with a
``signoff/pending`` beside ``tb/pending`` every run stops at once with
``SIGNOFF ERROR: there are two lists of open items``. Its rules also allow no
row under a check that passes.

Only the mutant check of the 900 MHz configuration was run, once, in 342 s
(5 min 44 s of wall time). The draw does not depend on the grade, so the
1.0 GHz configuration was not run. No repeat on this or a slower machine was
made, and the proofs were not run alone under other limits, because their
model files are not kept in the run's folder.

In the release runs of release 1.3 (``runs/release_1_3.rst``, 900 MHz) the
draw caught 28 of 30 with 4 proved equivalent, and 19 of 20 control
mutants. The proofs of the survivors ended as follows, so that only
mutant 30 (the former 29, renumbered because the survivor unit's RTL
changed) rests on the time limit there:

.. code-block:: text

   spread18.log:   Output 0 of miter "spread" was asserted in frame 8.  Time =     2.30 sec
   spread30.log:   17 : ... 3106    18   123     15.59 sec   (no verdict)
   spread106.log:  Output 0 of miter "spread" was asserted in frame 66.  Time =     9.48 sec

Survivors 18 and 106 by proof
-----------------------------

Mutants 18 and 106 change only the sample memory, and no testbench run
catches either of them. The sign-off command's own proofs find a
counterexample at the unit's ports, which the block never drives that way,
or run out of time. Each mutant now has a proof of its own in
``tests/mutants/``, which compares the RTL with a mutated copy of
``ddnp_sample_memory`` by k-induction (SymbiYosys with the yices solver).
The block is too large to prove whole, so each proof takes the sample memory
with the units that drive or read the changed logic, and assumes a few rules
of the units around them. Every SRAM is represented by a model that keeps one
word at an address that the solver chooses freely and returns a free word,
the same in both copies, at every other address, so every address is covered.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Units in the proof
     - Rules assumed
     - Proved in every cycle after the first reset
   * - 18, SRAM 4's bank select in ``write_hit`` stuck at 1
       (``sample_write``)
     - the capture and both copies of the sample memory, with every input
       free and all three read clients free
     - a client requests only words below the capture's word count
     - grants and read-valids are equal, and read data and error flags are
       equal whenever they are valid
   * - 106, ``route_read`` of client 0 not cleared by reset
       (``route_reset``)
     - both copies of the sample memory, each with the retrainer's fetch unit
       on client 0, and the lane clients free
     - the retrainer takes a sample only when one is ready, and starts its
       fetch unit only with no read of its own outstanding and not in the
       first two cycles after a reset
     - the lanes' grants, valids and data and the fetch unit's requests,
       addresses, ``ready``, ``last`` and ``remaining`` are equal. ``sample``
       and ``decision`` are equal whenever ``ready`` is high, and the error
       count and double-error flag are equal from the fetch unit's first start
       after a reset on

The rules come from the interface and the units around the sample memory.
For mutant 18, ``RETRY`` accepts N only up to four times the captured words
and is refused while a capture is armed or running, as ``ARM`` is while a
retry runs. The retrainer's fetch unit then reads words 0 to ceil(N / 4) - 1,
and each lane reads from ``first_sample`` / 4 to ``last_sample`` / 4, with
``last_sample`` at most N - 1. Reads beside a write need no rule of their
own. A read of SRAM 4 below the word count means that the capture is past
word 8,192, so the word being written lies in SRAM 4 too and holds off that
read in both copies. For mutant 106, a compute reset clears the sector-valid
flag, and ``RETRY`` answers ``LENGTH`` until a capture of at least 64 words
has ended, so the fetch unit starts some 66 cycles after a reset at the
earliest. The retrainer starts only from idle, nine drain cycles after its
last take, and its ``take`` is ``fetch_ready`` gated by the walk state.

``make mutant-proof-rules`` binds a monitor of these rules into the block and
makes the twelve runs of the testbench. No run breaks a rule, and the nearest
fetch start after a reset comes 121 cycles after it (``reset_edges``).

Each proof has a failing case in ``tests/cases/``. Without the reader rule,
lane 1 reads word 8,192 while word 0 is written, and the mutated copy holds
off the grant (step 3). With a start allowed one cycle after a reset, the
read that the reset left in ``route_read`` reaches the new fetch as its first
word, and ``ready`` and the request differ (step 4). That is the whole effect
of mutant 106: a read in flight when the reset asserts, or the power-up
contents of ``route_read`` at the first reset, returns as one stale
read-valid two cycles after the reset ends. CI runs ``mutant-proofs`` and
``mutant-proofs-bad-case``.

.. code-block:: text

   make -j2 mutant-proofs                2 min 54 s
     pass  route_reset: proved equal in 46 s
     pass  sample_write: proved equal in 174 s
   make mutant-proofs-bad-case           7 s
     pass  sample_write_read_unwritten: counterexample as expected, in 2 s
     pass  route_reset_early_start: counterexample as expected, in 4 s
   make mutant-proof-rules               55 s, 12 runs, 0 rules broken
   make mutant-proof-rules-bad-case      34 s
     proof rule: client 0 reads word 9250 of a 9250-word capture

.. list-table::
   :header-rows: 1

   * - Mutant
     - Release 1.3
     - Now
   * - 18
     - survivor, reason read from the RTL
     - survivor to the command, proved unreachable from the capture and the
       readers under the reader rule
   * - 106
     - survivor, reason read from the RTL
     - survivor to the command, proved unreachable at the fetch unit's ports
       under the start rules

Not proved, and read from the RTL instead, are two points. The retrainer's
error stage loads ``sample`` and ``decision`` while ``ready`` is low only
into data registers whose valid bit is low (``a_valid <= take`` in
``ddnp_retrainer_error``). Retry control copies the error count and flag into
status register 2 only when a retrain pass ends, after a start. The rules
themselves rest on the interface, the RTL named above and the testbench runs.
Scan shift (``scan_en`` held at 0), lane counts other than two, and the
sample memory's own assertion, which the proofs do not read, are not covered.
The command still counts both mutants as survivors, so its figures do not
change.

Mutant check during release 2.0
-------------------------------

The mutant check was run once, with 4 jobs, on a copy of the work tree whose
RTL is that of commit 39f2c8b (the first branch-metric change). The
machine's load average was about 12 on 15 cores.

.. code-block:: text

   signoff run signoff/vardar_ddnp.toml --only mutants -j 4 --out DIR -v
   PASS  mutants      2 of 2 items passed, 381 s
     pass all: 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
     pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

The changed branch-metric unit did not move the draw. The survivors are the
three of release 1.3's release run: 18, 30 (``ddnp_lane_sova.sv:58``,
``level2_tag[1]`` inverted in ``track`` of lane 0) and control mutant 106.
Mutant 97 was set aside, and 1, 13, 17 and 26 were proved equivalent.
Signoff 1.6d runs every ABC proof under ``prlimit --cpu=20``, in all 68
command files, where the earlier record gave 21 for the second and third run.
The limit still decides verdicts. Mutant 17's strict proof finished 2.5 s
inside it (7.70 s in the earlier record), and 30 was cut off. The log of 106
is empty, and the next proof started 20 s after it, which fits a run cut off
by the limit before its first line.

.. code-block:: text

   spread17_strict.log:  Property proved.  Time =    17.46 sec
   spread18.log:         Output 0 of miter "spread" was asserted in frame 8.  Time =     2.46 sec
   spread30.log:          17 : ... 1700   137     15.86 sec   (no verdict)
   spread106.log:        (empty)

The later RTL changes of release 2.0 (the branch error as a magnitude, the
packet decoder, retry control and the survivor unit) draw anew; the release
runs in ``runs/release_2_0.rst`` give that draw.

Survivor 30 by proof
--------------------

Mutant 30 (29 in the earlier draw) inverts ``level2_tag[LAST]`` in
``if (level2_valid && level2_tag[LAST])`` of ``rtl/ddnp_lane_sova.sv:58``,
the condition that loads ``track`` with the best state. The command mutates
one instance, ``g_lane[0].u_lane.u_sova``, so only lane 0 carries it. In
the mutated unit, ``track`` takes the best state at every sample except the
last, so a flush would walk the survivors from the best state of the sample
before the last one.

``track`` is read only while a flush runs. With ``flush_step`` low, every
state follows its own ``decision``, and ``out_value`` takes the oldest bit of
the best state, so ``track`` reaches no output. A lane raises ``flush_step``
only after its ``out_last`` while its job's ``flush`` bit is set, and that bit
is loaded with every ``start``. Retry control sets lane 0's bit only when
``ceil(N / 2) + 30 >= N - 1``, which holds for N of 63 or less with two
lanes and 47 or less with three. ``RETRY`` answers ``LENGTH`` for N below
256, so lane 0 never flushes and the mutant never reaches the block's ports.
From a reset to the first ``start`` the lane's pipeline is empty, so the
unreset ``job_flush`` cannot start a flush either. Lane 1 flushes at the end
of every retry, and there the same change would alter the last few hard
decisions of the sector.

The proof is in ``tests/mutants/sova_track_prove.sh``. Its harness
(``sova_track_proof.sv``) holds lane 0 with its own survivor unit and a
mutated copy of that unit (``sova_track_mutant.sed``), which takes the same
inputs from the lane. ``sova_track_ties.ys`` cuts the add-compare-select
outputs (path metrics, decisions and deltas) to free values that both
survivor units share, which removes the branch-metric multipliers. Cutting
only adds behaviour, so the proof still covers every value that the real
units can produce. The harness assumes the following:

- a reset in the first cycle, with both survivor units holding the same
  power-up contents,
- ``scan_en`` held low,
- lane 0 is started only with ``flush`` low, outside reset.

Every other lane input is free, including the sample memory's grants, valids
and data, the parameters, the job fields and ``llr_ready``. SymbiYosys with
yices proves by k-induction at depth 3 that ``out_valid``, ``out_emit``,
``out_last`` and ``out_value`` of both units are equal in every cycle after
the first. The lemmas are that the lane never flushes, that the units differ
only in ``track``, and that the pipeline is empty until the first ``start``
after a reset. The survivor unit's outputs are registered, and the rest of
the lane sees the unit only through them, so equal outputs give equal lane
ports.

The start rule is checked by ``tests/mutants/sova_track_rules.sh`` in three
ways. A simulation of retry control runs one retry of every N from 1 to
65,535 at two and three lanes, and reads lane 0's flush bit at each lane
start. The testbench's twelve runs are made with a monitor bound into the
block, which breaks the rule when lane 0 starts with its flush bit set or
takes a flush step. A lane simulation runs the same jobs on the lane and on
a copy with the mutated unit, and compares their LLRs. The lane jobs use
fixed parameters and samples of their own, not the reference model, because
they only compare the two lanes.

.. code-block:: text

   make mutant-proof-sova-track            3 min 28 s
     pass  sova_track: proved equal at the survivor unit's outputs in 208 s
   make mutant-proof-sova-track-bad-case   37 s
     sova_track_flush_allowed: failed: assert (!u_lane.job_flush);   (step 2)
     pass  sova_track_flush_allowed: counterexample as expected, in 18 s
     sova_track_emit_inverted: failed: assert (u_lane.u_sova.out_emit == mutant_emit);   (step 14)
     pass  sova_track_emit_inverted: counterexample as expected, in 19 s
   make sova-track-rules                   1 min 37 s
     2 lanes: 65535 retries, lane 0 flushes for N up to 63, 0 flushing lengths from 256 to 40960
     3 lanes: 65535 retries, lane 0 flushes for N up to 47, 0 flushing lengths from 256 to 40960
     pass  test=abort,seed=11   20 lane starts, lane 0: 0 with the flush bit and 0 flush steps,
                                lane 1: 20 with the flush bit and 527 flush steps, 0 broken
     SOVA TRACK RULES PASS
   make sova-track-rules-bad-case          1 min 6 s
     2 lanes: 65535 retries, lane 0 flushes for N up to 65535, 40705 flushing lengths from 256 to 40960
     proof rule: lane 0 started with its flush bit set
     proof rule: lane 0 flushes

The lane jobs show the mutant only where the lane flushes:

.. list-table::
   :header-rows: 1

   * - Job
     - Flush
     - LLRs that differ
   * - lane 0 of N 256, 1,001, 4,096 and 40,960
     - no
     - 0 of every job
   * - lane 1 of N 256
     - yes
     - 0 of 128
   * - lane 1 of N 1,001
     - yes
     - 5 of 500, from bit 993 on, each with its sign reversed
   * - lane 1 of N 4,096
     - yes
     - 2 of 2,048 (bits 4,092 and 4,094)
   * - lane 1 of N 40,960
     - yes
     - 2 of 20,480 (bits 40,956 and 40,957)
   * - lane 0 of N 63, which ``RETRY`` refuses
     - yes
     - 0 of 32

So a stimulus that shows the mutant would be a retry in which lane 0
flushes, and the block accepts none. With one lane, lane 0 flushes at the
end of every retry, and the mutant would reverse some of the last hard
decisions of a sector.

Each check has a failing case. Without the start rule
(``tests/cases/sova_track_flush_allowed.sed``), the check from reset starts
lane 0 with ``flush`` set and the lemma on ``job_flush`` fails at step 2. A
mutant that reaches the outputs without a flush, the EMIT tag inverted in
``out_emit`` (``tests/cases/sova_track_emit_inverted.sed``), fails at step 14,
when its first sample leaves the unit. Retry control that sets every lane's
flush bit (``tests/cases/sova_track_lane0_flush.sed``) breaks the rule in
the sweep, at N of 256 and on, and in the workload run. A missing tool, a
proof that reaches the time limit (``TIME_LIMIT``, 1,800 s by default) or a
status that cannot be read fails the runner.

The targets stand in ``tests/mutants_sova.mk``, which the Makefile does not
include yet. The proof targets above were run with ``make -f
tests/mutants_sova.mk`` and the rule checks as their script, each with its
build folder outside the work tree, on two cores.

Not shown are the following:

- A bounded check that reaches a different ``out_value`` at the unit's
  outputs once the start rule and its lemmas are dropped. With zero
  power-up rows the difference needs about 46 steps from reset (one sample,
  the pipeline and 29 flush steps), and abc's check found none in 24 steps
  and then stopped at step 31 for 4 minutes. With equal but free power-up
  rows, smtbmc reached step 10 in 30 minutes. The lane jobs above show the
  difference instead, at the lane's ports with the real branch metrics.
- Scan shift (``scan_en`` high), and one lane, where the mutant is
  observable.
- The sign-off command was not run again, so it still counts mutant 30 as a
  survivor, and its figures do not change.

Survivor 17 by proof
--------------------

Mutant 17 replaces ``~write_q`` by ``1'b1`` in ``assign rd_gnt = rd_req &
~write_q`` of ``rtl/ddnp_decision_memory.sv:124``. The SRAM still writes in
that cycle, because its enable, write enable and address do not depend on
``rd_gnt``. The mutated memory then grants the read, drops its address and,
with the latency of any other grant, returns whatever the macro's output holds
as a valid word.
Every other signal of the two memories is the same, so the mutant reaches a
port only in a cycle in which ``rd_req`` and ``write_q`` are both high.

``write_q`` is high only in the cycle after a word is written, and a word is
written only while the write-back is open. The mutant is therefore
unobservable as long as the retrainer never requests a decision word in the
cycle after one with ``wb_open`` high (outside reset). That is the reader rule.
It follows from the interface's rule that write-back and retry never share
the decision memory, and from the timing of the units behind it:

- ``RETRY`` executes only with the write-back closed. A ``WRITEBACK`` leaves
  its response in the response register, so the next command executes no
  sooner than two cycles later, when ``wb_open`` is already high.
- The retrainer's fetch unit requests decision words only after its start,
  so its first request comes three cycles after ``RETRY`` executes at the
  earliest. By then the registered write of the write-back's last word has
  gone.
- While a retry runs, ``WRITEBACK`` answers ``BUSY``. Retry control leaves the
  retrain phase only with the retrainer idle. By then the fetch unit has
  requested every word, or, after an ``ABORT``, has filled its two-word buffer
  within two grants of its last take and stopped requesting.
- A compute reset clears the fetch unit's counts and ``wb_open`` together.

The proof is in ``tests/mutants/decision_read_prove.sh``. Its harness
(``decision_read_proof.sv``) holds the decision memory and a copy mutated by
``decision_read_mutant.sed``, which take the same inputs.
``decision_read_ties.ys`` shares the SRAM model of the sample-memory proofs
between them and brings out their registers. Every input is free, including
the write-back words and marks, ``wb_request``, ``wb_count``, the check-bit
mask, ``capture_start``, ``rd_req``, ``rd_addr`` and resets in mid-traffic. The
harness assumes the following:

- a reset in the first cycle, with both copies holding the same power-up
  contents,
- ``scan_en`` held low,
- the reader rule.

SymbiYosys with yices proves by k-induction at depth 2 that every port of the
two copies is equal in every cycle after the first. The lemmas are that
``write_q`` is high only after a cycle with the write-back open, and that the
two copies hold the same state.

``tests/mutants/decision_read_rules.sh`` checks the reader rule on the
testbench's twelve runs, with a monitor bound into the block. No run breaks
it, and no run requests a decision word beside a registered write. The
nearest request after a write-back closes comes 12 cycles later (``ecc``),
and 21 cycles later in every other run that reads decisions.

.. code-block:: text

   make -f tests/mutants_decision.mk mutant-proof-decision-read            43 s
     pass  decision_read: proved equal at the decision memory's ports in 43 s
   make -f tests/mutants_decision.mk mutant-proof-decision-read-bad-case   2 min 21 s
     decision_read_rule_dropped: failed: assert (real_rd_gnt == mutant_rd_gnt);   (step 3)
     pass  decision_read_rule_dropped: counterexample as expected, in 78 s
     decision_read_rule_same_cycle: failed: assert (real_rd_gnt == mutant_rd_gnt);   (step 3)
     pass  decision_read_rule_same_cycle: counterexample as expected, in 63 s
   make -f tests/mutants_decision.mk decision-read-rules                   58 s
     pass  test=ecc,seed=8   8 write-backs, 139 registered writes, 139 read requests, 139 grants,
                             0 requests beside a registered write,
                             nearest request 12 cycles after a write-back closed, 0 broken
     DECISION READ RULES PASS
   make -f tests/mutants_decision.mk decision-read-rules-bad-case          54 s
     pass  test=workload,seed=1   2 write-backs, 1157 registered writes, 2 read requests, 2 grants, ...
     proof rule: decision word requested in the cycle after an open write-back
     the case broke the rule, as it must

Each check has a failing case. Without the reader rule
(``tests/cases/decision_read_rule_dropped.sed``), the retrainer requests while
the first word's registered write holds the SRAM. With a rule that holds the
reader off only while the write-back is open
(``tests/cases/decision_read_rule_same_cycle.sed``), a write-back of one word
closes and the request comes in the next cycle, beside that word's write:

.. code-block:: text

   step   rst  wb_request  dec_valid  dec_start  wb_open  open_before  write_q  rd_req  rd_gnt  mutant_gnt
      1     0           1          0          0        0            0        0       1       1           1
      2     0           0          1          1        1            0        0       0       0           0
      3     0           0          0          0        0            1        1       1       0           1   <- ports differ

A packet decoder that opens the write-back on ``RETRY`` too
(``tests/cases/decision_read_retry_opens_writeback.sed``) breaks the rule in
the workload run. A missing tool or file, a proof that reaches the time limit
(``TIME_LIMIT``, 600 s by default), a case that changes nothing or a status
that cannot be read fails the runner. A bounded check of the harness with the
rule in place, run once and not kept as a case, reached a cycle (step 5, in
501 s) in which a read's data leaves the memory while a registered write holds
the SRAM. The rule therefore still lets reads and writes overlap in the
memory's pipeline, and the proof is not vacuous.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Earlier runs
     - Now
   * - 17
     - proved equivalent or a survivor, depending on the command's CPU-time
       limit
     - proved unobservable at the decision memory's ports under the reader
       rule, which every testbench run checks

The targets stand in ``tests/mutants_decision.mk``. They were run with
``make -f tests/mutants_decision.mk``, with their build folders outside the
work tree, on two cores. The proof reads only the RTL and serves both grades.

Not shown are the following:

- The reader rule is checked on the testbench runs and read from the RTL of
  the packet decoder, retry control, the retrainer and its fetch unit. It is
  not proved from those units.
- Scan shift (``scan_en`` high) is not covered.
- The SRAM model keeps one word at a free address and returns free words,
  the same in both copies, at every other address.
- The sign-off command was not run again, so its verdict on mutant 17 still
  rests on its time limit, and its figures do not change.

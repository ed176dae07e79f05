Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each case below was worked through the plan, and
the plan or the specification was fixed. The last column names the testbench
run (``+test=NAME`` of ``tb/vardar_ddnp_tb.sv``) or the flow run that covers
the case. Cases D1 to D3 came from a second reading of the plan, and S1 to S3
were found while writing the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A retry is accepted while capture is armed. A sector start 3,000 cycles
       later overwrites SRAM 0 under the retrainer, and the response still
       reports success.
     - high
     - A retry is refused while capture is armed or running, and an arm during
       a retry. A capture start invalidates the sector and the decisions.
     - ``commands``
   * - R2
     - The decision port has no framing. A second write-back wraps, a reset
       leaves the rest misaligned, and a write-back during a retry overtakes
       the retrainer's reads.
     - high
     - ``WRITEBACK`` opens each write-back with its count and restarts the
       pointer. ``dec_ready`` is high only while words are outstanding. A
       reset closes the write-back, and a retry needs ceil(N / 32) words.
     - ``commands``, ``reset_compute``
   * - R3
     - With synchronous reset and gated clocks, a gate closed at reset keeps a
       stale ``llr_valid`` high after reset.
     - high
     - Every clock gate is open while its domain's reset is asserted. Resets
       are at least four cycles wide.
     - ``reset_compute``, gate-level runs from all ones
   * - R4
     - ``seq_cmd_ready`` is high for a cycle after ``rst_n`` falls, so a
       command is accepted and lost.
     - medium
     - Ready and valid outputs are ANDed with the inverted synchronized reset.
       :doc:`interface` gives the edge counts.
     - ``reset_compute``
   * - R5
     - N = 0 or 1 leaves empty segments. N beyond the captured sector trains on
       stale words. A sector with no end mark wraps into SRAM 0.
     - medium
     - Capture stops at 10,240 words with an overflow flag. A retry needs
       256 <= N <= 4 x captured words.
     - ``commands``, ``capture``, ``lengths``
   * - R6
     - The variance update has two readings. Steps of k = 0 or 1 make the
       bias and variance loops unstable, and the variance can reach 0.
     - medium
     - Every delta is computed from the values read for the error, before a
       plain final add. The variance is held at 1 or more. Steps below 3 (bias,
       variance) and 14 (taps) are refused.
     - ``commands``, ``convergence``, model self-test
   * - R7
     - A lane of more than about 25,000 cells makes one lane the nearest to
       51,000 cells, and one lane misses the retry time.
     - high
     - Synthesis counts cells for one, two and three lanes. The design keeps
       two lanes.
     - runs/synthesis_lanes.rst, ``workload``
   * - R8
     - A single error in a word that two readers fetch is counted twice.
     - medium
     - Corrections are counted, and double errors flagged, only in the
       retrain pass.
     - ``ecc``
   * - R9
     - With ``scan_en`` held at 1 the timer passes no edge through the clock
       gates, so shift paths get no hold repair in the flow.
     - medium
     - The flow's constraints leave ``scan_en`` free with an input delay. The
       sign-off modes hold it by case analysis.
     - flow SDC, sign-off shift mode
   * - D1
     - Truncating LMS updates are biased. With k_b = 6 and errors of +20 or
       -20, 20 >>> 6 is 0 but -20 >>> 6 is -1, so the bias drifts to about
       -20. The variance falls to 1 where the true value is 24.
     - high
     - Each update adds k bits of a 32-bit LFSR, reloaded at every retry,
       before its shift by k, so the mean error of the shift is zero.
     - ``convergence``, model self-test
   * - D2
     - A compute reset falls between a multi-word command's header and its
       payload, or while the decoder holds decision word 600. The payload is
       read as a header, and old decision words land at the new addresses.
     - high
     - Every command is a single word. A write-back discards words until one
       with ``dec_start``, which is word 0.
     - ``reset_compute``
   * - D3
     - Two write-backs of 600 words make 1,200 words, so a 1,157-word retry is
       accepted with half its decisions stale.
     - high
     - The decision count covers only the latest write-back. An arm is refused
       while a write-back is open, and a write-back while capture is armed or
       running.
     - ``commands``
   * - S1
     - A status response and the retry's completion response are due in the
       same cycle, and one is lost or their order depends on timing.
     - medium
     - The retry response goes first. Commands stall while the response
       register is full.
     - ``commands``
   * - S2
     - Both lanes read the same sample SRAM near the segment boundary, and the
       outcome depends on arbitration.
     - low
     - Lane 0 wins. Each lane's prefetch hides the wait and the LLRs do not
       depend on it.
     - ``workload``, ``backpressure``
   * - S3
     - The retrainer reads a working word in the cycle its update is written.
       The macro returns the old value.
     - medium
     - The bypass covers every update still in flight, including the one
       written in the same cycle.
     - ``workload``, ``convergence``

Speed grades
------------

The 1.0 GHz grade changes no unit's pipeline, loop or memory, and keeps the
floorplan and pins of the 900 MHz grade. Only the constraints that synthesis
and layout work to differ, so the grade added no review case. The plan's
budgets that the review recomputed at 1.111 ns were checked again at
1.000 ns on the routed layouts, as below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget from the review
     - 1.0 GHz grade
     - Covered by
   * - The add-compare-select loop and the retrainer's final 16-bit add fit
       the period.
     - worst paths into the path-metric and final-add registers pass by
       +159.8 ps and +127.7 ps at SS
     - ``runs/grade_1ghz_03_failing_ends.rst``
   * - The SRAM read path with SEC-DED decode fits the period.
     - worst memory path passes by +171.7 ps (estimate, typical-only SRAM
       view)
     - ``runs/grade_1ghz_03_failing_ends.rst``
   * - The port budgets leave time inside the block.
     - worst port path passes by +168.6 ps
     - ``runs/grade_1ghz_03_failing_ends.rst``, sign-off ``sdc`` and
       ``slack``

Abort command
-------------

Release 1.2 adds ``ABORT``, which changes how a retry ends. The change to the
specification was reviewed, before the RTL was final, by a reviewer who had
only the requirements and the specification and worked each phase, a stalled
LLR port, the resets and the clock gates through it. Every case below was
fixed in the specification. The ``abort`` and ``reset_edges`` runs are
``+test=abort`` and ``+test=reset_edges`` of the testbench of the ECO's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A compute reset that one edge samples low resets the other units once,
       and lanes reset through a register one edge later. For that edge the
       output slots, already out of reset, take a stale LLR of the ended
       retry and offer it on ``llr_valid``.
     - high
     - The lanes are reset by the synchronized reset OR a clear register of
       retry control, so they reset with the other units.
     - ``reset_edges`` (one-cycle ``rst_n`` pulse during a retry)
   * - A2
     - With the lanes' clock gates opened only by the synchronized reset, a
       clear during a stalled LLR port reaches no gated lane flop.
     - medium
     - The clear enters the lanes at their ``rst`` port, which also opens
       their gates.
     - ``abort`` (abort with ``llr_ready`` low, then a second retry)
   * - A3
     - "No further LLR is offered" is false: a lane can still hand an LLR to
       the slots at the two edges after the ``ABORT``.
     - medium
     - The interface says a lane hands no LLR to the port after E + 2, and
       every LLR that moves is checked against the model.
     - ``abort`` (detection)
   * - A4
     - "A command with any status but 0 changes nothing" contradicts an
       aborted retry, which leaves a retrained result set and new status
       registers.
     - medium
     - ``ABORTED`` is named as the exception.
     - ``abort`` (working memory read back)
   * - A5
     - Status register 2 after an abort depends on an unstated prefetch
       depth, and on whether the pass had started for K = 0.
     - medium
     - The register is cleared at acceptance and counts the words of samples
       0 to K - 1 and at most four sample and two decision words fetched
       ahead.
     - ``abort`` (errors injected by ``ECC_DIAG``)
   * - A6
     - The aborted cycle count is ambiguous when the response register is
       full as the retry ends.
     - medium
     - The count ends at the edge at which the retry ends. The held
       ``ABORT`` keeps the response register empty, so the response is loaded
       at the next edge.
     - ``abort`` (response register full)
   * - A7
     - After a reset during a retry, the working memory's result set can hold
       updates written at edges 1 and 2, which no register reports.
     - medium
     - The result set is undefined after such a reset and the other sets are
       kept.
     - ``reset_compute``, ``abort`` (reset edges)
   * - A8
     - The store load was given as about 150 cycles in one place and at most
       100 in another, and the bounds were not derived.
     - low
     - The load is 96 cycles, and each bound is given as a sum.
     - ``abort`` (bounds)
   * - A9
     - With three lanes the output's turn after an abort is unstated, so a
       later retry could send in another order.
     - low
     - The turn returns to lane 0 at the start of every detection.
     - ``make bench-lanes`` (``abort`` at one and three lanes)
   * - A10
     - A copy that has not begun when the ``ABORT`` is seen may or may not
       run.
     - low
     - The copy of all eight words always runs.
     - ``abort`` (copy phase)
   * - A11
     - "Every clock gate is closed after the end" leaves out the decoder,
       which answers the ``ABORT`` only when the retry response is taken.
     - low
     - The units are listed, and the decoder's idle point is stated apart.
     - ``abort`` (response held by ``seq_rsp_ready`` low)
   * - A12
     - K was written as n - remaining, where n is the noise.
     - low
     - Written as N - ``remaining``.
     - none needed

Survivor gating of release 1.3
------------------------------

Release 1.3 holds the survivor units' reliability rows off their clock while
they cannot change (:doc:`specification`, section Soft output). Three forms
of the change were reviewed, each by a reviewer who had no part in it and who
worked the retry phases, ``ABORT`` at each phase, the compute reset in
mid-run and the first cycle after it, scan shift, the gates closing after a
run and a low reliability shifting through. Each review proved the form equal
to the unit before it with SymbiYosys (k-induction or PDR), for every input
sequence and every start content of the uncleared rows, with the reviewer's
own model of the clock gate, and saw the proof fail on a planted fault. The first form gave
each row a flag from the AND of its new contents, the second one count for
all rows, and the third, which the RTL keeps, a count per row.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The flags of the first form add 2,135 cells at 1.0 GHz, most of them
       a new mapping of the logic that feeds the rows. The floorplan check
       then reads 52.56% against its bound of 52.5%, and cheaper flags from
       the held rows (52.53%) or a count per row in that form (52.52%) still
       fail it.
     - high
     - A count per row, written beside the unchanged survivor registers,
       keeps the 1.0 GHz grade at 52.41% and the 900 MHz grade at 52.29%.
     - ``make check-floorplan`` of each grade in CI
   * - P2
     - The enable of the second form's gate runs from ``flush_step`` through
       the limit mux and an AND of the eight limits, and is the block's
       worst clock-gate enable at 1.0 GHz (65.3 ps of slack), not a short
       path as stated. It does not fill the period.
     - medium
     - None needed for the period. Taking ``flush_step`` in at the last gate
       gave that form 172 ps; the third form's enables are timed by
       sign-off.
     - sign-off ``slack`` (gating checks) of each grade
   * - P3
     - Without the limit term in the gate, the second form holds a row that
       must take a low reliability, and all twelve runs of the testbench
       still pass.
     - medium
     - In the third form, the lane unit test fails on that fault and on a
       gate that opens at a count of 28, at each of its seeds 1 to 3.
     - ``tests/unit/run_lane.sh``
   * - P4
     - The third form's row enables run from ``flush_bit`` through the
       ``flush_step`` compare and the limit and survivor select, and are 11
       of the block's 12 worst clock-gate enables: 119.4 ps of slack at
       1.0 GHz and 139.5 ps at 900 MHz, against 234.5 ps for the survivor
       gate before the change. They do not fill the period.
     - low
     - None needed. Taking ``flush_step`` in at the last gate would shorten
       them if a later change needs the time.
     - sign-off ``slack`` (gating checks) of each grade
   * - P5
     - The specification's first text of the counts said that a ``delta``
       below 31 clears a count in every step. In a flush step the RTL takes
       the limit as 31 and the survivor from the tracked state, so a model
       written from the text would clear a count that the RTL keeps. The
       results agree either way.
     - low
     - The text names the limit of a flush step and its survivor.
     - none needed

Area changes of release 2.0
---------------------------

Release 2.0 changes four units and the layout flow for area. The review had
no part in the changes. Each changed unit was simulated beside release 1.3's
unit (commit ``b5a8837``) on the same stimulus, from random register contents
at power-on, and every output was compared at every edge. The stimulus works
each retry phase, ``ABORT`` in each phase, the first sample of a run, the
largest and smallest inputs and both saturations of the branch metrics, the
power-on and compute resets with an access in the first cycle after each,
the gates closing after a run, and ``scan_en`` raised in mid-run. No output
differed, and each comparison failed on a fault planted in its unit. The flow
changes were read and measured on the routed layouts of both grades of
release 2.0 and of release 1.3. The ``review`` runs are targets of
``tests/review/review.mk``, and the record is ``runs/review_release_2_0.rst``.

The survivor units are release 1.2's again since ``e980109``, which clocks
every reliability row in every step, so rows P1 to P5 above no longer apply
to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The prediction register of the branch metrics now takes a whole
       10 x 10 product and the 21-bit sum in one stage. At 1.0 GHz the path
       from the parameter store's ``p2`` word to ``pred`` has +15.2 ps of the
       flow's setup slack at SS (+27.7 ps into release 1.3's ``pred``), next
       to the design's worst +13.0 ps.
     - low
     - None needed. The stage fits the period at both grades. A later change
       that needs time there can register the products again.
     - ``make review-layout GRADE=1ghz``
   * - R2
     - The branch error is kept as a six-bit magnitude and a flag. The
       magnitude of an error of exactly -64 is 0, so the square is right only
       while the flag takes -64 in. A bound of -63 in the flag's compare
       passes every other error.
     - medium
     - None needed. The flag covers every error beyond +-63, and the
       comparison drives errors of +-63 and +-64 at weights of 1 and 1023.
     - ``make review-tests`` (branch metrics),
       ``review-tests-bad-case``, ``make branch-metric-proof``
   * - R3
     - The error now waits in other stage registers, none of which is reset.
       A compute reset in mid-run, ``scan_en`` opening every stage gate, a gap
       between samples or the first sample after a run could leave the two
       forms a sample apart.
     - low
     - None needed. Every stage loads from the stage before it under the
       same gate enable in both forms, and the outputs agree at every edge
       once a sample has left the unit.
     - ``make review-tests`` (branch metrics), ``make branch-metric-proof``
   * - R4
     - The decoder builds the working-memory write data and mask after the
       register, from the argument bits 24:5 and three group flags. A write
       of a variance of 32,768 or more, or of a bias or tap word with every
       bit set, shows a wrong slice. An ``ABORT`` held in each phase of a
       retry and a command offered in the first cycle after a reset change
       when the argument register loads.
     - low
     - None needed. Every output agrees at every edge, on every opcode.
     - ``make review-tests`` (packet decoder),
       ``review-tests-bad-case``
   * - R5
     - Each lane's segment start is now the end of the lane before it. With
       one or two lanes a start taken from the wrong lane goes unseen, because
       lane 1's start is lane 0's end either way.
     - low
     - None needed. The comparison runs at one, two and three lanes, and a
       third lane started at lane 0's end fails it.
     - ``make review-tests`` (retry control),
       ``review-tests-bad-case``
   * - R6
     - Without the row gating, a reliability row that release 1.3 held off its
       clock now takes in its new contents. The results must agree where a
       low limit follows a held row and in every flush step.
     - low
     - None needed. Release 1.3's rows were held in about 17,500 steps of each
       run of the comparison and a low limit met a held row about 670 times,
       and every emitted LLR agreed.
     - ``make review-tests`` (survivors), ``review-tests-bad-case``
   * - R7
     - The memories are now clocked just below the root buffer, 150 to
       200 ps before the flops that write and read them. The worst write
       keeps +198.3 ps of setup at SS (1.0 GHz), and the memory input hold at
       FF rises from +25.3 to +54.6 ps (900 MHz) and from +18.8 to +67.8 ps
       (1.0 GHz). The hold of the read data at FF falls from +182.5 to
       +84.9 ps and from +185.7 to +77.8 ps, and rests on the memories'
       typical-only views (estimate).
     - medium
     - None needed for the period. Sign-off's FF corner must keep reading
       the memories' outputs with the 10% instance derate. Measured again on
       release 2.1's layouts, whose memory clock buffers sit at the pins
       (R8): memory input hold at FF +47.6 ps (900 MHz) and +55.7 ps
       (1.0 GHz), read-data hold at FF +89.3 and +87.1 ps, and the worst
       write setup at SS +337.3 and +165.9 ps, both into the register file.
     - ``make review-layout`` of each grade
   * - R8
     - Each memory's clock buffer is placed at the nearest flop but is now
       driven from the root net, so both its wires are long. The clock-pin
       slew of sample memory 0 at SS rises from 73.0 to 114.8 ps (900 MHz)
       and from 92.7 to 124.9 ps (1.0 GHz), and release 2.0's sign-off reads
       99.7 ps at TT. Sign-off holds only register clock pins to the 60 ps
       limit, so its clock check passes. The working memory's pins were at
       112 ps in release 1.3 already.
     - medium
     - Place each memory's clock buffer at the memory's clock pin, and where
       the root net is far, add a second buffer near the root. Applied in
       release 2.1: a BUFx6f at each clock pin, a BUFx12f beside the root
       for a pin more than 40 um away and a repeater every 150 um. Every
       memory clock pin is now within 34.3 ps at TT and 53.2 ps at SS at
       both grades, where the same check reads 94.7 ps (900 MHz) and
       106.5 ps (1.0 GHz) on release 2.0's layouts and fails. Closed.
     - ``make review-layout`` and ``make review-memory-clocks`` of each
       grade, ``review-memory-clocks-bad-case``
   * - R9
     - Leaves aimed at 60 ps raise the worst register clock-pin slew at SS
       from 41.4 to 60.2 ps (900 MHz) and to 59.1 ps (1.0 GHz). Sign-off's
       limit is 60 ps at TT, where release 2.0 reads 43.1 and 41.0 ps.
     - low
     - None needed. The tree builder aims at the SS library, so TT stays
       below the aim.
     - ``make review-layout`` of each grade
   * - R10
     - The ECO stage now repairs hold to 3 ps of the flow's slack. The timing
       correlation found the flow reading hold up to 4.9 ps above sign-off
       (bus inputs, 900 MHz) and 3.4 ps (1.0 GHz), and proposed 5 ps. An end
       that the stage leaves at +3.0 ps can read -1.9 ps at sign-off.
     - medium
     - Set ``eco_hold_margin`` to 5 ps at both grades. Not applied in this
       review. The review's timing finds no hold end of either release 2.0
       layout below 5 ps. The ECO stage's own log reads +4.7 ps at a scan
       input at 1.0 GHz, where sign-off read +7.5 ps, so the release is not
       affected. Measured on release 2.0's layouts since: sign-off reads hold
       at most 2.2 ps (900 MHz) and 1.9 ps (1.0 GHz) below the flow at the
       flow's 50 worst ends, so a flow hold of +3 ps is at least +0.8 ps at
       sign-off there; the 3 ps aim stays (``runs/timing_correlation.rst``,
       section Release 2.0). Closed.
     - ``make review-layout`` of each grade (hold ends below 3 and 5 ps),
       ``timing-correlation-hold`` of ``scripts/timing_correlation.mk``
   * - R11
     - The stage's violation count now includes a flow hold below 3 ps. A
       layout whose worst hold stays between 0 and 3 ps after three repair
       rounds fails the stage with "violations are left after the ECO",
       although neither the flow nor sign-off reads a violation.
     - low
     - Judge the end of the stage against 0 ps and keep the margin as the
       repair's aim. Applied in release 2.1. A copy held at +1.4 ps
       (900 MHz) and +1.6 ps (1.0 GHz) now passes the stage, one held below
       0 ps fails it, and the earlier verdict failed the held +1.5 and
       +1.9 ps copies of release 2.0 (``runs/layout_08_eco_hold_band.rst``).
       Closed.
     - ``make review-layout`` of each grade (hold ends below 3 ps),
       ``make eco_hold_test_cases``
   * - R12
     - Repair now gives spare setup slack back for area after placement, at
       the clock tree and after global routing, and synthesis runs at its
       highest effort. The flow's worst setup at SS is +24.9 ps (900 MHz)
       and +13.0 ps (1.0 GHz), and the router's timer reads setup at least
       5.7 ps below sign-off.
     - low
     - None needed.
     - ``make review-layout`` of each grade
   * - R13
     - The units lose registers (the survivor counts, the decoder's write
       data and mask, the retry control's segment starts), so every scan
       chain is stitched anew, and a chain could break or change length
       against the scan description.
     - low
     - None needed. All 16 chains of the 900 MHz layout shift through.
     - ``scripts/scan_shift_sim.sh`` (``make check-scan-shift``) on the
       900 MHz layout

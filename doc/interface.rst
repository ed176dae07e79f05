Vardar-DDNP interface
=====================

This page gives what you see at the ports of ``vardar_ddnp``: the signals, the
command and response words, the status registers, the outcome of every command
in every state, and the reset timing. The function behind them is in
:doc:`specification`.

Ports
-----

Every compute-domain input is sampled on the rising edge of ``clk`` and every
output changes after it. ``bm_in`` and ``bm_out`` belong to ``fab_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - compute clock, 900 MHz or 1.0 GHz by speed grade
   * - ``rst_n``
     - in
     - 1
     - north
     - compute reset, active low, asynchronous, at least 4 cycles
   * - ``eq_sample``
     - in
     - 32
     - north
     - four 8-bit samples, sample 0 in bits 7:0
   * - ``eq_valid``
     - in
     - 1
     - north
     - ``eq_sample`` holds a word; no backpressure
   * - ``eq_sector_start``
     - in
     - 1
     - north
     - with ``eq_valid``: first word of a sector
   * - ``eq_sector_end``
     - in
     - 1
     - north
     - with ``eq_valid``: last word of a sector
   * - ``seq_cmd_data``
     - in
     - 32
     - north
     - command word
   * - ``seq_cmd_valid``, ``seq_cmd_ready``
     - in, out
     - 1, 1
     - north
     - command handshake; ``seq_cmd_ready`` is a register
   * - ``seq_rsp_data``
     - out
     - 32
     - north
     - response word
   * - ``seq_rsp_valid``, ``seq_rsp_ready``
     - out, in
     - 1, 1
     - north
     - response handshake
   * - ``dec_data``
     - in
     - 32
     - south
     - 32 decisions, decision 32*i + j in bit j of word i
   * - ``dec_start``
     - in
     - 1
     - south
     - first word of a write-back
   * - ``dec_valid``, ``dec_ready``
     - in, out
     - 1, 1
     - south
     - decision handshake; ``dec_ready`` is a register
   * - ``llr_valid``
     - out
     - 2
     - south
     - slot 0 and slot 1 hold an LLR
   * - ``llr_ready``
     - in
     - 1
     - south
     - both slots may move; goes only to registers
   * - ``llr_value0``, ``llr_index0``
     - out
     - 6, 16
     - south
     - slot 0: LLR and bit index (lane 0)
   * - ``llr_value1``, ``llr_index1``
     - out
     - 6, 16
     - south
     - slot 1: LLR and bit index (lane 1)
   * - ``fab_clk``
     - in
     - 1
     - west
     - fabric clock, 600 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - west
     - fabric reset, active low, asynchronous, at least 4 cycles
   * - ``bm_in``
     - in
     - 288
     - west
     - buffer-manager bus in
   * - ``bm_out``
     - out
     - 288
     - east
     - ``bm_in`` two ``fab_clk`` cycles later
   * - ``scan_en``
     - in
     - 1
     - south
     - 0 in function mode, 1 in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - south
     - 16 scan chains; chains 14 and 15 hold the pass-through flops

A handshake moves a word in a cycle where valid and ready are both high. Valid
never falls, and the data never changes, before the word moves. Port budgets
are in the locked limits of each speed grade: inputs arrive 444 ps (``eq_``),
556 ps (``seq_``, ``scan_``), 500 ps (``dec_``, ``llr_``) and 833 ps (``bm_``)
after the clock in the 900 MHz grade, and 400 ps, 500 ps, 450 ps and 833 ps in
the 1.0 GHz grade. Outputs leave the same budgets to the receiver.

Commands
--------

Every command is one 32-bit word, so a packet never spans words and the
command stream needs no realignment after a reset. Bits 31:28 give the opcode.
Every command gets exactly one response word, except ``RETRY``, which gets one
at its end, or at once if it is refused. An ``ABORT`` taken during a retry gets
its response after the retry's response.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
     - Action
   * - 1
     - ``TARGET``
     - 7:0 g0, 15:8 g1, 18:16 metric shift, 21:19 reliability shift
     - sets the target taps and shifts
   * - 2
     - ``STEPS``
     - 4:0 k_p (14 to 20), 9:5 k_b (3 to 12), 14:10 k_v (3 to 12)
     - sets the LMS steps
   * - 3
     - ``PARAM_TAPS``
     - 4:0 word, 14:5 p1, 24:15 p2
     - writes p1 and p2 of a working-memory word
   * - 4
     - ``PARAM_BIAS``
     - 4:0 word, 14:5 bias
     - writes the bias of a word
   * - 5
     - ``PARAM_VAR``
     - 4:0 word, 20:5 variance (1 to 65535)
     - writes the variance of a word
   * - 6
     - ``PARAM_READ``
     - 4:0 word, 6:5 part (0 taps, 1 bias, 2 variance)
     - returns one part of a word
   * - 7
     - ``ARM``
     - none
     - arms capture of the next sector
   * - 8
     - ``DISARM``
     - none
     - cancels an arm that has not started
   * - 9
     - ``WRITEBACK``
     - 10:0 word count C (1 to 1,280)
     - opens a decision write-back
   * - 10
     - ``RETRY``
     - 15:0 N (256 to 40,960), 17:16 start set, 19:18 result set
     - runs a retry
   * - 11
     - ``STATUS``
     - 2:0 register (0 to 5)
     - returns a status register
   * - 12
     - ``ECC_DIAG``
     - 6:0 sample mask, 13:7 decision mask
     - sets the check-bit masks for writes
   * - 13
     - ``ABORT``
     - none
     - ends a running retry early (see `Abort`_)

Bits not named are ignored. Opcodes 0, 14 and 15 are unknown. A command
that is refused in the present state gets ``BUSY`` even if a field is also out
of range.

Responses
---------

A response word holds the opcode in bits 31:28, a status code in bits 27:24 and
data in bits 23:0. A command with any status but 0 changes nothing, except a
``RETRY`` that ends as ``ABORTED`` (see `Abort`_).

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - ``OK``
     - done
   * - 1
     - ``UNKNOWN``
     - unknown opcode
   * - 3
     - ``RANGE``
     - a field is out of range (steps, variance 0, count, status register)
   * - 4
     - ``BUSY``
     - refused in the present state (see the order table)
   * - 5
     - ``LENGTH``
     - retry length not in 256 to 4 x captured words, or no valid sector
   * - 6
     - ``DECISIONS``
     - fewer than ceil(N / 32) decision words in the latest write-back since
       the last capture started
   * - 7
     - ``ABORTED``
     - the retry was ended early by ``ABORT`` (``RETRY`` only)

Data bits are 0 except for these commands:

- ``PARAM_READ``: part 0 gives p1 in 9:0 and p2 in 19:10, part 1 the bias in
  9:0, part 2 the variance in 15:0. A part of 3 gives ``RANGE``.
- ``STATUS``: the register, below.
- ``RETRY`` with ``OK``: bits 16:0 the cycle count (saturating), bit 17 a
  double error in the retrain pass, bits 23:18 the single-error count
  (saturating at 63). The cycle count is the number of ``clk`` edges from the
  edge that takes the ``RETRY`` word to the edge that moves the last LLR, so a
  retry whose last LLR moved 1,000 edges after the command reports 1,000. The
  requirement is at most 56,500 for N = 37,000 with ``llr_ready`` held high.
- ``RETRY`` with ``ABORTED``: bits 16:0 the cycle count up to the end of the
  retry (saturating), bits 18:17 the phase in which it ended (1 copy or
  retrain, 2 store load, 3 detection), bits 23:19 zero. The count is the
  number of ``clk`` edges from the edge that takes the ``RETRY`` word to the
  edge at which the retry ends. The held ``ABORT`` keeps the response
  register empty, so the response is loaded at the next edge, and the count
  is one less than the edges from the ``RETRY`` word to the load.

Status registers
----------------

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - 0
     - 13:0
     - words written by the latest capture, counting up while it runs (10,240
       after an overflow)
   * -
     - 14, 15, 16, 17
     - capture armed (waiting for a start mark), capture running, sector
       valid, capture overflow (cleared by the next capture start)
   * -
     - 18, 19
     - write-back open, retry running
   * - 1
     - 10:0
     - decision words written in the latest write-back
   * -
     - 11
     - decisions valid: set when a write-back opens, cleared by a capture
       start and by a reset
   * - 2
     - 15:0
     - single errors in sample and decision words of the last retrain pass
       (saturating); it counts up while the pass runs
   * -
     - 16
     - double error in the last retrain pass
   * - 3
     - 16:0
     - cycle count of the last retry, as its response gave it
   * - 4
     - 13:0
     - 6:0 the sample mask, 13:7 the decision mask
   * - 5
     - 15:0
     - samples retrained in the last retry: N for a retry that reached the
       store load, K for one aborted before (see `Abort`_)
   * -
     - 17:16
     - where the last retry ended: 0 ran whole, 1 aborted in the copy or
       retrain phase, 2 in the store load, 3 in detection

Registers 2, 3 and 5 describe the last retry that ended, so they keep their
values while a retry runs, except register 2, which is cleared when a retry is
accepted and counts up while its retrain pass runs.

Reset values: g0 = 32, g1 = 16, metric shift 6, reliability shift 2, k_p = 16,
k_b = 6, k_v = 6, masks 0, every count and flag 0. The working memory, sample
memory and decision memory are not cleared.

Capture
-------

Samples that arrive while capture is not armed are dropped. While armed, words
before the first start mark are dropped. Capture then writes every word with
``eq_valid`` high, in order, one word a cycle. It ends with the word that
carries ``eq_sector_end``, which is written. A word that carries
``eq_sector_start`` during a capture restarts it at word 0. A word with both
marks is a one-word sector. If a capture reaches 10,240 words without an end
mark, the block writes no more, sets the overflow flag, and the sector stays
invalid; the arm is used up.

Decision write-back
-------------------

``WRITEBACK`` sets the expected count C, clears the count of written words, and
opens the write-back. ``dec_ready`` is then high, and the block accepts and
discards words until a word with ``dec_start``. That word is written as word 0,
and later words go to words 1 to C - 1. A word with ``dec_start`` while the
write-back is open restarts it at word 0 with a count of 1. After word C - 1
the write-back closes and ``dec_ready`` falls. A write-back whose count
reaches C is complete. A second ``WRITEBACK`` while one is open restarts it.

Order and collisions
--------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Capture armed or running
     - Write-back open
     - Retry running
   * - ``TARGET``, ``STEPS``, ``PARAM_*`` writes
     - done
     - done
     - ``BUSY``
   * - ``PARAM_READ``, ``STATUS``, ``ECC_DIAG``
     - done
     - done
     - done, except ``PARAM_READ`` (``BUSY``)
   * - ``ARM``
     - ``OK`` with no change (already armed, or a capture running)
     - ``BUSY``
     - ``BUSY``
   * - ``DISARM``
     - ``OK`` if not yet started; ``BUSY`` while running
     - ``OK``
     - ``OK`` (nothing armed)
   * - ``WRITEBACK``
     - ``BUSY``
     - restarts it
     - ``BUSY``
   * - ``RETRY``
     - ``BUSY``
     - ``BUSY``
     - ``BUSY``
   * - ``ABORT``
     - ``OK`` with no change
     - ``OK`` with no change
     - ends the retry; ``OK`` after the retry's response

``RETRY`` is checked in this order: ``BUSY``, then ``LENGTH`` (no valid
sector, or N outside 256 to 4 x captured words), then ``DECISIONS``. The start
of a capture makes the sector and the decisions invalid, so decisions must be
written after the capture they belong to.

Where two requests meet on one resource, the outcome is fixed:

- Capture and retry never share the sample memory, because each refuses the
  other.
- Write-back and retry never share the decision memory, for the same reason.
- Two lanes that want the same sample SRAM in one cycle: lane 0 is served
  first, lane 1 a cycle later. Each lane's prefetch hides the wait, and the
  LLRs do not change.
- A read and a write of one working-memory word in one cycle: the read returns
  the old value; the retrainer's bypass supplies the new one.
- The retry response and a command response ready in one cycle: the retry
  response goes first. While the response register is full the block stops
  taking commands.
- A command taken at edge A acts after every equalizer and decision word that
  moved at edge A - 2 or earlier, and before every one that moves after the
  edge that loads its response. A word in between falls on one side of it,
  for the response and the effect alike.

Abort
-----

``ABORT`` ends a running retry at the next point where every unit is whole,
keeps the captured sector, the decisions, ``TARGET``, ``STEPS``, the masks and
the working memory as it then stands, and makes the block ready for the next
command. The retry gets its one response, with status ``ABORTED``, and the
``ABORT`` gets ``OK`` after it. With no retry running, ``ABORT`` gets ``OK``
and changes nothing.

How the retry ends depends on the phase that it is in when retry control sees
the ``ABORT``, which is in the cycle after the edge that takes it.

.. list-table::
   :header-rows: 1

   * - Phase
     - End
     - Working memory, result set
   * - copy of the start set
     - the copy of all eight words is finished, and no sample is retrained
       (K = 0)
     - the start set
   * - retrain
     - no further sample is taken; the samples taken so far finish their
       updates. The phase lasts until the updates of sample N - 1 are
       written, so an ``ABORT`` seen after the last sample is taken ends here
       with K = N
     - the start set retrained over samples 0 to K - 1
   * - store load
     - the load of the store is finished; no lane starts
     - the start set retrained over the whole sector (K = N)
   * - detection
     - both lanes are cleared and hand no LLR to the port after edge E + 2
       (E takes the ``ABORT``); the LLRs that the port holds still move
     - the start set retrained over the whole sector (K = N)

K is given in status register 5. Retraining over samples 0 to K - 1 means the
updates of exactly those samples, as a retry of length K on the same sector
would make them, so the model gives every word. Only the result set is
written: the start set changes only when it is the result set, and the other
sets never. Every LLR that moves belongs to the retry, moves before its
response is loaded, and equals the model's LLR for its bit index. The lanes'
LLRs that were not yet in a slot are dropped.

Each slot of the port holds up to two LLRs, the one offered on ``llr_valid``
and one waiting behind it. While ``llr_ready`` is low at edges E to E + 2, at
most two LLRs a slot move after E, the second only once the first has moved. With
``llr_ready`` high, the lanes' last LLRs move by edge E + 4.

With ``llr_ready`` high and the response register empty, the ``RETRY``
response is loaded at most 32 edges after the edge that takes the ``ABORT`` in
the copy, retrain and detection phases, and at most 200 edges after it in the
store load. While ``llr_ready`` is low, the end waits for the offered LLRs to
move. Status register 2 is cleared when a retry is accepted and then holds
the single and double errors of the sample and decision words that the
retrain pass read before it stopped. Those are the ceil(K / 4) sample words
and ceil(K / 32) decision words that hold samples 0 to K - 1, and up to four
further sample words and two further decision words that were fetched ahead
of those that hold samples K to N - 1, also when K = 0.

A ``RETRY`` sent after the ``ABORT`` response runs exactly as on a block that
reached the same state without an abort, and gives the same LLRs and response.
A retry with no ``ABORT`` runs and responds as before.

Where an ``ABORT`` meets other events, the outcome is fixed:

- An ``ABORT`` taken at the edge that moves the retry's last LLR, or later,
  finds the retry done: the retry's response is ``OK`` with its full data, and
  the ``ABORT`` gets ``OK``. One taken an edge earlier ends the retry as
  ``ABORTED`` in detection, even when no LLR is left to drop.
- Two ``ABORT`` words in a row: the first ends the retry, the second finds
  none running and gets ``OK``.
- While the response register is full, the block takes no command, so an
  ``ABORT`` waits at the port until the response leaves, and the retry goes
  on meanwhile. Once taken, an ``ABORT`` gets its ``OK`` only after the
  retry's response has been taken.
- An ``ABORT`` taken at edge 1 or edge 2 of a compute reset is lost with the
  reset, which ends the retry with no response (see `Resets`_). One sent in
  the first cycle after the reset finds no retry and gets ``OK``.

Resets
------

``rst_n`` is taken through two ``clk`` flops. Counting the rising edge at which
``rst_n`` is first sampled low as edge 1, the synchronized reset asserts after
edge 2. ``seq_cmd_ready``, ``dec_ready``, ``seq_rsp_valid`` and ``llr_valid``
are low after edge 2. A transfer at edge 1 or edge 2 may be accepted and is
then lost in the reset. When ``rst_n`` rises, counting the first edge that
samples it high as edge 1, the synchronized reset ends after edge 2, and the
ready outputs can rise after edge 3; a command can be sent in the cycle after
edge 3. ``fab_rst_n`` works the same way on ``fab_clk``, and ``bm_out`` is 0
from edge 3 until new data has passed both stages.

A pulse on ``rst_n`` shorter than four cycles, which at least one rising edge
of ``clk`` samples low, resets the domain as a longer one does, with the same
edge counts: the synchronized reset is then asserted for as many cycles as
edges sampled the pin low. A pulse that no edge samples is not seen. Four
cycles are required so that a pulse from an asynchronous source is sampled
for certain. Both rules hold for ``fab_rst_n`` on ``fab_clk``, and the two
resets may come at the same time, each acting as it does alone.

In shift mode (``scan_en`` high) every flop of the netlist takes its scan
input, so a reset has no effect on the registers while ``scan_en`` is high.
After shift mode, hold ``rst_n`` and ``fab_rst_n`` low for at least four
cycles with ``scan_en`` low before you use the block. The memories' enables
come from flops that shift too, so the sample, decision and working memories
can be written during shift and their contents are undefined afterwards. In
the RTL, which has no scan multiplexers, the same sequence gives the same
register state.

A compute reset ends a running retry with no response, and an ``ABORT`` that
waits for the retry's response is lost with it. The retrainer can still write
updates into the result set at edges 1 and 2, so after a reset during a retry
the result set is undefined until it is written again. The other three sets
are kept.

A compute reset does not touch the pass-through, and a fabric reset does not
touch the compute domain.

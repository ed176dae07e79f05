Vardar-DDNP specification
=========================

Vardar-DDNP is the sector-retry block of the read channel. It keeps the
equalized samples of the last captured sector. On a retry command it retrains a
data-dependent noise predictor on that sector from the LDPC decoder's tentative
decisions, re-detects the sector with the new parameters, and sends soft
decisions back to the decoder. It is one flat ASAP7 hard macro, ``vardar_ddnp``,
with two clocks: ``clk`` at 900 MHz or 1.0 GHz, by speed grade, for
everything but the pass-through, and ``fab_clk`` at 600 MHz for the two
register stages of the buffer-manager bus.

The ports, commands, responses and status registers are given in
:doc:`interface`. This page gives the function, the number formats, the units
with their internal interfaces, clocking, resets, modes and the floorplan. The
reference model in ``model/`` follows this page bit for bit.

Normal operation
----------------

You use the block in four steps.

1. Capture. An ``ARM`` command arms capture. The next equalizer word that has
   ``eq_valid`` and ``eq_sector_start`` high becomes word 0 of the sector, and
   every following valid word is written, up to and including the word with
   ``eq_sector_end``. The block records the word count and marks the sector
   valid. An arm captures one sector and then disarms. The start of a capture
   marks the stored sector and the stored decisions invalid.
2. Decision write-back. A ``WRITEBACK`` command opens a write-back of C words.
   The LDPC decoder writes its tentative decisions over ``dec_``, 32 a word,
   decision 0 in bit 0. The first word carries ``dec_start``.
3. Retry. A ``RETRY`` command names the sector length N in bits, the start
   parameter set and the result set. The block copies the start set into the
   result set, retrains the result set over the whole sector at one sample per
   cycle, loads the parameter store from the result set, and runs the detector
   lanes. LLRs leave over ``llr_``.
4. Completion. When the last LLR has been transferred, the block sends the
   retry response with the cycle count and the ECC events.

Each sample is one bit of the sector, so N samples are N bits. Sample i of the
sector is byte ``i mod 4`` of word ``i / 4`` (bits ``8*(i mod 4)+7`` down to
``8*(i mod 4)``).

Number formats
--------------

All arithmetic is two's complement. ``x >>> k`` is an arithmetic shift right,
which truncates toward minus infinity. ``sat_w(x)`` clamps x to the signed range
of w bits, ``usat_w(x)`` to the range 0 to 2^w - 1.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - sample y
     - 8
     - signed integer
   * - decision b, symbol a
     - 1
     - a = 2b - 1
   * - target taps g0, g1
     - 8 each
     - signed integer, in sample units
   * - noise n
     - 10
     - signed integer, never saturates (range -384 to 383 fits)
   * - predictor taps p1, p2
     - 10 each
     - signed, 8 fraction bits (value / 256)
   * - bias
     - 10
     - signed integer
   * - variance v
     - 16
     - unsigned integer, 1 to 65535
   * - prediction error e
     - 10
     - signed integer, saturated
   * - weight w (inverse variance)
     - 10
     - unsigned, ``usat_10(2^14 / v)``, truncated
   * - log term l
     - 10
     - unsigned, see below
   * - branch metric m
     - 12
     - unsigned, saturated
   * - path metric
     - 16
     - unsigned, modulo 2^16
   * - reliability
     - 5
     - unsigned, 0 to 31
   * - LLR
     - 6
     - signed, -31 to 31; positive means bit 1

Noise and prediction error
--------------------------

For sample k with decisions b_k and b_(k-1)::

    n_k  = y_k - g0*a_k - g1*a_(k-1)
    c    = 4*b_k + 2*b_(k-1) + b_(k-2)                       context, 0 to 7
    pred = (p1_c*n_(k-1) + p2_c*n_(k-2)) >>> 8              21-bit sum
    e_k  = sat_10(n_k - bias_c - pred)

The products are 10 by 10 bits signed. The same formula is used in the
retrainer, with the decisions from the decision memory, and in the lanes, with
the decisions that each trellis branch assumes.

Retrainer
---------

The retrainer walks samples 0 to N-1 of the sector, one a cycle. Before sample
0, n_(-1) = n_(-2) = 0 and b_(-1) = b_(-2) = 0 (so a_(-1) = -1).

Parameter sets
~~~~~~~~~~~~~~

The 32x46 working memory holds four parameter sets of eight contexts. Word
``8*set + c`` holds context c of a set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - p1
   * - 19:10
     - p2
   * - 29:20
     - bias
   * - 45:30
     - variance

LMS update
~~~~~~~~~~

Every update has a configured power-of-two step, and its shift is dithered so
that truncation has no mean error. A 32-bit Galois LFSR s is loaded with
``32'h9E37_79B9`` when a retry is accepted. Sample k uses the state s_k, and the
LFSR then steps once::

    step(s) = (s >> 1) ^ (s[0] ? 32'h8020_0003 : 0)

With ``mask(k) = 2^k - 1`` and the values read for the error of sample k (see
below), the deltas are::

    dp1 = (e_k*n_(k-1) + (s_k[19:0]  & mask(k_p))) >>> k_p
    dp2 = (e_k*n_(k-2) + (s_k[31:12] & mask(k_p))) >>> k_p
    db  = (e_k         + (s_k[11:0]  & mask(k_b))) >>> k_b
    dv  = (usat_16(e_k*e_k) - v_read + (s_k[31:20] & mask(k_v))) >>> k_v

Each delta is added to the newest value of context c, that is, the value after
the updates of every sample before k::

    p1   = sat_10(p1_newest + dp1)
    p2   = sat_10(p2_newest + dp2)
    bias = sat_10(bias_newest + db)
    v    = min(max(v_newest + dv, 1), 65535)

The variance never falls below 1, so the store never divides by 0.

Update delay
~~~~~~~~~~~~

The values read for the error of sample k (p1, p2, bias and v_read) are those
after the updates of every sample up to k - 6, and none later. The updates of
samples k - 5 to k - 1 are still in the pipeline at that time. They reach the
final add of sample k through a bypass, so the final add always starts from the
newest value. In the model this is a table that keeps the last six snapshots of
the working values.

Stable step range
~~~~~~~~~~~~~~~~~

Take the bias loop with a constant input x and step mu = 2^-k_b. With the
six-sample delay, ``bias_k = bias_(k-1) + mu*(x - bias_(k-6))`` has the
characteristic polynomial ``z^6 - z^5 + mu``. Its largest root lies outside the
unit circle for mu above 0.2846: 1.18 for k = 0, 1.08 for k = 1, 0.98 for
k = 2, 0.90 for k = 3. The variance loop is the same. A step of 2^-2 is stable
but rings for hundreds of samples, so configuration accepts k_b and k_v from 3
to 12, which keeps a gain margin of 2.3.

For the taps the loop gain is ``2^-k_p * (n_(k-1)^2 + n_(k-2)^2) / 256``. With
``|n|`` at most 384 the sum of squares is below 2^19, so the loop gain stays below
``2^(11 - k_p)``. Holding it to the same 2^-3 as the other loops gives k_p from
14 to 20.

Parameter store
---------------

After retraining, the store reads the eight contexts of the result set and
derives, for each context::

    w = usat_10(floor(2^14 / v))
    m = index of the leading one of v (0 to 15)
    f = bits m-1 down to m-4 of v, with zeros below bit 0
    L = 16*m + f                                        log2(v) in 1/16 units
    l = (L*89) >>> 5                                    about 64 ln(v)

It holds p1, p2, bias, w and l of every context, with the target taps and the
metric and reliability shifts, and drives them to every lane. The values stay
static while the lanes run.

Detector lanes
--------------

Trellis
~~~~~~~

The trellis has eight states ``s = 4*b_(k-1) + 2*b_(k-2) + b_(k-3)``. Input b_k
leads from s to ``s' = 4*b_k + (s >> 1)``, so the next state equals the
context c of the branch, and the two predecessors of s' are
``((s' & 3) << 1) | j`` for j = 0, 1. Each branch knows b_k to b_(k-3), so it
knows n_k, n_(k-1), n_(k-2) and its context.

Branch metric
~~~~~~~~~~~~~

For the branch from s to s' with prediction error e::

    q = usat_10((e*e) >>> 2)
    m = usat_12(((q*w_c) >>> metric_shift) + l_c)

The noise candidates n_(k-1) and n_(k-2) are those that the lane computed for
the previous two samples. At the first sample of a lane's run they are 0, and
at its second n_(k-2) is 0.

Add-compare-select
~~~~~~~~~~~~~~~~~~

All path metrics start at 0. For each s' the candidates are
``x_j = pm[((s' & 3) << 1) | j] + m_j`` (modulo 2^16). The survivor is j = 1 only
if ``x_1 - x_0`` is negative as a signed 16-bit number; a tie keeps j = 0. The
difference d = ``|x_1 - x_0|`` (as a signed 16-bit number) gives the reliability
``delta = min(d >> rel_shift, 31)``.

Soft output
~~~~~~~~~~~

Each state keeps a register-exchange survivor of 32 positions, each a hard bit
and a 5-bit reliability. Position 0 is the newest bit. At a lane's start every
hard bit is 0 and every reliability 31. For s' with survivor state w and the
other predecessor o::

    hard[s'][0] = b_k = s' >> 2,  rel[s'][0] = 31
    for i = 1..31:
        hard[s'][i] = hard[w][i-1]
        rel[s'][i]  = (hard[w][i-1] != hard[o][i-1]) ? min(rel[w][i-1], delta)
                                                     : rel[w][i-1]

After sample k the best state is the one with the smallest path metric, by
signed 16-bit differences, and the lowest index on a tie. Position 31 of the
best state gives the decision and reliability r of bit k - 31, and its LLR is
``+r`` for a 1 and ``-r`` for a 0.

Positions 0 to 2 of each state are constants and are not stored. Every stored
hard bit and reliability is clocked in every step of a run and of the flush.

Segments
~~~~~~~~

With L = ceil(N / LANES), lane i owns bits ``i*L`` up to but not including
``min((i+1)*L, N)``. It processes samples from ``max(0, i*L - 32)`` (warm-up)
to ``min(N - 1, (i+1)*L + 30)``, and after sample k sends bit k - 31 if that bit
is its own. The last lane reaches sample N - 1 and then flushes: it sends bits
N - 31 to N - 1 from positions 30 down to 0 of the best state after sample
N - 1, skipping any bit that is not its own. Each lane sends its bits in
increasing order. Because N is at least 256, every segment of the two-lane
design holds at least 128 bits, so only the last lane reaches sample N - 1.

Sample and decision memories
----------------------------

Word i of the sector lies in SRAM ``i / 2048`` at address ``i mod 2048``, so the
five 2048x39 SRAMs hold 10,240 words (40,960 samples). The decision SRAM holds
2,048 words. Every word carries a (39,32) SEC-DED code: bits 31:0 are data and
bits 38:32 the check bits. Data bit j has the column h_j, the j-th of the 7-bit
values of weight 3 in increasing order (7, 11, 13, 14, 19, 21, 22, 25, ...), and
check bit i is the XOR of the data bits whose column has bit i set. On a read
the syndrome is the stored check bits XOR the recomputed ones:

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Outcome
   * - 0
     - clean
   * - equal to some h_j
     - data bit j is inverted back, single error
   * - weight 1
     - check bit in error, data used as read, single error
   * - anything else
     - double error, data used as read

The diagnostic register ``ECC_DIAG`` gives two masks of 7 bits. Every write of
a sample word, or of a decision word, stores its check bits XORed with that
memory's mask, so one set bit gives a single error on every word written and
two set bits a double error.

Single errors are corrected by every reader, but counted, and double errors
flagged, only in the retrain pass, which reads once each of the ceil(N / 4)
sample words and ceil(N / 32) decision words that hold samples 0 to N - 1. A
word read by two lanes therefore counts once.

Units
-----

Every unit runs on ``clk`` and takes the synchronized reset ``rst`` (active
high, synchronous) and ``scan_en``, which only goes to its clock gates.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``ddnp_packet_decoder``
     - commands in, responses out, configuration registers, checks and dispatch
   * - ``ddnp_capture``
     - sector framing, write address, SEC-DED encode of samples
   * - ``ddnp_sample_memory``
     - five SRAM wrappers, read arbitration, SEC-DED decode
   * - ``ddnp_decision_memory``
     - ``dec_`` port, one SRAM wrapper, retrainer read port
   * - ``ddnp_secded_encode``, ``ddnp_secded_decode``
     - the (39,32) code
   * - ``ddnp_retrainer``
     - error, LMS updates, bypass, working memory and its host port
   * - ``ddnp_parameter_store``
     - derives w and l, holds and drives every context to the lanes
   * - ``ddnp_lane``
     - sample fetch, branch metrics, ACS, SOVA, LLR buffer
   * - ``ddnp_retry_control``
     - retry sequence, segments, cycle count, abort, completion response
   * - ``ddnp_llr_output``
     - the two LLR slots of the ``llr_`` port
   * - ``ddnp_passthrough``
     - two stages of ``bm_in`` to ``bm_out`` on ``fab_clk``
   * - ``ddnp_clock_gate``
     - wrapper of the kit's ICG cell, open in reset
   * - ``ddnp_reset_sync``
     - two-flop reset synchronizer
   * - ``ddnp_sram_2048x39``, ``ddnp_regfile_32x46``
     - wrappers of the two memory macros

Internal interfaces
~~~~~~~~~~~~~~~~~~~

These signals connect the units. Widths in brackets. A pulse is high for one
cycle.

Read client of the sample memory (client 0 is the retrainer, client 1 + i is
lane i). The client holds ``req`` and ``addr`` until ``gnt``. Read data returns
in request order, a fixed number of cycles (at most four) after ``gnt``, with
``rvalid``. Within one SRAM, the lowest client number wins a cycle; different
SRAMs serve different clients in the same cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction (client view)
     - Meaning
   * - ``req``, ``addr[13:0]``
     - out
     - word index 0 to 10,239
   * - ``gnt``
     - in
     - request taken this cycle
   * - ``rvalid``, ``rdata[31:0]``
     - in
     - corrected data word
   * - ``rsingle``, ``rdouble``
     - in
     - error flags with ``rvalid`` (client 0 only)

The decision memory has one read client (the retrainer) with the same
handshake, ``addr[10:0]``.

Parameter broadcast from the store to every lane: ``par_g0[7:0]``,
``par_g1[7:0]``, ``par_metric_shift[2:0]``, ``par_rel_shift[2:0]``, and for
each context c the slices ``[10*c +: 10]`` of ``par_p1[79:0]``,
``par_p2[79:0]``, ``par_bias[79:0]``, ``par_weight[79:0]`` and
``par_logvar[79:0]``.

Lane job, from retry control: ``start`` (pulse) with ``first_sample[15:0]``,
``last_sample[15:0]``, ``first_bit[15:0]``, ``end_bit[15:0]`` (exclusive) and
``flush``. The lane answers with ``busy``, high from the cycle after ``start``
until its last LLR has left its buffer. LLR stream from each lane:
``llr_valid``, ``llr_ready``, ``llr_value[5:0]``, ``llr_index[15:0]``, with the
usual valid/ready rule: a word moves in a cycle where both are high, and valid
never falls before it moves.

Abort, from the packet decoder to retry control: ``abort``, high while an
``ABORT`` word waits in the command register for a running retry to end. The
decoder holds the word, and takes no other command, until retry control has
handed over its response. Retry control tells the retrainer to stop with
``stop``, a level, and reads back ``remaining[15:0]``, the samples of the
sector not yet taken. It clears the lanes with ``lane_clear``, a register
that the top ORs with the synchronized reset at the lanes' ``rst`` ports, so
the lanes' clock gates open for it as they do for a reset.

Working-memory host port of the retrainer, served only while the retrainer is
idle: ``host_rd_en``, ``host_rd_addr[4:0]``, ``host_rd_data[45:0]`` (one cycle
after ``host_rd_en``), ``host_wr_en``, ``host_wr_addr[4:0]``,
``host_wr_data[45:0]``, ``host_wr_mask[45:0]``. The packet decoder uses it
between retries and the parameter store during a retry; the top selects
between them with the retry-busy flag.

Retry sequence
--------------

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles for N = 37,000, two lanes
   * - accept, copy start set to result set
     - about 12
   * - retrain samples 0 to N-1, with pipeline fill
     - N + about 20
   * - load the store (eight divisions of 12 cycles)
     - 96
   * - lanes: N/2 + 31 (lane 0) or N/2 + 32 + 31 (lane 1), with pipeline fill
     - 18,563 + about 20
   * - drain the LLR buffers and the port
     - about 5
   * - total
     - about 55,750, against the required 56,500 (55,705 measured)

One lane would take N + 31 detect cycles (about 74,200 in all), and a third
lane would wait behind the two-slot ``llr_`` port, so the design has two lanes.
The parameter ``LANES`` (1 to 3) stays in the RTL for trial synthesis. With
three lanes, slot 0 carries lane 0's first LLR, then lane 2's first, and so on
in strict turn, and the rest of lane 0's LLRs once lane 2 has sent its last.
``make bench-lanes`` runs the workload and commands tests at one and three
lanes. Both pass, and a retry takes 74,173 cycles with one lane and 61,868 with
three, against 55,705 with two (``runs/bench_lanes.rst``). The 56,500-cycle
limit applies to two lanes only.

Abort
~~~~~

An ``ABORT`` word (:doc:`interface`) ends a retry at the next point where every
unit is whole. Take E as the edge that takes the word. The decoder's
``abort`` is high from E, retry control registers its response to it at
E + 1, and the units act on those registers at E + 2. By phase:

- Copy and retrain. Retry control raises ``stop``. The copy of all eight
  words always runs, also when it has not begun by E + 2, and the walk then
  starts with no sample. During the walk the retrainer takes no further
  sample, and the samples already taken run through the pipeline and write
  their updates, as after the last sample of a sector. K, the number of
  samples taken, is N - ``remaining`` when the retrainer goes idle. The lane
  jobs' division, which runs for 19 cycles from the start of a retry, is also
  let finish, so that the next retry finds it idle.
- Store load. The eight divisions finish and the store holds the result set,
  but no lane starts.
- Detection. Retry control sets ``lane_clear`` for six cycles, which clears
  both lanes as a reset does: their fetch, pipelines, flush and LLR buffers,
  and ``busy``. A lane can still hand an LLR to the output slots at E + 1 and
  E + 2, and none after E + 2. Six cycles cover the four-cycle read latency of
  the sample memory, so a read granted before the clear returns into a lane
  that is still held. The two output slots are not cleared, and the retry
  ends once they are empty.

Each path ends when retry control enters its response state, with status
``ABORTED``, the phase and the cycle count, and the response is loaded at the
next edge if the response register is empty. The bounds of :doc:`interface`
follow from the longest path of each phase, counted from E with two edges to
see the word and three to end and load the response:

.. list-table::
   :header-rows: 1

   * - Phase
     - Longest wait
     - Edges after E
   * - copy, retrain
     - the lane jobs' division, when the ``ABORT`` follows the ``RETRY`` at
       once (18 edges); otherwise the rest of the copy (8) and the drain (9)
     - 21
   * - store load
     - the whole load, 96 edges
     - 101
   * - detection
     - the clear, 6 edges, and the slots, 1 edge with ``llr_ready`` high
     - 12

The interface states 32 and 200 edges, which leaves room for the RTL's
exact counts. Once the response is loaded, ``stop`` and ``lane_clear`` are
low, the retrainer, the store, the division, the lanes and the output slots
are idle, and the cycle counter waits for the next retry, so every clock gate
but the decoder's is closed. The decoder answers the held ``ABORT`` when the
sequencer takes the retry response, which can be any time later, and its
gates close after that answer. With three lanes, the output's turn goes back
to lane 0 at the start of every detection, so a retry after an abort sends
its LLRs in the same order as on a block that never aborted.

The stop sits in registers ahead of the units that it ends: ``stop`` and
``lane_clear`` are register outputs of retry control, and the decoder's
``abort`` is decoded from its command register and the retry-busy flag. No
gating enable in the lanes, the retrainer's pipelines or the store gains a
term, which keeps the paths that fill the period of the 1.0 GHz grade as
they were. Two terms are added on register-to-register paths with room: the
decoder's execute condition waits while an ``ABORT`` is held, which reaches
the enables of its response, argument and configuration registers (at least
159 ps of slack in synthesis at 1.000 ns), and the OR of ``lane_clear`` with
the synchronized reset sits at the root of the lanes' reset tree.

Size
----

Synthesis of the two-lane design gives 60,740 standard cells with 10,883
flops. Each lane holds about 23,800 cells, of which the branch metrics take
13,500 and the survivor registers 7,200, against the plan's estimate of
19,000 to 28,000 a lane. Layout adds about 780 port buffers, 800 to 900
hold buffers, the clock trees, the router's repair buffers and the taps,
and the routed block holds 69,628 placed cells at 900 MHz and 72,333 at
1.0 GHz (``runs/release_2_3.rst``). The planned size of 51,000 placed cells
is therefore corrected to about 72,000, within the locked ceiling of 102,000.
Release 2.0 took 10% of the standard-cell area out of release 1.3's
implementation (``runs/area_02_recovery.rst``).
runs/synthesis_lanes.rst gives the counts for one, two and three lanes of an
earlier release.

Floorplan
---------

The core is sized from the scan-swapped netlist, which both grades share
(``make outline`` runs ``scripts/derive_outline.py``). With 9,630 um2 of
standard cells and 20,424 um2 of macros (six 20.33 x 166.6 um SRAMs and one
6.08 x 16.8 um register file), 52% utilization needs 57,797 um2. A die width
of 1.3 times its height then gives a core of 274.752 x 210.330 um (779 rows of
5,088 sites) and, with a margin of 2.16 um, a die of 279.072 x 214.650 um
(59,902.8 um2). ``flow/outline.tcl`` holds these rows and sites, so both
grades have the same outline, and each starts at 52.01%. Releases 1.0 to 1.3
had a die of 283.284 x 217.890 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Reason
   * - pass-through stage 1
     - 10 um strip at the west edge
     - next to ``bm_in``
   * - SRAM wall
     - six columns from x = 12 um, mirrored so that the pins face east, with a
       10 um channel east of each column and a 1 um halo
     - the SRAMs' pins all lie on one edge, and the channels take the pin
       wiring
   * - decision SRAM
     - the easternmost column of the wall
     - nearest the retrainer
   * - logic
     - the 83 um band east of the wall, and the bands above and below it
     - lanes, retrainer, store and control
   * - register file
     - in the logic band, a fifth of its width east of the wall, at mid height
     - beside the retrainer
   * - pass-through stage 2
     - 6 um strip at the east edge
     - next to ``bm_out``

The wall is 166.6 um tall in a core of 210.3 um, which leaves 22 um above and
below it for cells and for the north and south pins. The SRAMs' obstructions
cover M1 to M4, so wires cross the wall on M5 to M7. The 288 bus wires enter
on the west edge and leave on the east edge, spread over the whole height, and
cross the wall above its obstruction. The horizontal layer M6 alone has about
2,600 tracks over the wall's height. Layers are left to the router, and no
wire is assigned one by hand.

Pins sit on the edge of their interface: ``clk``, ``rst_n``, ``eq_`` and
``seq_`` on the north edge, ``dec_``, ``llr_`` and ``scan_`` on the south,
``bm_in``, ``fab_clk`` and ``fab_rst_n`` on the west, ``bm_out`` on the east,
on M4 (east and west) and M5 (north and south).

Spare cells
~~~~~~~~~~~

The base layers hold spare cells, so that a functional fix after tape-out
is a change of metal and vias only (see `Metal-only ECOs`_). A fix is taken
to need about 40 gates and 8 flops in any one unit, and more in the control
units, where a functional fix is most likely. ``flow/spare_cells.tcl``
(stage ``5b_spare_cells``, after scan stitching) builds 13 groups of the
same contents:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
   * - inverter
     - ``INVx1``
     - 8
   * - buffer
     - ``BUFx2``
     - 4
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 8 each
   * - AOI21, OAI21, AOI22, OAI22
     - ``x1`` of each
     - 2 each
   * - XOR2, XNOR2
     - ``XOR2x2``, ``XNOR2x2``
     - 2 each
   * - flop without reset
     - ``SDFHx1``
     - 4
   * - flop with reset
     - ``SDFHx1`` with a ``NOR2x1`` of its own on D
     - 4
   * - tie
     - ``TIELOx1``, at most 16 inputs each
     - 8

All are RVT. The kit has no two-input mux, so an AOI22 or OAI22 with an
inverter stands in for one. The design's reset is synchronous and no flop
has a reset pin, so a flop with reset is a spare flop whose D comes from its
own NOR2: one input takes the local branch of ``rst`` and the other the
inverted data. Instances are named ``spare_gNN_KIND_N``, the tie nets
``spare_gNN_tie_N_L`` and the reset gate's output ``spare_gNN_rnor_N_Y``. A
group holds 60 cells in 7.35 um2. Clock gates are not spared. A new enable
is built as a hold mux (an AOI22 and two inverters, since the spare flop
has only QN) in front of a spare flop
on an ungated clock leaf, which the equivalence check proves equal to a
gated register.

Four groups follow the data flow and sit at the centroid of a control unit
after global placement: the packet decoder (``u_decoder``), capture control
(``u_capture``), retry control (``u_retry``) and the status registers
(``u_retry.status_*``, which the decoder reads). The other nine cover the
standard-cell sites outside the memories. Each is put at the sampled site
farthest from every group so far, then moved in 20 rounds to the middle, in
Manhattan distance, of the sites nearest to it, and finally onto the nearest
site outside the pass-through strips, whose flops fill them. Detailed
placement legalizes each group where it stands, within about 5 um of its
centre (20 um for the status group, which lies in the densest logic). The 13
groups hold 520 gates and 104 flops, 780 cells in 95.5 um2, which is 0.92% of
the standard-cell area, within the 1% bound. A fourteenth group would reach
1% of release 2.0's area.

The reach from a standard-cell site to its nearest group, which holds every
kind, is the sum of the x and y distances. ``make check-spares`` samples
every row outside the memories at 1.08 um and fails above 90 um. A control
path can afford the detour to a group and back: with the flow's wire
estimate (32.3 ohm/um, 0.173 fF/um) and an x1 drive at SS (6.4 ps/fF for
``NAND2x1``), a wire of L um costs about 1.1 L + 0.0028 L^2 ps, so a detour
of two legs of 90 um costs about 245 ps. The register inputs of the control
units keep a median setup slack of 287 ps or more at SS at either grade
(``make spare-budget``), so at least half of the control paths take a fix at
the farthest site without repair. The worst control paths keep 62 to 159 ps.
A fix on them needs a group within about 25 um, such as the unit's own, or a
spare ``BUFx2`` (3.2 ps/fF) at the head of each leg, which stretches the
reach to about 45 um.

Every spare input is tied low through a tie cell of its group, and every
output is open. The gates and tie cells are marked do-not-touch, so repair
leaves them alone. The flops are not, because a held flop stops the tree
builder. With their clock pins tied low they are no clock sinks, so the
clock tree is unchanged, and their scan pins are tied low, so they lie
outside the 16 scan chains, which are stitched before the spares exist. In
an ECO, a spare flop's clock pin comes off its tie and joins the nearest
ungated leaf net of its domain (one more CLK pin on a leaf buffer), its D
comes from the fix's logic directly or through its NOR2, and its scan pins
stay tied, so an ECO flop is never scanned. The scan description and
``scripts/scan_chains.py`` leave the spare flops out, and the clock-gating
share counts every idle spare flop as an ungated compute flop. The spares'
leakage and their effect on the IR drop are in ``runs/release_2_1.rst``.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
   * - M5
     - straps, also over the SRAMs to reach their M4 supply pins
     - 0.12, 5.4
   * - M5 over the register file
     - straps of a macro grid that feeds the 32x46 register file
     - 0.12, 1.08
   * - M6
     - straps
     - 0.288, 5.4
   * - M7
     - straps that join M6 to M8, below the kit's largest M7 width of 0.64 um
     - 0.544, 10.8
   * - M8
     - straps
     - 1.6, 21.6
   * - M9
     - straps, which are the block's supply pins
     - 1.6, 21.6

Vias from M6 to M7 use a cut pitch of 0.078 um and those above M7 0.114 um,
because the default via arrays break the kit's 45 nm cut spacing there.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Domain
   * - ``clk``
     - 1.111 ns (900 MHz grade), 1.000 ns (1.0 GHz grade)
     - 10 ns
     - every register but the pass-through, and all seven SRAMs
   * - ``fab_clk``
     - 1.667 ns
     - 10 ns
     - the two pass-through stages

The clocks are asynchronous and no signal crosses between them. Clock gates
are instantiated in the RTL through ``ddnp_clock_gate``, whose enable is the
unit's enable OR the synchronized reset, and whose test enable is ``scan_en``.
At least 90% of the compute-domain flops sit behind a clock gate; the
pass-through stages are not counted.

The root of each clock tree is a BUFx12f, which the tree builder takes as
given. The memories join the compute clock's root net after the tree is built,
and a root that the builder sizes for the tree alone drives them with a slow
edge that delays every register's clock as well.

The seven memories hang just below the root buffer of the compute clock's
tree, so they are clocked before the registers that write into them. Their
inputs then meet the 50 ps hold of their views without hold buffers, and
their writes keep at least 165 ps of setup at SS. Each memory clock pin has
a BUFx6f of its own in the channel beside it, 1.5 um from the macro edge, so
that the pin sees a short wire and a sharp edge. Where the pin lies more than
40 um from the root buffer, a BUFx12f beside the root drives the long wire,
and a further BUFx12f splits any wire longer than 150 um (the register file,
190 um from the root, has two). The way runs along x from the root through
the north strip and then down to the pin. Every memory clock pin is then
within the 60 ps of the register clock pins at TT (34.5 ps at most, ``make
review-memory-clocks``), and 53.4 ps at most at SS (``make review-layout``).
A memory pin put straight on a tree net slowed the flops there by up to
170 ps, and one buffer at the nearest flop, driven from the root net, left
sample memory 0's clock pin at 124.9 ps at SS in release 2.0.

Speed grades
------------

The block comes in two speed grades, built from the same RTL, testbench,
floorplan and pins. The 900 MHz grade (release 1.0) serves a 3.6 Gb/s channel
and the 1.0 GHz grade a 4.0 Gb/s channel, each at a quarter of the channel
rate. The grades are pin-compatible, so you can replace one by the other
without changing the chip's floorplan or wiring.

.. list-table::
   :header-rows: 1

   * - Port group
     - Share of the period
     - 900 MHz grade
     - 1.0 GHz grade
   * - ``clk`` period
     -
     - 1.111 ns
     - 1.000 ns
   * - equalizer inputs (``eq_``)
     - 40%
     - 444 ps
     - 400 ps
   * - sequencer inputs and outputs (``seq_``)
     - 50%
     - 556 ps
     - 500 ps
   * - decision write-back and LLR ports (``dec_``, ``llr_``)
     - 45%
     - 500 ps
     - 450 ps
   * - scan ports in function mode (``scan_``)
     - 50%
     - 556 ps
     - 500 ps
   * - buffer-manager bus (``bm_``), on ``fab_clk``
     -
     - 833 ps
     - 833 ps

``constraints/grades.tcl`` holds this table, and the constraints take the
grade's row by the variable ``GRADE``. Every other target is the same in both
grades:

- Setup at SS (0.63 V, 100 C) with 5% OCV, and 30 ps of setup uncertainty on
  ``clk``. Hold at SS and FF with 8 ps. ``fab_clk`` at 600 MHz with 50 ps.
  Scan shift at 100 MHz in 16 chains.
- Release 2.0's outline, a die of 279.072 x 214.650 um (59,902.8 um2, at
  most 61,800 um2), with the same pin names, layers, edges, order and places.
- SLVT cells at most 28% of all cells.
- Static IR drop within 3% per rail, with the SRAM power of the grade's clock:
  3 mW per 2048x39 SRAM and 0.5 mW per 32x46 register file at 900 MHz, and
  3.34 mW and 0.56 mW at 1.0 GHz.
- At TT and the grade's clock, standard-cell power with no sector activity at
  most 14%, and with capture alone at most 30%, of re-detect power, the
  pass-through excluded. At least 90% of the compute flops behind clock gates.
- A retry of a 37,000-bit sector with two lanes in at most 56,500 cycles
  (62.8 us at 900 MHz, 56.5 us at 1.0 GHz), at most 102,000 placed cells, and
  seven SRAMs.

You select the grade for every make target with ``GRADE=900mhz`` (the
default) or ``GRADE=1ghz``. Each grade builds in ``build/GRADE`` and is signed
off by its own configuration, ``signoff/vardar_ddnp.toml`` or
``signoff/vardar_ddnp_1ghz.toml``. The 1.0 GHz configuration holds the pins,
their order and the outline to the 900 MHz layout with sign-off's frozen
check, so that layout is built first.

The two grades differ only in the constraints that synthesis and layout work
to. Synthesized against 1.000 ns, the netlist takes more SLVT and LVT cells on
the lanes' branch metrics and add-compare-select paths, and the layout flow
closes it with the same scripts and settings.

Resets
------

Each domain has its own active-low reset (``rst_n``, ``fab_rst_n``), taken
through two flops of its own clock. Every other register resets synchronously,
because the kit's scan flops have no asynchronous reset. A reset pulse must be
at least four cycles of its clock wide.

A compute reset clears every compute register, ends the running command with
no response (a retry, and an ``ABORT`` waiting for it), closes an open write-back, disarms capture, and marks the captured
sector and the decisions invalid. SRAM contents are kept, and the working
memory takes no write while the reset is asserted, so a parameter write taken
at edge 1 of a reset is lost like any other transfer. A fabric reset
clears both pass-through stages to zero and touches nothing else. Every clock
gate is open while its domain's reset is asserted, so the reset reaches flops
behind a gate that is closed at the time. Ready and valid outputs are the AND
of their register and the inverted synchronized reset. :doc:`interface` gives
the edge counts.

Modes
-----

``func`` holds ``scan_en`` at 0. ``shift`` holds it at 1 with both clocks at
100 MHz. Scan uses 16 chains of mux-D scan flops, stitched by location after
the first global placement: 14 chains of compute flops and 2 of pass-through
flops, never mixed. ``scan_in`` and ``scan_out`` stand in the RTL, with the
outputs tied low until stitching. The sign-off modes hold ``scan_en`` by case
analysis. The flow's own constraints leave it free with an input delay, because
the timer passes no clock edge through a gate whose test enable is held at 1,
and the shift paths behind the gates would otherwise get no hold repair.

The design is flat, so there is one level and no flat-timing script across
levels.

Layout flow
-----------

The layout runs as one script a stage, each reading the database that the
stage before it saved. A stage runs again only when the content of one of its
inputs changes: its script, the flow's settings, the constraints or the
database before it. ``make layout_final`` runs every stage that is out of date
and merges the GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - 1_floorplan
     - flow/floorplan.tcl
     - the fixed outline, macros, pins, rows and taps
   * - 2_scan_swap
     - flow/scan_swap.tcl
     - every flop swapped for its scan twin
   * - 3_pdn
     - flow/pdn.tcl
     - power grid from M1 to M9
   * - 4_global_place
     - flow/global_place.tcl
     - global placement
   * - 5_scan_stitch
     - flow/scan_stitch.tcl
     - 16 chains stitched by location
   * - 5b_spare_cells
     - flow/spare_cells.tcl
     - 13 groups of spare cells, inputs tied low
   * - 6_detail_place
     - flow/detail_place.tcl
     - legal placement and repair
   * - 7_clock_tree
     - flow/clock_tree.tcl
     - port buffers, clock trees, memory clock buffers below the root, setup
       and hold repair
   * - 8_global_route
     - flow/global_route.tcl
     - global routing, repair on the routes, antennas
   * - 9_detail_route
     - flow/detail_route.tcl
     - detailed routing, fill, router check and extraction
   * - 10_eco
     - flow/eco.tcl
     - post-route repair, final views

ECO stage
~~~~~~~~~

The ECO stage reads the routed database with the parasitics that detailed
routing extracted. It times the ``func`` and ``shift`` modes at SS and FF, and
the flow's own constraints, in which ``scan_en`` is free, at both corners. Each
mode is read over the flow's constraints with ``sdc_scan_en_free`` cleared, so
that it holds ``scan_en`` by its own case analysis (0 in ``func``, 1 in
``shift``), and the stage fails when the timer finds another value on the port.
The flow's constraints are then read back. When
a setup, hold, slew, capacitance or fanout violation is found, or the edits add
cells, it removes the fill and locks every unchanged cell. Added cells are
legalized first, so that the repair times them where they stay. It then repairs
setup with a margin of 10 ps for the wires that routing changes again and hold
to 3 ps (``eco_hold_margin``), since the flow reads hold up to 2.2 ps better
than sign-off, frees the cells that the repair resized, and legalizes, so that only
new and resized cells move. The repair may spend area on setup, which the
tool settings in ``tools/`` allow. The nets of every changed
cell are then routed again by incremental global and detailed routing, and the
fill is put back. When nothing needs repair the routes are left as they are.
The stage then checks the router's violations, the macros, the supplies and the
constraints, writes ``final.odb``, ``final.def`` and ``final.v``, extracts
``final.spef`` and times the design again. Where a slack is still negative or
a flow hold below the 3 ps aim, up to two more rounds repair on the extracted
wires, with the cells of the round before locked, and route the changed nets
again. It prints the changes by class (buffers, delay cells, inverters and
logic, each added, removed, resized or moved) and a table of the figures
before and after, and fails when a violation or a router violation is left.
The end is judged against 0 ps of hold, because a flow hold between 0 and
3 ps is no violation of the flow or of sign-off. ``reports/eco_after_worst_setup_ss.rpt``
and ``reports/eco_after_worst_hold_ff.rpt`` list the 20 worst ends of ``clk``.

``make eco_test_cases`` shows both outcomes on copies of the routed database.
``tests/cases/eco_weak_path.tcl`` swaps the data cells of the 20 worst setup
paths to RVT, and the stage must repair them. ``tests/cases/eco_weak_path_held.tcl``
does the same and marks the cells and nets ``dont_touch``, and the stage must
fail. ``make eco_hold_test_cases`` holds a copy with its flow hold between 0
and 3 ps, where the stage must pass, and one below 0 ps, where it must fail
(``tests/cases/eco_hold_band.tcl`` and ``eco_hold_below.tcl``).
``make eco_mode_case_test_case`` keeps ``sdc_scan_en_free`` set through the
mode reads (``tests/cases/eco_mode_scan_en_free.tcl``), and the stage must stop
on the missing case analysis of ``func``.

A later ECO starts from the same routed database. You write its edits as a Tcl
file of OpenROAD commands and name it in ``ECO_EDITS``:

.. code-block:: sh

   make layout_final LAYOUT_DIR=build/eco/NAME ECO_EDITS=eco/NAME/edits.tcl

The frozen stages are rebuilt in that folder from the frozen scripts and give
the frozen database, and the ECO stage sources the edits before it times the
design. Incremental global routing is already open then, so the edits need no
routing commands of their own.

- A timing ECO needs no edits, or only cell swaps and buffers, which the stage
  then legalizes and routes.
- A metal-only ECO rewires existing cells, the spare cells among them. The
  edits add the name of every net they rewire to the list ``eco_nets``, and
  the stage routes those nets again. `Metal-only ECOs`_ gives the stage that
  maps an RTL patch onto the spare cells.
- A functional ECO applies an RTL patch from ``eco/`` to a copy of the RTL,
  synthesizes the copy, and copies the changed registers' fan-in cones into the
  database in its edits. The synthesized copy then stands as the netlist of
  that ECO's own sign-off configuration, with a ``[frozen]`` table and the same
  limits.

Functional ECOs
~~~~~~~~~~~~~~~

A functional ECO starts from the routed layout of a release, whose commit
``ECO_START_COMMIT`` names (release 2.3's ``2fc4b00`` unless you set it). The current sources and scripts
rebuild its layout in ``build/GRADE`` (``make eco-start``), and ``make
eco-start-check`` also builds the release commit itself in
``build/eco_start/GRADE`` and fails unless the synthesized netlist,
``9_detail_route.def`` and ``final.def`` are the same byte for byte. You put
the RTL change as one or more patches in ``eco/NAME/`` (``ECO_PATCH_DIR``
names another folder) and run, for each grade:

.. code-block:: sh

   make eco-synth eco-edits eco-layout eco-equiv eco-scan ECO=NAME GRADE=900mhz

With ``ECO=NAME`` set, ``make signoff``, ``make handoff`` and ``make
check-own`` judge the ECO's layout with ``signoff/vardar_ddnp_NAME.toml`` or
``signoff/vardar_ddnp_1ghz_NAME.toml``, which you write from the mainline
configuration with the ECO's design description, layout and ``[frozen]``
table (``make eco-frozen``). ``make eco_functional_test_case`` runs the chain
on the mainline layout with the trial patch ``tests/cases/eco_trial.patch``,
and ``make signoff`` runs it every time. Release 1.2's ``ABORT`` function was
made this way and now stands in the mainline sources.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
     - Result in ``build/eco/NAME``
   * - ``eco-source``
     - copies ``rtl/``, ``model/``, ``models/``, ``tb/``, ``tests/bench``,
       ``tests/model`` and ``design.json``, applies the patches, and writes
       the grade's design description for the copy
     - ``GRADE/src/``, ``GRADE/design.json``
   * - ``eco-synth``
     - synthesizes the patched copy as ``make synth`` does
     - ``GRADE/synth/``
   * - ``eco-edits``
     - writes the start's netlist from its routed database and runs
       ``scripts/eco_patch.py``
     - ``GRADE/edits/edits.tcl`` and ``edits.log``
   * - ``eco-layout``
     - runs the ECO stage with those edits on a copy of the start's
       ``9_detail_route.odb``, then merges the GDS
     - ``GRADE/layout/``
   * - ``eco-equiv``
     - proves the routed netlist equal to the patched synthesis
     - ``GRADE/equiv/``
   * - ``eco-frozen``
     - writes the ``[frozen]`` table of the ECO's configuration from the
       stage's change list into ``signoff/``; ``eco-frozen-check`` fails
       when the committed table differs
     - ``GRADE/*_frozen.toml``
   * - ``eco-full-flow``
     - runs every layout stage from the floorplan on the patched synthesis,
       then sign-off's ``slack`` and ``electrical`` checks on that layout
     - ``GRADE/full/``
   * - ``eco-scan``
     - runs the project's scan check on the ECO layout: describes the chains
       of the routed netlist and shifts through each
     - ``GRADE/handoff/`` and ``GRADE/checks/``

Each target runs again only when the content of its inputs changes.

``scripts/eco_patch.py`` gives every net of the new netlist, of the old one and
of the layout a function: a structural number, with buffers passed through and
registers (by name without the kind that synthesis appends), ports, macro
outputs, clock gates and constants as leaves, and a signature from 6,144
simulated patterns, of which a third have mostly 0 or mostly 1 at each leaf. The
layout must have the old netlist's function at every register, clock gate,
macro input and output port, or the script stops. An endpoint of the new netlist
whose function the layout lacks gets its new cone. The cone reuses every
layout net of the same structure, or of the same signature on the same leaves
where the signature is not near a constant, and takes the nearest such net. The
rest is copied from the new netlist, with synthesis' buffers left out, and
each new cell is placed at the centre of the cells it connects to. Nets are
found by function in the layout itself, because the layout's repair keeps cell
names but may move inverters across a cell.

A new flop is the scan twin of its synthesized flop. It takes its clock from the
nearest leaf net of its clock's tree, its scan enable from the nearest scan
flop's, and its place in the chain in front of the nearest chained flop of its
clock, so every chain stays whole. A new clock gate takes the nearest leaf net of
the compute clock. A constant gets a tie cell of its own. Registers and clock
gates that the new netlist lacks are removed, and their chain is joined around
them. Every start cell that then drives nothing is removed, down its cone. The
script prints the counts of cells added and removed, the changed, new and
removed registers and the nets touched, and the name of each removed start
cell.

The signatures can miss a difference that only a rare condition shows, so the
proof of ``eco-equiv`` decides. The ECO stage writes
``reports/eco_changes.txt``, which names every added, removed, resized and
moved cell: the removed and resized ones go under ``except`` in the ECO's
``[frozen]`` table.

``make eco_functional_test_case GRADE=900mhz`` runs the chain on
``tests/cases/eco_trial.patch`` in ``build/GRADE/eco_trial``. The trial adds a
retry count behind an existing clock gate and shows it in the response, and
drops the saturation of the reported corrections, so it changes registers' cones,
adds registers and removes cells. The test fails unless the layout is legal and
routed without a router violation, meets the stage's timing, is proved equal to
the trial's synthesis and shifts through every chain.

Metal-only ECOs
~~~~~~~~~~~~~~~

A metal-only ECO changes the function of a routed layout without touching its
base layers. Every cell, fill cell and tap stays where it is, as it is, and
only wires and vias change. The new logic is built from the spare cells that
``5b_spare_cells`` placed, and the cones that the change leaves unread stay in
place. The start is the routed layout of the release that
``METAL_ECO_START_COMMIT`` names (release 2.3's ``2fc4b00`` unless you set
it). Every release from 2.1 holds spare cells in its base layers. You put the RTL change as patches in ``eco/NAME/``, as for a
functional ECO, and run for each grade:

.. code-block:: sh

   make eco-metal-synth eco-metal-edits eco-metal-layout ECO=NAME GRADE=900mhz

.. list-table::
   :header-rows: 1

   * - Target
     - Work
     - Result in ``build/eco/NAME/GRADE``
   * - ``eco-metal-start-check``
     - builds ``METAL_ECO_START_COMMIT`` as ``eco-start-check`` does, compares
       it with the start, and fails unless the start's ``final.def`` holds
       spare cells
     - the start's sha256
   * - ``eco-metal-synth``
     - synthesizes the patched copy as ``eco-synth`` does, which gives the
       equivalence reference, and a second time onto the start's spare
       masters alone, without clock gating
     - ``synth/``, ``metal/synth/``
   * - ``eco-metal-edits``
     - maps the changed cones onto free spare cells with
       ``scripts/eco_spare_map.py``
     - ``metal/edits/edits.tcl`` and ``edits.log``
   * - ``eco-metal-layout``
     - runs ``flow/eco_metal.tcl`` with those edits on a copy of the start's
       ``final.odb``, then merges the GDS
     - ``metal/layout/``

The settings are make variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``METAL_ECO_START_COMMIT``
     - release 2.3's commit
     - the release whose layout the ECO edits
   * - ``METAL_ECO_START_LAYOUT``
     - ``build/GRADE/layout``
     - folder of the start's ``final.odb``, ``final.def``, ``final.v`` and
       ``final.spef``
   * - ``METAL_ECO_START_SYNTH``
     - ``build/GRADE/synth/vardar_ddnp.v``
     - the start's synthesized netlist
   * - ``METAL_ECO_REACH``
     - ``SPARE_REACH_LIMIT`` (90)
     - the farthest a spare may lie from its cone's anchor (um, Manhattan),
       which `Spare cells`_ derives from the control paths' slack
   * - ``ECO_PATCH_DIR``, ``ECO_PATCHES``
     - ``eco/NAME``, its ``*.patch``
     - the RTL change

Mapping
^^^^^^^

The map compares the layout's netlist with the reference as the functional
ECO's generator does. An endpoint is rebuilt when the signature of one of its
pins differs from the layout's. A pin whose signature is the layout's is left
as it is even where its structure differs, because resynthesis settles the
RTL's near-constant decode terms differently, and sign-off's ``equiv`` check
decides there. The rebuilt cones come from the spare
netlist, whose pins must have the reference's signatures. A cone reuses every
layout net of the same structure or signature, and the complement of a net
through a spare inverter, so only the new logic is taken from spares.

Each cone has an anchor: the changed register, the buffer of a changed port, or
the centre of the placed cells that a new cone meets. Every cell of the cone
takes the free spare of its master that lies nearest the cells it connects to,
within ``METAL_ECO_REACH`` of the anchor. Where AOI, OAI, XOR or XNOR spares run
short within reach, the map rebuilds the gate from NAND2, NOR2 and INV spares.
A new flop whose D is a NOR2 of the cone takes an ``rdff`` spare and that
NOR2 becomes its reset gate, and any other new flop takes a ``dff`` spare. A
spare flop stays outside the scan chains, with SE and SI tied low.

A spare flop's clock is the nearest leaf net of its clock's tree that clocks
other flops, below buffers only, so it is never gated. A new register behind a
clock gate, and a changed one whose clock changes, therefore get a hold mux in
front of D from the gate's enable, ``AOI22(enable, ~D, ~enable, QN)``, and the
free-running clock. Registers that the patch removes stay in the layout unread.

Stage
^^^^^

``flow/eco_metal.tcl`` reads the start database and its parasitics, and times
``func`` and ``shift`` at SS and FF, each read as the ECO stage reads it. It
records the master, place, orientation and status of every instance, fill and
taps included, sources the edits, and routes every net that they touch again
by incremental global and detailed routing. Spare cells and their tie nets are held against change, so the edits
lift that hold for each pin that they move and set it again. The stage then
writes ``final.odb``, ``final.def`` and ``final.v``, extracts ``final.spef``
and times the design again. It prints the spares used by kind and group, the
length of the rerouted nets before and after, and the slack of each mode and
corner before and after.

The chain fails when:

- a cone needs more spares of a kind than are free within reach
  (``the patch needs N spare KIND within R um of ANCHOR, M are free``);
- the cone needs a master that no spare has, or the patch adds a clock gate;
- a register sits behind two clock gates;
- the spare netlist and the reference disagree at a rebuilt endpoint;
- the edits or the router add, remove, move or resize any instance;
- a mode leaves ``scan_en`` at another value than its case analysis gives;
- the router leaves a violation, any slack is negative after extraction, or
  there are more slew, capacitance or fanout violations than in the start.

The stage does no repair, since a repair would need new cells. A path that
misses must be met with other spares, a shorter reach or another form of the
change.

The ECO is judged by its own sign-off configurations, such as
``signoff/vardar_ddnp_spare_trial.toml`` and
``signoff/vardar_ddnp_1ghz_spare_trial.toml``. Each names the ECO's design
description, the reference as ``files.synth``, the ECO's layout, and a
``[frozen]`` table whose ``start`` is the start's ``final.def`` with ``keep =
["base_layers", "pins", "outline"]``.

``make eco_metal_test_case`` runs the chain on
``tests/cases/spare_trial.patch``. It holds an ``ABORT`` for the rest of the
retry through a new free-running register with reset and a new register behind
the cycle counter's clock gate, so it rebuilds a changed register's cone and
uses an ``rdff`` spare, a ``dff`` spare and a hold mux.
``make eco_metal_reach_test_case`` gives the map
``tests/cases/spare_trial_parity.patch``, whose 32-bit parity needs more spares
than lie within reach of the response register, and must see it fail on the
count. ``make eco_metal_moved_test_case`` runs the stage on
``tests/cases/spare_edits_moved.tcl``, which moves a spare inverter by one
site, and must see it fail before routing.

Transfers at the edges of a reset
=================================

Each reset is synchronized by two flops of its own clock, so the logic behind a
port goes on working for two more edges after the pin falls. The interface page
counts the rising edge that first samples ``rst_n`` low as edge 1. The
synchronized reset asserts after edge 2, and a transfer at edge 1 or edge 2 may
be accepted but is then lost in the reset. These runs add that rule to the
``reset_compute`` and ``reset_fabric`` tests of the testbench, together with a
reset while a response waits in the response register.

Cases
-----

The testbench counts the edges of every compute reset. At edges 1 and 2 it
still records what the block takes, but gives none of it to the model, so that
anything the block keeps from such a transfer shows up as a mismatch later. In
every case the first command after the reset is sent in the first cycle that
the interface allows (after edge 3 of the release). It must be taken at the
next edge and is checked against the model.

.. list-table::
   :header-rows: 1

   * - Case
     - Offered at the reset
     - Checked after the reset
   * - Parameter write and decision word, edge 1 and edge 2 (two resets)
     - ``PARAM_TAPS`` to word 30 and a decision word into an open write-back
       that holds 5 of 20 words, both at the chosen edge
     - both were taken; word 30 reads back as before the reset; status
       register 1 shows no words and no valid decisions
   * - Status command and LLRs, edge 1 and edge 2 (two resets)
     - a retry of 256 bits with ``llr_ready`` held low until both slots wait,
       then ``llr_ready`` high and a ``STATUS`` command at the chosen edge only
     - both LLRs moved and matched the model; no response to the command, no
       retry response and no further LLR in the next 300 cycles
   * - Response held in the response register
     - a ``STATUS 4`` response held by ``seq_rsp_ready`` low, with masks set
     - no stale response; ``STATUS 4`` after the reset reads the cleared masks
   * - Marked bus word, edge 1 and edge 2 of a fabric reset (two resets)
     - a 288-bit word that random data never repeats, at the chosen edge, with
       the compute side in a retry of 4,096 bits (first reset while the
       retrainer runs, second while the lanes send LLRs)
     - the edge-1 word leaves on ``bm_out`` once, two edges later as usual; the
       edge-2 word never leaves; the retry's LLRs and response match the model

The existing model checks go on in every case, and every new check calls
``$error`` with a message that names the case and the edge.

Commands
--------

You can repeat every run below from the project root::

    BENCH_BUILD=build/tbwork/rtl tests/bench/run_bench.sh
    BENCH_BUILD=build/tbwork/rtl tests/bench/run_bench.sh reset_compute 5
    BENCH_BUILD=build/tbwork/rtl tests/bench/run_bench.sh reset_fabric 5
    signoff run signoff/vardar_ddnp.toml --only gatesim -j 4 --out build/tbwork/gatesim

The script now passes ``+verilator+error+limit+50``, so that a run lists every
miss instead of stopping at the first ``$error``. The sign-off command stops at
the first one.

Results
-------

On the RTL, nine of the ten runs pass and ``reset_compute`` fails, for seed 6
and for seeds 101 to 105 alike::

    FAIL  test=reset_compute,seed=6   0.32 s  ([6904000] %Error: vardar_ddnp_tb.sv:265:
          Assertion failed in vardar_ddnp_tb.fail: [6214] response to 6000001e is 60032338,
          expected 600e6c65 under mask ffffffff)
    %Error: ... [6214] PARAM_TAPS taken at edge 1 of the reset wrote working-memory word 30:
          read 60032338, before the reset 600e6c65
    pass  test=reset_fabric,seed=7    0.44 s
    pass  test=reset_fabric,seed=101 to 105

These two messages are the only errors in each failing run. The other three
compute cases pass, and the fabric reset prints::

    fab edge 6846: word taken at edge 1 of the fabric reset seen 1 times on bm_out
    fab edge 8836: word taken at edge 2 of the fabric reset seen 0 times on bm_out

The gate-level check of the sign-off command ran the ten runs on the
synthesized and the routed netlist, each from three random starts and from all
ones, in 1,019 s::

    FAIL  gatesim      18 of 20 items passed, 1019 s
        fail synth/test=reset_compute,seed=6: fails from seed1, seed2, seed3, ones
        fail final/test=reset_compute,seed=6: fails from seed1, seed2, seed3, ones

Every failure stops at the same message at cycle 6214. To see the later cases
on gates, ``reset_compute`` was run again from the check's own ``.cmd`` files
(start ``seed1`` and ``ones``, both netlists) with the higher error limit. Each
run reports exactly the two errors of the edge-1 parameter write, so the
edge-2, LLR and held-response cases pass on both netlists. ``reset_fabric``
passes on both netlists from all four starts.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``reset_compute``, RTL
     - pass, 0.23 s
     - fail (edge-1 parameter write), 0.32 s
   * - ``reset_fabric``, RTL
     - pass, 0.22 s
     - pass, 0.44 s
   * - gate level, 20 items
     - 20 pass
     - 18 pass, ``reset_compute`` fails on both netlists

The miss
--------

A ``PARAM_TAPS`` taken at edge 1 reaches the working memory. The decoder
executes it in the cycle after edge 1 and registers the write enable at edge 2
(``rtl/ddnp_packet_decoder.sv``, line 360), before the synchronized reset
asserts. The enable then goes through ``rtl/vardar_ddnp.sv`` (line 273) and the
retrainer's idle branch (``rtl/ddnp_retrainer.sv``, line 278) to the 32x46
memory with no reset term, so the memory is written at edge 3 while the reset
is asserted. The memory is not cleared by a reset, so the write stays. The same
command at edge 2 is lost, because the dispatch registers are cleared at
edge 3. The interface says that a transfer at edge 1 is lost, so either the
write enable of the working memory must be masked by the synchronized reset or
the interface must say that a parameter write taken at edge 1 may still land.
The case stays in the testbench and fails until one of the two is done. The
RTL was not changed here.

After the RTL change
--------------------

The working memory's write enable is now ANDed with the inverted synchronized
reset in the retrainer, and the specification says that a parameter write
taken at edge 1 is lost. With that change every run passes on the RTL::

    pass  test=reset_compute,seed=6          0.31 s
    pass  test=reset_fabric,seed=7           0.45 s
    total run time 9.72 s, 0 of 10 runs failed
    pass  test=reset_compute,seed=101 to 105
    pass  test=reset_fabric,seed=101 to 105

The synthesized and routed netlists under ``build/`` were made before the
change, so the gate-level check was not run again at that point. The whole
sign-off run ``signoff_04_release`` synthesized and routed the changed RTL and
ran the gate-level check on both new netlists with the current bench::

    PASS  gatesim      20 of 20 items passed, 1295 s

Checks shown to fail
--------------------

Each new check was made to fail once by a temporary edit of its expectation in
a copy of the testbench under ``build/tbwork/neg``, built and run there, and
not committed. The edits were: the taps read back before the reset, the
status 1 word count (1 instead of 0), the number of commands and LLRs taken at
the edge, the number of LLRs after the reset, the retry-running bit of the
first status, the masks read after the held response (a second copy,
``build/tbwork/neg2``), the test of the first access, the number of bus marks
checked, and the bus edge at which each marked word must leave. Every edited
check printed its ``$error``, for example::

    [6257] write-back not cleared after a decision word at edge 2: status 1 reads b0000000
    [8043] 0 LLRs of the aborted retry moved after the reset
    [8062] first response after the reset is b0000000, expected b0000000 with the masks cleared
    fab edge 8836: word taken at edge 2 of the fabric reset was on bm_out 0 times, expected once

A message that quotes its expectation still quotes the unedited one, because
only the comparison was edited.

Not covered
-----------

Release 1.2's testbench covers every case below but the first gate-level
note, in its ``reset_edges`` run (``runs/bench_abort.rst``). The list stands
as it was for release 1.1.

- The contents of the decision memory after a decision word at edge 1 or
  edge 2. They cannot be seen at the ports, because a retry reads only words
  that a later write-back has written again. Only the word count is checked.
- Equalizer words at edges 1 and 2 of a compute reset. They have no handshake,
  and the reset makes the sector invalid.
- A response that moves at edge 1 or edge 2 (``seq_rsp_ready`` rising at the
  edge). The held response is only checked to be gone after the reset.
- A fabric reset and a compute reset at the same time, resets shorter than four
  cycles, and resets in shift mode.
- The first gate-level check ran with the bus checker before one message was
  reworded (the word count message now names the edge). No check changed, and
  the release run used the reworded bench.

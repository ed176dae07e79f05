Testbench runs for the ABORT command
====================================

Release 1.2 adds ``ABORT`` (opcode 13) as a functional ECO. Its RTL, model and
testbench changes are the patches in ``eco/abort/``, which ``make eco-source``
applies to a copy of the sources under ``build/eco/abort/src``. The
testbench changes were written from :doc:`../doc/interface` and the
specification, not from the RTL.

Changes to the ten release 1.1 runs
-----------------------------------

Two expected outcomes changed with the specification, each in a commit of its
own on the ECO's branch before the patch was made:

- ``commands`` sent opcode 13 as an unknown opcode. It now sends 14.
- ``commands`` read ``STATUS 5`` as out of range. Register 5 now exists, so the
  test reads it and takes register 6 as the one out of range.

The ``compute_reset`` task now waits until the block has counted the reset,
because a pulse shorter than the synchronizer could let it return before the
reset acted. Each test also runs in a process of its own: with the two new
tests in one function the bench took 986 s to build in Verilator, and 90 to
120 s once split. The other runs are unchanged and give the same results,
with the workload at 55,705 cycles.

New runs
--------

``+test=abort +seed=11`` works through every case of the interface's Abort
section on sectors of 1,024 to 2,048 bits, with a single error injected into
every sample and decision word so that status register 2 has something to
count:

.. list-table::
   :header-rows: 1

   * - Case
     - Checked
   * - no retry running, capture armed or running, write-back open
     - ``OK``, and status registers 0 to 5 read the same before and after
   * - copy phase, into another set and in place
     - K = 0, the start set in the result set
   * - retrain phase, 300 and 760 edges in, and two ``ABORT`` words in a row
     - 0 < K < N, K one for one with the ``ABORT``'s edge (K = 290 and 750)
   * - store load
     - K = N, phase 2, no LLR
   * - detection after 200 LLRs, with ``llr_ready`` held low, in the drain,
       at the edge of the last LLR and one edge earlier
     - ``ABORTED`` in phase 3, or ``OK`` with full data at the last LLR's
       edge; at most two LLRs a slot after ``llr_ready`` rises
   * - response register full
     - the ``ABORT`` is not taken until the response leaves; LLRs keep moving
   * - ``ABORT`` at edges 1, 2 and 3 of a compute reset and in the first cycle
       after one
     - lost at edges 1 and 2 with no response and no LLR; not taken at edge 3;
       ``OK`` afterwards

Every retry case checks exactly one ``RETRY`` response and then ``OK``; the
phase, bits 23:19 and the cycle count against the edges that the testbench
counts; the bound (21, 13, 47 and 8 edges were seen against 32 and 200);
every LLR against the model by bit index, none after the response; status
registers 0, 2, 3 and 5; all 96 parts of the working memory read back with
``PARAM_READ``; and a second ``RETRY`` from the aborted result set, bit-exact
to the model.

``+test=reset_edges +seed=12`` covers the reset cases that
``runs/bench_reset_edges.rst`` listed as covered by no test: equalizer marks
at edges 1 and 2, a held response that moves at edge 1 and at edge 2, a
decision word at edges 1 and 2, ``rst_n`` and ``fab_rst_n`` low for one, two
and three cycles, a pulse between two clock edges, both resets together and a
reset in shift mode. After each compute reset it reads status registers 0 to 5
and runs a retry from the reset values.

Results
-------

On the ECO's RTL, every run passes (run times on a shared machine)::

    workload 2.48 s (55,705 cycles)   idle 0.17 s        capture 0.57 s
    backpressure 4.48 s               commands 0.51 s    reset_compute 0.43 s
    reset_fabric 0.52 s               ecc 0.44 s         lengths 2.61 s
    convergence 1.41 s                abort 2.31 s       reset_edges 0.56 s

All twelve take 10 to 17 s together. ``abort`` and ``reset_edges`` also pass
for seeds 101 to 105. ``make bench-lanes`` runs the workload, commands and
abort tests at one and three lanes, and all pass (74,173 and 61,868 retry
cycles). ``make bench-lanes`` of the release's make rules, which runs the
patched copy's lane script, passed the same three runs at both lane counts
afterwards. The model's self-test passes.

Before the interface said how many LLRs a slot can still move, the abort run
failed one case and stood in ``tb/pending``::

    ABORT in detection with llr_ready held low: 4 LLRs moved after llr_ready
    rose, expected 2, the LLRs on llr_valid when the ABORT was taken

The port holds two LLRs a slot, the offered one and one in its skid register.
The interface now says so, the test checks at most two a slot, and the row
was removed.

Checks shown to fail
--------------------

A scratch copy of the testbench turns each of the 66 new checks round with a
plusarg, from one build, and each printed its ``$error``, for example::

    ABORT in the copy phase: ABORTED response reports 22 cycles, the testbench
      counts 22 edges from the RETRY to the edge before the load
    retrain aborts at 300 and 760 edges give K = 290 and 750: one sample a
      cycle needs a difference of 460
    ABORT at edge 3 of a compute reset: ABORT taken at edge 3, where
      seq_cmd_ready must be low
    rst_n pulse between two edges: the pulse was taken as a reset

A message that quotes its expectation still quotes the unturned one.

What the ports cannot show
--------------------------

- Whether a decision word taken at edge 1 or 2 reached the decision SRAM. A
  retry reads only words that the latest write-back wrote. The test shows that
  the count reads 0 and that the word does not land over word 5 of the next
  write-back.
- Whether equalizer words at edges 1 and 2 reached the sample SRAM. The reset
  makes the sector invalid, so the stored words cannot be read.
- Which LLRs were already in the port when an ``ABORT`` met ``llr_ready``
  high. Only the rule that the last LLR moves by edge E + 4 is checked.

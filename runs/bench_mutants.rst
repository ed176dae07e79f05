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

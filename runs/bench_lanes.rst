Workload and commands at one and three lanes
============================================

The block has two detector lanes, and the top parameter ``LANES`` accepts one
to three for trial synthesis. These runs check that the other two counts still
give the reference model's LLRs and responses, and measure the retry of the
workload at each count.

How the runs are built
----------------------

The testbench has its own parameter ``LANES`` (default 2), which sets the lane
count of the reference model. The sign-off bench may not override a parameter
of the block, so the committed testbench instantiates the block with its
default. For any other count, ``tests/bench/run_bench.sh`` writes a copy of the
testbench top into its build folder, in which the instance takes the bench's
``LANES``, and builds that copy with ``-GLANES=N``. You select the count with
``BENCH_LANES``. ``tests/bench/run_lanes.sh`` does this for one and three
lanes, each in its own folder under ``LANES_BUILD`` (default ``build/lanes``),
and runs the ``workload`` and ``commands`` tests. It prints the workload's
retry cycles for each count and fails when a run fails or prints no figure.
``make bench-lanes`` runs it. It is not part of CI.

The limit of 56,500 cycles for a 37,000-bit retry is the specification's for
two lanes, so the workload test applies it only at ``LANES`` = 2. At the other
counts it reports the figure.

Commands
--------

::

    LANES_BUILD=build/tbwork/lanes tests/bench/run_lanes.sh
    BENCH_BUILD=build/tbwork/rtl tests/bench/run_bench.sh

Results
-------

.. list-table::
   :header-rows: 1

   * - Lanes
     - LLRs in slot 0 + slot 1
     - Retry cycles, N = 37,000
     - ``workload``
     - ``commands``
   * - 1
     - 37,000 + 0
     - 74,173
     - pass, 1.55 s
     - pass, 0.26 s
   * - 2
     - 18,500 + 18,500
     - 55,705
     - pass, 1.76 s
     - pass, 0.32 s
   * - 3
     - 24,666 + 12,334
     - 61,868
     - pass, 2.72 s
     - pass, 0.53 s

From the output of ``run_lanes.sh``::

    lanes 1: retry cycles 74173
    lanes 3: retry cycles 61868
    PASS both lane counts

The two-lane row comes from the full bench run. One lane detects the whole
sector after retraining, which gives about N + 31 detect cycles, as the
specification estimates. Three lanes are slower than two. Slot 0 carries
lanes 0 and 2 in turn, so it moves 24,666 LLRs against 18,500 with two lanes.
This agrees with the specification's reason for choosing two lanes.

With ``LANES_BUILD`` set to a folder that cannot be made, the script fails at
the build of each count and ends with ``FAIL 2 of 2 lane counts``.

Not covered
-----------

Only ``workload`` and ``commands`` run at one and three lanes. The reset,
backpressure, error-correction, length and convergence tests, the gate-level
runs and synthesis at those counts were not run here. The figures come from
seed 1 only.

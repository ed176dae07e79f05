ECO stage verdict on hold within the repair's aim
=================================================

The ECO stage repairs hold to ``eco_hold_margin`` (3 ps) of the flow's slack,
and it used the same violation count for its last verdict. A layout whose flow
hold stayed between 0 and 3 ps after the third repair round therefore failed
with "violations are left after the ECO", although neither the flow nor
sign-off reads a violation there (design review, R11).

Fix
---

``count_violations`` in ``flow/eco.tcl`` now takes a hold bound, which is the
repair's aim unless given. The repair rounds still run while the flow hold is
below the aim, and the stage's last verdict is ``count_violations after 0``.
A negative setup or hold slack of a sign-off mode still fails the stage on its
own message.

Test cases
----------

``make eco_hold_test_cases`` (``flow/eco_hold.mk``) runs the stage on two copies
of the routed database, as ``make eco_test_cases`` does, and prints the edits'
swaps and the stage's flow hold. It copies the two files from ``LAYOUT_DIR``.
When that folder holds no stage digests, name the database as up to date
(``make -o DIR/9_detail_route.odb``), or make rebuilds the layout first.

* ``tests/cases/eco_hold_band.tcl`` lowers one of the worst hold paths until
  the flow hold lies between 0.5 and 2.5 ps, then marks every cell and signal
  net ``dont_touch``. It swaps one cell at a time, times every other threshold
  voltage and drive of that cell, and keeps the master that lands nearest
  1.5 ps, or else the one that lowers the path most. It fails when no path of
  the 100 worst of each clock lands. The stage must pass, and the flow hold
  after the ECO must be at least 0 and below 3 ps.
* ``tests/cases/eco_hold_below.tcl`` takes hold buffers off the worst hold
  path, one at a time, by joining each buffer's loads to its input net, until
  the flow hold is below -0.5 ps, and then holds every cell and net. The stage
  must fail with the negative-slack message or with "violations are left
  after the ECO", and the edits must have landed. A first version used the
  band case's swaps with a band of -10 to -0.5 ps, which served on release
  2.0's layouts (table below) but found no swap that reached below zero on
  release 2.1's 900 MHz layout, whose worst hold is +12.7 ps.

Both cases were later changed to bypass hold buffers on more of the worst
paths (``runs/layout_11_eco_hold_cases.rst``).

The cases first ran on copies of release 2.0's ``9_detail_route.odb`` and
``9_detail_route.spef`` of each grade. Hold figures are the stage's own, in ps.

.. list-table::
   :header-rows: 1

   * - Grade, case
     - Cells swapped
     - End
     - Flow hold before
     - After the edits
     - After the ECO
     - Verdict
   * - 900 MHz, band
     - ``hold16845`` and ``hold16844`` BUFx4 RVT to BUFx3 SLVT,
       ``input12736`` BUFx4 RVT to BUFx10 RVT
     - ``u_fab_rst_sync.stages[0]`` D
     - +10.9
     - +1.5
     - +1.5
     - passes, 3 rounds, 0 router violations
   * - 900 MHz, below
     - the same two, ``input12736`` to BUFx3 SLVT
     - ``u_fab_rst_sync.stages[0]`` D
     - +10.9
     - -5.0
     - -5.0
     - fails, "func slow hold slack is negative after the ECO" (SS -0.6)
   * - 1.0 GHz, band
     - ``hold20809`` BUFx4 RVT to BUFx3 SLVT
     - ``u_capture.eq_sample_q[6]`` D
     - +4.7
     - +1.9
     - +1.9
     - passes, 3 rounds, 0 router violations
   * - 1.0 GHz, below
     - ``hold20799`` and ``hold20798`` BUFx4 RVT to BUFx3 SLVT,
       ``input16244`` BUFx2 RVT to BUFx3 SLVT
     - ``u_fab_rst_sync.stages[0]`` D
     - +4.7
     - -3.2
     - -3.2
     - fails, "func fast hold slack is negative after the ECO"

The band case's lines of the 900 MHz log::

   landed the flow hold at 1.5 ps at u_fab_rst_sync.stages[0]$_DFF_P_/D
   held every cell and signal net
   repair rounds: 3
   changes by class:
     buffer resized            3
   func fast hold               10.9        1.5
   flow hold                    10.9        1.5

In every round the held repair reports one hold end that it cannot mend, and
the flow hold stays below the aim, so the stage runs all three rounds before
its verdict.

On release 2.1's layouts (``make eco_hold_test_cases`` of each grade on the
work tree of the release) both cases gave the expected verdicts:

.. list-table::
   :header-rows: 1

   * - Grade, case
     - Edits
     - Flow hold before
     - After the edits
     - After the ECO
     - Verdict
   * - 900 MHz, band
     - four buffers to SLVT on the way to ``u_fab_rst_sync.stages[0]`` D
     - +12.7
     - +1.4
     - +1.4
     - passes, 3 rounds
   * - 900 MHz, below
     - ``hold17717`` bypassed on the way to ``u_decoder.opcode[3]`` D
     - +12.7
     - -2.9
     - -1.8
     - fails, "func fast hold slack is negative after the ECO"
   * - 1.0 GHz, band
     - swaps on the way to ``u_passthrough.stage1[266]`` D
     - +6.3
     - +1.6
     - +1.6
     - passes, 3 rounds
   * - 1.0 GHz, below
     - ``hold22397`` bypassed on the way to ``u_passthrough.stage1[163]`` SI
     - +6.3
     - -12.0
     - -12.2
     - fails, "func slow hold slack is negative after the ECO"

Run with the earlier verdict
----------------------------

The band case was run once more at each grade with a copy of ``flow/eco.tcl``
whose last verdict was put back to ``if {$violations}``, the count against the
3 ps aim. The edits and figures were the same, and both runs failed:

.. code-block:: text

   900 MHz:  flow hold                    10.9        1.5
             STAGE FAILED: violations are left after the ECO
   1.0 GHz:  flow hold                     4.7        1.9
             STAGE FAILED: violations are left after the ECO

Short nets only
---------------

A first version of the band case swapped any data cell of the worst hold
paths. At 900 MHz it took the buffer after ``scan_in[9]`` (89 um of wire on
its input, 89 um on its output), and the edits' +1.5 ps came out at -1.5 ps
after the stage had routed the buffer's nets again. A swap of the same cell to
SLVT at its own drive went from +2.1 to +0.8 ps. At 1.0 GHz it swapped two
buffers, one of them after ``scan_in[7]`` with 111 um of output wire, and
+1.4 ps became -1.3 ps. In another run with both at SLVT, the wire delay into
that flop's ``SI`` fell from 15.0 to 10.2 ps once the net was routed again.
The case now swaps only cells whose signal nets are at most 15 um long, and
the four runs above end where the edits left them.

Checks of the target
--------------------

Each check of the target was seen to fail on a bad input. With no cell allowed
to swap, the band case's edits fail and the target stops with "the ECO stage
failed on a flow hold within its aim". With the below case's band set to 0 to
3 ps, the stage passes and the target stops with "the ECO stage passed with a
flow hold below zero". With a band of -200 to -199 ps, the edits fail and the
target stops with "the edits did not land the flow hold below zero". The
figure check rejects a table line of +3.2 ps, one of -0.1 ps and a log without
the table.

Not checked
-----------

Sign-off was not run on the test layouts, so what sign-off reads at the landed
ends is not known. The flow reads hold up to 2.2 ps above sign-off at its 50
worst ends (``runs/timing_correlation.rst``), so a flow hold of +1.5 ps can be
a small violation at sign-off. That margin is the question of R10 and not of
this change. On another layout the edits can fail to land, and the target
then fails on the edits and not on the stage. The checks of the target were
seen to fail with the first version of the below case, before it bypassed
buffers.

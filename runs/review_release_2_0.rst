Review of release 2.0's area changes
====================================

Release 2.0 restructures the branch metrics, drops repeated registers of the
packet decoder and the retry control, returns the survivor units to release
1.2's form, clocks the memories below the root buffer, and changes the
synthesis effort, the repair's use of spare slack, the clock tree's leaf slew
and the ECO stage's hold aim. This record gives the runs behind the review
cases R1 to R13 of ``doc/design_review.rst``. You can repeat them with the
include line ``include tests/review/review.mk`` in the Makefile. The runs
below used a copy of the Makefile with that line, with ``REVIEW_DIR`` under
``/var/cache``, and two cores.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make review-tests``
     - 84 s
     - 4 passed, 0 failed: branch metrics, packet decoder, retry control at
       one, two and three lanes, survivors, three seeds each
   * - ``make -j2 review-tests-bad-case``
     - 71 s
     - each of the four planted faults fails its comparison
   * - ``make review-layout GRADE=900mhz`` and ``GRADE=1ghz`` on the
       release 2.0 layouts
     - 18 s each
     - REVIEW PASS
   * - ``make review-layout`` of each grade on the release 1.3 layouts
     - 14 s each
     - REVIEW PASS
   * - ``make review-layout-bad-case GRADE=1ghz``
     - 20 s
     - fails as it must, memory input hold -4.2 ps at FF with 80 ps of hold
       uncertainty
   * - ``scripts/scan_shift_sim.sh`` on the 900 MHz release 2.0 layout
     - 12 s
     - SCAN PASS all 16 chains

The layouts are those of the release 2.0 record (``runs/release_2_0.rst``,
commit ``b008c5a``) and release 1.3's layouts that its frozen check built
from ``b5a8837``. ``tests/review/layout_review.tcl`` times them with the flow's
constraints and the router's extraction in one session of both corners.

Units
-----

Each comparison builds release 1.3's unit from ``b5a8837`` under a module
name of its own, beside the unit of the checkout, and compares every output
at every edge from the end of the power-on reset. Registers without a reset
are compared from their first load. The survivors' LLR value is compared
when emitted, and at every edge once every row has been written. Each run
also counts the cases it must reach and fails when one is missed. Seed 1
gave, for example::

    compare: 45844 valid outputs and 46690 held outputs compared, 554660 metrics at 4095, 21259 at 0
    compare: errors of 63, -63, 64, -64: 649 698 623 622, beyond 1000: 23462
    compare: ABORT taken while idle, with the start, during the retry, with its response: 2096 2 47 8
    compare: retries ended by phase (done, retrain, load, detect): 658 32 32 48
    compare: 17523 cycles with a row held by release 1.3, 669 low limits into a held row

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Unit
     - Caught by
   * - ``review_branch_metric_minus_64.sed``
     - branch metrics
     - the error edges, at the first -64
   * - ``review_packet_decoder_variance_top.sed``
     - packet decoder
     - the parameter writes
   * - ``review_retry_control_third_lane.sed``
     - retry control
     - three lanes only, as intended
   * - ``review_sova_flush_limit.sed``
     - survivors
     - the first flush

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - 900 MHz, 1.3
     - 900 MHz, 2.0
     - 1.0 GHz, 1.3
     - 1.0 GHz, 2.0
   * - Clock arrival at sample memory 0, SS
     - 332.5
     - 140.8
     - 319.0
     - 147.2
   * - Clock-pin slew at sample memory 0, SS
     - 73.0
     - 114.8
     - 92.7
     - 124.9
   * - Memory input setup, SS
     - +194.2
     - +262.9
     - +170.2
     - +198.3
   * - Memory input hold, FF
     - +25.3
     - +54.6
     - +18.8
     - +67.8
   * - Memory output hold, FF (estimate)
     - +182.5
     - +84.9
     - +185.7
     - +77.8
   * - Setup into ``pred``, SS
     - +22.7
     - +30.7
     - +27.7
     - +15.2
   * - Worst setup, SS
     - +22.7
     - +24.9
     - +26.0
     - +13.0
   * - Worst hold, FF
     - +9.0
     - +13.3
     - +12.2
     - +8.9
   * - Worst register clock-pin slew, SS
     - 41.4
     - 60.2
     - 41.4
     - 59.1

Every memory of both release 2.0 layouts hangs on ``clknet_0_clk``, five to
seven buffers above its nearest flop. The memory clock buffer takes its input
from the root net and stands at the nearest flop, 92 um from sample memory 0
at 900 MHz::

  37.08   48.56   26.86   32.13 ^ clkbuf_0_clk/Y (BUFx10_ASAP7_75t_SL)
  37.00  109.51   69.08  101.21 ^ clkbuf_macro_213164/Y (BUFx6f_ASAP7_75t_R)
         114.76   39.62  140.83 ^ u_samples.g_bank[0].u_sram.u_macro/clk (fakeram7_2048x39)

Release 2.0's sign-off wrote 99.7 ps for that pin at TT in its own table,
while its ``clock_slew_ps`` of 43.1 ps counts register pins only. No run
here measured the memory pins at TT. The working memory's clock pins read
112 ps at SS in both releases. The memory figures rest on typical-only memory
views and are estimates.

No hold end of any of the four layouts lies below 5 ps in this session. The
ECO stage's log of the 1.0 GHz release 2.0 layout reads +4.7 ps at
``scan_in[3]``, where this session reads +8.9 ps at ``scan_in[15]``. The
stage reads each sign-off mode's constraints before the flow's again. The
difference was traced later (``runs/timing_correlation.rst``, section
Release 2.0): this session reads the constraints before the parasitics, so
the scan inputs' reference register is picked 5.2 ps later and every ``clk``
scan input moves by that much; sign-off reads +7.5 ps at ``scan_in[3]``, the
ECO stage's end. Both lie above the 3 ps aim, so the
release took no extra repair round.

Not checked
-----------

The review changed no RTL, constraint or flow script. R8 (memory clock
buffer placement), R10 (ECO hold aim of 5 ps) and R11 (how the ECO stage
ends) are proposals without a run. No layout was built here, and neither the
sign-off command nor the power runs were repeated. The re-detect power of
the ungated survivor units therefore rests on the release record (28.23 mW
against 29.73 mW at 1.0 GHz). The scan shift ran on the 900 MHz layout only.
The comparisons run in two-state simulation from random contents, so the
four-state reset check stays with ``make xcheck``.

Commit ``31fc4a8`` calls ``apply_repair_settings`` in the clock-tree stage,
but that procedure arrives only with ``4326e55``. The clock-tree stage cannot
run at ``31fc4a8``, ``2473b6a`` or ``da78b37``, which matters only to a bisect
through those commits.

Power at three loads on the routed layout
=========================================

The power ratios were last measured on the layout of ``signoff_02``. This run
measures them on the routed layout that passed sign-off in ``signoff_03``
(``final.def`` with sha256 ``ab72b3cc...``) and writes the hand-off power
report from the same timer runs.

.. list-table::
   :header-rows: 1

   * - Input
     - sha256
   * - ``build/layout/final.v``
     - ``5f49d0b5ef89000ab81007d6236f4d1608286052cd6ed8794d81d08821bf513f``
   * - ``build/layout/final.spef``
     - ``c62a80f0169dc3eb2f4fee8518967ffc3750e520aeeb7a67a7a14e3d373556ea``

Commands
--------

You get the hand-off report and the ratio check with::

    make build/handoff/vardar_ddnp_power.rpt
    make check-power

Both run ``scripts/power_run.py`` with the routed netlist and its SPEF, and
share the work folder ``build/checks/power``. The gate-level simulation is
built once, and a load whose simulation and bench arguments have not changed
keeps its activity. The second target therefore only runs the timer again.

The runs below were made from an export of commit ``e64db28`` into
``build/powerwork/src``, with ``CHECK_DIR=build/powerwork`` and
``HANDOFF_DIR=build/powerwork/handoff``. The export was used because the
testbench had uncommitted edits in the working tree at the time, and the
simulation compiles the testbench from the checkout. The testbench is
therefore the one from before the reset tests of ``467b6ec``. The last run
used ``scripts/power_run.py`` of ``78d2109``, which changes only progress
lines and when the netlist is read, and gave the same report.

.. list-table::
   :header-rows: 1

   * - Step
     - Processes
     - Wall time
   * - Gate-level build, 79,416 cells without fill, decap and taps
     - 3 compiler jobs
     - 7 min 5 s
   * - Re-detect simulation (74 us simulated)
     - 1
     - 8 min 12 s
   * - Capture and idle simulations, beside it
     - 1 each
     - 61 s and 16 s
   * - Timer, three loads with the SPEF
     - 3
     - about 7 min
   * - Whole report with the simulations up to date
     - 3
     - 5 min 52 s to 7 min 13 s

Results
-------

Summary lines of the check on this layout::

    load        cells mW  internal switching   leakage  clock mW fabric mW memory mW
    redetect      29.957    18.052    11.818     0.087     6.050     3.202    20.284
    idle           1.809     1.079     0.622     0.108     1.607     3.207    20.272
    capture        2.552     1.506     0.937     0.108     1.705     3.200    20.272
    CHECK PASS power_idle_share: 6.04 % of re-detect power (target at most 14 %)
    CHECK PASS power_capture_share: 8.52 % of re-detect power (target at most 30 %)

Standard-cell power is the whole design less the memories and less the 3,962
cells of the ``fab_clk`` domain, as before. The clock group includes both
clocks. Every pin but three got its activity from the dump (325,672 of
325,675), and the testbench reported no error in any load.

.. list-table::
   :header-rows: 1

   * - Standard cells, mW
     - Routed trial (``own_checks``)
     - ``signoff_02`` layout
     - This layout
   * - Re-detect
     - 29.906
     - 29.867
     - 29.957
   * - No sector activity
     - 1.669
     - 1.676
     - 1.809
   * - Capture alone
     - 2.388
     - 2.436
     - 2.552
   * - Idle over re-detect (at most 14%)
     - 5.58%
     - 5.61%
     - 6.04%
   * - Capture over re-detect (at most 30%)
     - 7.98%
     - 8.16%
     - 8.52%

Both ratios grow a little and stay far inside their limits. The windows are
the same as before. The clock group draws about 0.3 mW more at
every load than on the ``signoff_02`` layout (1.607 against 1.316 mW when
idle), and that shows most in the two small loads.

Hand-off report
---------------

The report holds, for each load, the standard-cell power by part (internal,
switching, leakage), the pass-through stages apart, the memories, the total
and the supply current at 0.7 V. It names the netlist and the SPEF with their
sha256, the bench arguments and window of each load, and the share of
annotated pins.

.. list-table::
   :header-rows: 1

   * - mW
     - Re-detect
     - No sector activity
     - Capture alone
   * - Standard cells
     - 29.957
     - 1.809
     - 2.552
   * - Pass-through stages
     - 3.202
     - 3.207
     - 3.200
   * - SRAMs and register file (Liberty, estimate)
     - 20.284
     - 20.272
     - 20.272
   * - Total
     - 53.443
     - 25.288
     - 26.025
   * - Supply current at 0.7 V
     - 76.35 mA
     - 36.13 mA
     - 37.18 mA
   * - Total with the IR-drop SRAM allowance
     - 71.943
     - 43.788
     - 44.525
   * - Supply current with it
     - 102.78 mA
     - 62.55 mA
     - 63.61 mA

The memories' typical Liberty views charge 1.345 pJ for each clock edge and
0.129 mW of leakage, and almost nothing for the data pins. Each 2048x39 SRAM
thus gives about 2.55 mW, and the 32x46 register file, which has a read and a
write clock, about 4.97 mW at every load. These figures are estimates. The
specification's 3 mW for each 2048x39 SRAM and 0.5 mW for the 32x46 register
file (18.5 mW in all) are not measurements. Sign-off adds them to each
instance's power for the static IR-drop check, and the report adds them the
same way in the rows with the allowance, as a bound for sizing the supply.
Note that the register file's Liberty figure (4.97 mW) is ten times the
specification's 0.5 mW, and sign-off's IR-drop check uses the sum of both.

Checks of the report
--------------------

The report is written only after every load's simulation has passed, every
load has activity on at least 95% of its pins, and every number of every
timer result has been read. A load whose run the testbench ends itself must
print ``BENCH PASS``. A report whose ratios fail is left as ``.rpt.new`` and
make stops. ``make check-own-bad`` shows two of these failures:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``power_sparse.saif``: activity of three ports alone
     - ``POWER FAIL idle: activity on only 0.0 % of pins (at least 95 % needed)``
   * - ``power_unreadable.power``: the idle result with ``-nan`` as the
       design's switching power
     - ``POWER FAIL tests/cases/power_unreadable.power line 4: cannot read the number '-nan'``

Not run
-------

Only TT was run, since the requirement sets the ratios there. The memory power
is not judged, and no SS or FF power was computed. The make call in the export
also ran the layout stages ``9_detail_route`` and ``10_eco`` again, because
their inputs had changed since the layout was made. They rewrote
``build/layout``, and ``final.def``, ``final.v`` and ``final.spef`` came out
byte for byte the same (the sha256 above), so the report still reads the
signed-off layout. ``make check-own-bad`` was not run as a whole here. Its two
power cases were run alone on the final scripts, with the outcomes above (the
sparse case takes 4 min 40 s, most of it in the timer). Glitches are not counted,
because the simulation has no delays. The RTL has changed since this layout
was routed (``d93bd2e``), so a new layout needs this run again.

Release layout
--------------

The RTL change of ``d93bd2e`` gave a new layout, and release 1.0
(``runs/release_1_0.rst``) ran ``make check-own`` and ``make handoff`` on it
from a fresh clone, with the bench of that commit. The summary lines::

    load        cells mW  internal switching   leakage  clock mW fabric mW memory mW
    redetect      30.340    18.377    11.867     0.096     6.370     2.989    20.284
    idle           1.797     1.081     0.600     0.117     1.490     2.993    20.272
    capture        2.564     1.527     0.921     0.116     1.588     2.987    20.272
    CHECK PASS power_idle_share: 5.92 % of re-detect power (target at most 14 %)
    CHECK PASS power_capture_share: 8.45 % of re-detect power (target at most 30 %)

The report's totals are 53.613 mW (re-detect), 25.063 mW (no sector activity)
and 25.824 mW (capture alone), or 76.59, 35.80 and 36.89 mA at 0.7 V, and
103.02, 62.23 and 63.32 mA with the SRAM allowance. ``make check-own-bad``
rejected both power bad cases.

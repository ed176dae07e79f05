ECO stage mode reads without case analysis
==========================================

The ECO stages (``flow/eco.tcl`` and ``flow/eco_metal.tcl``) read
``constraints/flow.sdc``, which sets ``sdc_scan_en_free`` to 1 before it
sources ``constraints/vardar_ddnp.sdc``. Nothing cleared it, so when
``time_modes`` read ``vardar_ddnp.sdc`` again for ``func`` and ``shift``, the
flag still held and neither mode got its ``set_case_analysis`` on ``scan_en``.
The ``func`` figures were the flow's constraints at the function period, and
the ``shift`` figures the same at 10 ns. The worst ``shift`` setup was the
``scan_en`` input at its 5 ns budget, and the worst ``func`` setup at FF ran
from ``scan_en`` into a clock gate's test enable. A session that reads the
900 MHz layout in the stage's order gives (``report_checks -format summary``,
ps)::

   func FF   scan_en (input)  u_retrainer.u_error.u_gate.u_icg/SE (ICGx2_ASAP7_75t_R)   267.12
   shift SS  scan_en (input)  u_passthrough.stage1[161]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R) 4321.07

Fix
---

``read_mode`` in ``flow/eco_common.tcl`` clears ``sdc_scan_en_free`` before
each mode is read, and the flow's constraints set it again when
``time_modes`` reads them back. After each read the stage asks the timer for
the case value on ``scan_en`` and fails unless it is 0 in ``func`` and 1 in
``shift``. ``scripts/timing_correlation.tcl`` read the function mode over the
flow's constraints in the same way, and now calls ``read_mode`` too.

With the case analysis the same session gives::

   func FF   u_rst_sync.stages[1]$_DFF_P_/QN  seq_cmd_ready (output)  308.55
   shift SS  u_passthrough.stage2[115]$_DFF_P_/QN  bm_out[115] (output)  4504.18

Run
---

``make layout_final`` reran only the ECO stage at each grade on copies of the
routed layouts of commit ``628cc55``. The stage's ``before`` and ``after``
columns agree in both runs, so one figure is given for each.

.. list-table:: Mode figures of the ECO stage (ps)
   :header-rows: 1

   * - Figure
     - 900 MHz, scan_en free
     - 900 MHz, held
     - 1.0 GHz, scan_en free
     - 1.0 GHz, held
   * - func, SS setup
     - +29.3
     - +29.3
     - +23.6
     - +23.6
   * - func, SS hold
     - +34.6
     - +34.6
     - +16.7
     - +16.7
   * - func, FF setup
     - +267.1
     - +308.5
     - +219.7
     - +289.0
   * - func, FF hold
     - +12.7
     - +12.7
     - +6.3
     - +6.3
   * - shift, SS setup
     - +4321.1
     - +4504.2
     - +4291.5
     - +4508.8
   * - shift, SS hold
     - +34.6
     - +34.6
     - +16.7
     - +16.7
   * - shift, FF setup
     - +4611.4
     - +4726.6
     - +4566.0
     - +4749.6
   * - shift, FF hold
     - +12.7
     - +12.7
     - +6.3
     - +6.3

The memory hold figures (+116.0 and +41.4 ps at 900 MHz, +112.9 and +35.2 ps
at 1.0 GHz), the flow's own figures and the reports of the 20 worst ends are
unchanged. Hold is the same in both modes with or without the case analysis.
The worst hold ends (``seq_cmd_data[31]`` into ``u_decoder.opcode[3]`` at
900 MHz, ``scan_in[14]`` into ``u_passthrough.stage1[163]`` at 1.0 GHz) do not
pass ``scan_en``, and the timer checks both D and SI of a scan flop whatever
``scan_en`` holds.

The mode figures decide only the extra repair rounds on the extracted wires
and the stages' final verdicts. Every figure stayed positive, so neither
changed, and ``final.def``, ``final.v`` and ``final.spef`` are byte-identical
to the layouts before the fix (``final.def`` sha256 ``2e46a9df...`` at
900 MHz and ``9802af94...`` at 1.0 GHz).

``make eco_mode_case_test_case`` passed at both grades. Its edits keep
``sdc_scan_en_free`` at 1 and time the modes again, and the stage stops after
about 10 s with::

   STAGE FAILED: func mode leaves scan_en at X, not 0: its case analysis is missing

Not run
-------

The metal-only stage, ``make eco_test_cases`` and ``make eco_hold_test_cases``
were not run. The timing correlation was not run again, so the flow sessions
in ``runs/timing_correlation.rst`` are still those read with ``scan_en``
free. The mode figures in ``runs/layout_05_eco_stage.rst`` come from earlier
layouts and were also read with ``scan_en`` free.

First whole sign-off run
========================

The flow was run from the synthesized netlist to GDS with ``make
layout_final`` at commit ``d9b1d81``, and the sign-off command then ran every
check on ``build/layout/final.def`` and ``vardar_ddnp.gds``
(``signoff run signoff/vardar_ddnp.toml -j 12 --record``, 37 minutes). It gave
SIGNOFF FAIL with 23 checks passed and five failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - structure
     - fail
     - ``seq_cmd_data[27:25]`` are read by no command and were not listed
   * - crossings
     - fail
     - the shift-mode entry for both resets matched nothing, because shift mode
       is not searched
   * - power, ir
     - error
     - the configuration named the power run ``test=workload`` where the run is
       called ``test=workload,seed=1``
   * - drc
     - fail
     - 172 M7 pads of 1.6 um (``M7.W.2``, at most 0.64 um) and 1,784 V6 cuts
       closer than 45 nm (``V6.S.1-2-3``), all in the grid's direct M6 to M9
       via stacks

Timing, routing, clocks, equivalence, the RTL comparison, LVS, gate-level runs
of all ten bench runs from four starts, coverage and mutants passed::

    PASS  slack        36 of 36 items passed, 622 s
    PASS  gatesim      20 of 20 items passed, 1525 s
    PASS  rtl          7 of 7 items passed, 1918 s
    FAIL  drc          3 of 5 items passed, 2188 s
            fail rule/M7.W.2: 172 of 'Max. horizontal width of M7 : 640nm' ...
            fail rule/V6.S.1-2-3: 1784 of 'Min. spacing between V6 : 45nm' ...

Fix
---

The first three were configuration faults and were mended in
``signoff/vardar_ddnp.toml`` (commit ``683d10f``). For DRC, the grid now
carries current from M6 to M8 through M7 straps of 0.544 um at a pitch of
10.8 um, with V6 cuts at a pitch of 0.078 um (commit ``8ba2d31``), and the
flow was run again from the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - Setup slack, SS (ps)
     - +30.1
   * - Hold slack, FF (ps)
     - +13.0
   * - Clock skew, latency (ps)
     - 21.4, 352
   * - Placed cells
     - 79,022
   * - Router violations
     - 0
   * - DRC violations (judged)
     - 1,956
   * - Wire length (um)
     - 562,199

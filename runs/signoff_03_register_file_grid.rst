Sign-off with the register file's own grid
==========================================

The run ``signoff_02`` failed only static IR drop, at the supply node of the
32x46 register file (3.19% on VDD, 3.07% on VSS, against 0.9% or less on the
rest of the die). The register file took its supply from the core's M5 straps
at a pitch of 5.4 um, which gave 11 vias a net on its M4 rails.

Fix
---

A macro grid of its own now lays M5 straps at a pitch of 1.08 um over the
register file and joins them to its M4 rails and to M6 (commit ``3b6eeaa``),
which makes 66 vias a net. The flow was run again from the floorplan on the
same netlist, and the sign-off command ran every check
(``signoff run signoff/vardar_ddnp.toml -j 14 --record``, 33 minutes)::

    PASS  slack        36 of 36 items passed, 580 s
    PASS  gatesim      20 of 20 items passed, 1313 s
    PASS  ir           2 of 2 items passed, 1775 s
    PASS  drc          3 of 3 items passed, 1833 s
    SIGNOFF PASS vardar_ddnp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_02``
     - ``signoff_03``
   * - IR drop, worst rail
     - 3.19%
     - 1.96% (13.7 mV)
   * - Setup slack, SS (ps)
     - +33.7
     - +42.3
   * - Hold slack, FF (ps)
     - +8.7
     - +5.1
   * - Placed cells
     - 82,091
     - 79,409
   * - Judged DRC and router violations
     - 0, 0
     - 0, 0
   * - Power at TT, workload (mW)
     - 53.5
     - 53.8

The figures of this run are in ``runs/signoff.csv``. The project's own checks
on this layout: 96.08% of compute flops behind clock gates, 6.65% SLVT cells,
and all 16 scan chains shift. The power ratios were not run again on this
layout; they come from ``signoff_02``.

Sign-off of the release layout
==============================

Commit ``d93bd2e`` blocked working-memory writes while the compute reset is
asserted, after the reset run found a parameter write taken at edge 1 of a
reset in the memory (``runs/bench_reset_edges.rst``). Synthesis and the whole
layout ran again, and the new ECO stage wrote the final views. The run was made
from a fresh clone of commit ``6475cda`` with ``build/`` linked to an empty
folder::

    make signoff SIGNOFF_FLAGS=--record     66 minutes, of which the sign-off command took 35

The command ran every check with ``-j 15`` and wrote ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 518 s
    PASS  gatesim      20 of 20 items passed, 1295 s
    PASS  mutants      2 of 2 items passed, 1484 s
    PASS  drc          3 of 3 items passed, 1839 s
    PASS  ir           2 of 2 items passed, 1894 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS vardar_ddnp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable here because the clone stood where the
locked files cannot be reached; it passed in the working tree
(``signoff run --only lock``) and runs again in the release run. The die-area
goal of 61,800 um2 holds at 61,725 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_03``
     - This run
   * - Setup slack, SS (ps)
     - +42.3
     - +32.9
   * - Hold slack, FF (ps)
     - +5.1
     - +11.0
   * - Hold slack, SS (ps)
     - +27.9
     - +26.4
   * - IR drop, VDD and VSS
     - 1.96%, 1.55%
     - 1.96% (13.7 mV), 1.55% (10.9 mV)
   * - Synthesized cells (sign-off's count)
     - 66,157
     - 66,002
   * - Placed cells
     - 79,409
     - 80,032
   * - Power at TT, workload (mW)
     - 53.76
     - 53.72
   * - Mutants caught (all, control)
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20

The smaller setup slack comes from a different placement of the new netlist.
The worst ends are the same add-compare-select and branch-metric registers of
the lanes (``runs/layout_05_eco_stage.rst``). The mutants are drawn from the
RTL, so the set changed with it. The one new survivor, number 2, inverts bit 1
of the reset value of ``read_pointer`` in lane 1's LLR buffer. Every segment
start loads the pointer with 0 again, and the buffer is empty from reset until
then, so no port can show the reset value. It is listed with the other
survivors in ``runs/bench_mutants.rst``.

The project's own checks passed in the same ``make signoff``: clock gating
96.08%, SLVT 7.68% of cells, scan shift through all 16 chains, the four-state
reset check, and power at idle 5.92% and capture 8.45% of re-detect power.

Release 2.3
===========

Release 2.3 is a new layout of each grade from release 2.2's RTL. The flow
now names the root buffer of both clock trees, which brings the 1.0 GHz
grade's standard-cell area back within its target
(``runs/area_03_clock_root.rst`` gives the cause and the change). The outline
and pins are release 2.0's, and the base layers hold release 2.1's 13 groups
of spare cells and memory clock buffers. Both grades were built and signed off
from a fresh clone of commit ``5b80218`` under the folder that holds the
locked limits, with ``build/`` linked to an empty folder under ``/var/cache``,
on a machine of 15 cores and 47 GB. The record runs wrote the figures into
``runs/signoff.csv``, and the commit that holds them, with this record, is the
release commit.

Route
-----

A change of the flow, not of the RTL, so synthesis gives release 2.2's
netlist (60,740 cells) and the layouts are byte for byte release 2.2's up to
``6_detail_place``. From the clock tree on, each grade is a new run of the
flow. The function, the testbench and the retry of the workload (55,705
cycles) are release 2.2's.

Commands
--------

The two ``make signoff`` runs ran side by side, with 8 and 7 cores for the
sign-off command.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``
     - 3,404 s
     - SIGNOFF PASS, 29 passed (lock among them); every own check passed
   * - ``make signoff GRADE=1ghz SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7``
     - 3,536 s
     - SIGNOFF PASS, 29 passed; every own check passed

Not applicable in both: antenna, rebuilt, levels, faults, and record (the
record runs write the figures rather than compare them). The own checks in
these runs include ``eco_test_cases``, ``eco_hold_test_cases`` (the band case
landed the 1.0 GHz flow hold at 2.1 ps, the below case at -5.5 ps),
``eco_mode_case_test_case``, ``eco_functional_test_case``, the outline and
floorplan checks with their bad cases, the equivalence of each stage, and the
clock gating, Vt, scan shift, power and spare checks.

Figures
-------

Release 2.2 in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1.0 GHz
   * - ``cell_area_um2``, with the spares
     - 10,379.6 (10,484.7), target at most 10,517, met
     - 10,611.6 (10,721.1), target at most 10,614, met
   * - Spare share of the other standard-cell area
     - 0.93% (0.92%)
     - 0.91% (0.90%)
   * - Setup slack at SS, func
     - +35.8 ps (+41.1)
     - +20.5 ps (+17.5)
   * - Hold slack (worst corner, FF)
     - +12.8 ps (+14.2)
     - +10.9 ps (+14.0)
   * - Static IR drop, VDD and VSS
     - 2.00%, 1.79% (2.00%, 1.79%)
     - 2.21%, 1.98% (2.21%, 1.98%)
   * - Register clock slew at TT (limit 60 ps)
     - 40.9 ps (39.5)
     - 40.6 ps (44.7)
   * - Memory clock-pin slew at TT and SS (``make review-memory-clocks``,
       ``make review-layout``)
     - 34.5 and 53.4 ps (34.5 at TT)
     - 34.3 and 53.2 ps (34.3 at TT)
   * - Placed cells
     - 69,628 (71,045)
     - 72,333 (73,919)
   * - Hold buffers (``scripts/hold_buffer_ends.py``)
     - 885 (876)
     - 778 (1,272)
   * - Synthesized cells, timed endpoints
     - 60,740, 45,344 (the same)
     - the same
   * - Wire length
     - 546,507 um (539,359)
     - 555,650 um (554,716)
   * - Mutants, all and control
     - 27 of 30 caught (2 proved equivalent), 19 of 20 (1 set aside);
       survivors 17, 18 and 28
     - the same
   * - Re-detect standard-cell power at TT (bound)
     - 25.38 mW (25.02; at most 27.44)
     - 28.43 mW (28.33; at most 29.73)
   * - Idle and capture over re-detect power
     - 7.00%, 9.71% (6.61%, 9.27%)
     - 6.65%, 9.25% (6.85%, 9.53%)
   * - Sign-off power, whole workload with the memories
     - 51.94 mW (51.73)
     - 57.38 mW (57.49)
   * - SLVT share of cells
     - 12.05% (14.82%)
     - 17.53% (19.79%)
   * - Compute flops behind clock gates
     - 94.35%
     - 94.35%
   * - Retry of the workload
     - 55,705 cycles
     - 55,705 cycles

The sign-off command's slack, sdc and clocks checks judge setup and hold of
both clocks and every port budget, the frozen check the pins, their order and
the outline against release 2.0's layout, and the drc and lvs checks the GDS;
all passed at both grades, and the own scan check shifted all 16 chains.

The 1.0 GHz grade meets its area target by 2.4 um2 and the 900 MHz grade by
137.4 um2. Mutant 17 survived again in both runs, under the sign-off command's
CPU-time limit (``tb/pending``), and the project's proof covers it (``make
mutant-proof-decision-read``).

Hand-off
--------

``make handoff`` of both grades ran side by side in the clone (363 s and
369 s) and ended with every view built and checked: the LEF and Liberty views
agree with the netlist, the SDC views with the grade, and the 26 read-back
figures of each grade agree with sign-off within 2 ps. The LEF was not
compared with release 2.2's. The registers' clock arrives much earlier, most
of all at 1.0 GHz:

.. list-table::
   :header-rows: 1

   * - Hand-off figure, release 2.2 to 2.3
     - 900 MHz
     - 1.0 GHz
   * - mean ``clk`` arrival, SS / FF
     - 278.7 to 240.1 / 174.0 to 152.2 ps
     - 316.1 to 236.9 / 190.3 to 153.3 ps
   * - mean ``fab_clk`` arrival, SS / FF
     - 189.2 to 192.1 / 133.6 to 135.6 ps
     - 211.7 to 199.0 / 147.3 to 137.2 ps
   * - largest ``clk`` clock-to-output, SS / FF view
     - 883 to 837 / 461 to 457 ps
     - 899 to 800 / 478 to 449 ps
   * - largest ``fab_clk`` clock-to-output, SS / FF view
     - 935 to 935 / 469 to 471 ps
     - 876 to 842 / 443 to 425 ps
   * - re-detect current with the memory allowance
     - 95.1 to 95.7 mA
     - 106.2 to 106.1 mA

Release runs
------------

The release runs of the sign-off command ran side by side in a clone at
``2fc4b00`` beside the locked limits, with the build folder of the record
runs.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``signoff run signoff/vardar_ddnp.toml --release -j 8 --out
       build/900mhz/signoff/release``
     - 1,684 s
     - SIGNOFF PASS, 30 passed (lock, frozen and record among them); 27 of
       30 mutants caught (2 proved equivalent), 19 of 20 control mutants
   * - ``signoff run signoff/vardar_ddnp_1ghz.toml --release -j 7 --out
       build/1ghz/signoff/release``
     - 1,859 s
     - SIGNOFF PASS, 30 passed; the same mutant figures

Not applicable in both: antenna, rebuilt, levels and faults.

After the release, ``ECO_START_COMMIT`` and ``METAL_ECO_START_COMMIT`` name
``2fc4b00``, so the next functional or metal-only ECO starts from release
2.3's layout. ``make eco-start-check`` with that commit passed at both
grades (291 s and 286 s): the current sources and the release commit give
the same synthesized netlist and the same ``9_detail_route.def`` and
``final.def``.

``.ci/run`` (``make ci``) on a clean clone of ``055e9a0`` with an empty HOME
passed in 647 s, with nothing else running on the machine.

Metal-only trial on the new layout
----------------------------------

``make eco_metal_test_case eco_metal_reach_test_case
eco_metal_moved_test_case`` on release 2.3's 900 MHz layout (309 s): 11 spares
used, 34 pins rewired, 26 nets routed again with +152.9 um of wire and 0
router violations, and the parity patch and the moved cell failed the stage as
they must. The sign-off command was not run on this trial, and the 1.0 GHz
grade's trial was not run.

Sign-off of the ABORT ECO
=========================

Each grade's ECO layout (``runs/layout_06_functional_eco.rst``, release runs)
was judged by the whole sign-off run of its configuration,
``signoff/vardar_ddnp_abort.toml`` and ``signoff/vardar_ddnp_1ghz_abort.toml``,
with ``--record``. Both ran side by side on the sources of commit ``622add1`` and
the layouts built from them, with 8 and 7 cores. These runs were not made by
``make signoff``: the project's own checks ran after them with
``make check-own``, and no run started from a fresh clone.

.. code-block:: text

   signoff run signoff/vardar_ddnp_abort.toml -j 8 --record --out build/900mhz/signoff/vardar_ddnp_abort
   SIGNOFF PASS vardar_ddnp_abort: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff run signoff/vardar_ddnp_1ghz_abort.toml -j 7 --record --out build/1ghz/signoff/vardar_ddnp_1ghz_abort
   SIGNOFF PASS vardar_ddnp_1ghz_abort: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 900 MHz run took 3,706 s and the 1.0 GHz run 4,119 s. A first start of
the 900 MHz run failed at once on ``bench`` and ``mutants``, because its
design description still named the sources' copy that both grades had shared
(``build/eco/abort/src``). Each grade now patches a copy of its own, and the
run was started again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz, release 1.1
     - 900 MHz, ECO
     - 1.0 GHz, release 1.1
     - 1.0 GHz, ECO
   * - setup slack SS / FF (ps)
     - +32.9 / +346.0
     - +22.1 / +342.5
     - +24.6 / +275.7
     - +29.1 / +274.2
   * - hold slack FF / SS (ps)
     - +11.0 / +26.4
     - +12.6 / +25.7
     - +9.4 / +33.1
     - +12.8 / +32.9
   * - synthesized cells, placed cells
     - 66,002, 80,032
     - 66,282, 80,883
     - 66,556, 81,316
     - 66,706, 82,459
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 
     - 1,888, 1,037, 0, 0; 4,634
     - 
     - 2,152, 1,009, 0, 0; 4,935
   * - wire length (um), vias
     - 552,954, 750,215
     - 576,083, 765,927
     - 551,030, 756,955
     - 573,581, 773,413
   * - IR drop VDD (%), power of the workload at TT (mW)
     - 1.96, 53.72
     - 1.96, 53.81
     - 2.17, 58.84
     - 2.17, 58.94
   * - coverage, lines / branches
     - 98.3% / 96.8%
     - 98.4% / 97.3%
     - 98.3% / 96.8%
     - 98.4% / 97.3%
   * - mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - gate-level runs
     - 20 of 20
     - 24 of 24
     - 20 of 20
     - 24 of 24

The frozen check held placement, pins, pin order and outline to release
1.1's ``final.def`` of the same grade, with the removed start cells listed
under ``except`` by ``signoff/*_abort_frozen.toml``. The sign-off command
counts more rerouted nets than the ECO stage routed again (4,634 against
3,458 at 900 MHz), because it also counts nets whose wires moved when their
neighbours were rerouted. The 1.0 GHz grade's setup slack rose by 4.5 ps: its
worst end before the ECO was a branch-metric prediction of lane 0, and the
repair rounds of the ECO resized nothing of release 1.1, so the gain comes
from the new wiring around the lanes' reset cones, which was not traced
further.

Mutants were drawn over the changed RTL too: 20 of the 50 drawn lie in the
packet decoder, retry control, the retrainer, its fetch unit or the top, among
them the lanes' reset OR (23), the abort clear (103), the held ``ABORT`` in the
decoder's execute term (109) and the response state's status write (95), and
all of those were caught. The survivors are 17, 18 and 29 of the whole draw
and 106 of the control draw. The first three are the survivors of release 1.1
with the reasons of ``runs/bench_mutants.rst``. Mutant 106 sets the reset value
of a read-route register of the sample memory. Like release 1.1's survivor
102, it can only leave one stale read-valid after a reset, which the next
retry's start clears before anything reads it (``runs/bench_mutants.rst``,
from reading the RTL).

Coverage of the changed modules: the only uncovered lines or branches in them
are the unreachable ``default`` branches of retry control's two state
machines and the saturation of the corrections count in the retrainer's fetch
unit, which was uncovered before.

Project checks
--------------

``make check-own`` of each grade judged the ECO layouts afterwards, and every
check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - 900 MHz
     - 1.0 GHz
   * - compute flops behind clock gates
     - 96.02% (11,673 of 12,157)
     - 96.02%
   * - SLVT share of cells
     - 8.14%
     - 12.34%
   * - idle and capture power over re-detect power, TT
     - 5.98%, 8.50%
     - 5.67%, 8.33%
   * - scan shift through all 16 chains
     - pass; chain 2 holds the 26 new flops (893 flops)
     - pass

The power runs use release 1.1's testbench activity (``tests/power``), whose
loads send no ``ABORT``, on the ECO's routed netlist and parasitics.

The whole flow from the ECO's RTL
---------------------------------

``make eco-full-flow`` ran every layout stage from the floorplan on the
patched synthesis of each grade, in ``build/eco/abort/GRADE/full``, with the
release flow's scripts and settings unchanged, then sign-off's ``slack`` and
``electrical`` checks on that layout (``-D layout=...``, 3 cores each):

.. code-block:: text

   900 MHz   PASS electrical 13 of 13, PASS slack 36 of 36
             setup_slack_ns=0.021693 hold_slack_ns=0.010435
   1.0 GHz   PASS electrical 13 of 13, PASS slack 36 of 36
             setup_slack_ns=0.034782 hold_slack_ns=0.011282

After the clock tree the 900 MHz layout missed setup by 58 ps on a
branch-metric product of lane 0 and the 1.0 GHz layout by 44 ps, and the
global-route repair closed both (+13.4 and +24.8 ps at the stage's own
timing). The layouts end at 54.9% and 54.7% utilization. Only these two checks
were run on them.

A fresh clone
-------------

A fresh clone of commit ``af4bb21``, with ``build/`` linked to an empty
folder, ran the steps of ``make signoff`` before ``check-own`` for each grade
side by side (``design-json bench xcheck synth eco-start-check
eco_test_cases equiv check-floorplan eco_functional_test_case eco-layout
eco-equiv eco-frozen-check``, with ``LAST_STAGE=10_eco``). Every step passed
in about 27 minutes. The start matched the build of commit ``4f3a51c`` byte
for byte, the held ECO test case failed as it must, the trial ECO and the
ABORT ECO were proved equal to their synthesis, the ABORT ECO's stage gave
the same +13.0 and +9.4 ps as before, and both committed frozen tables
matched the stage's change lists, so the ECO repeats exactly. ``make
check-own``, the sign-off command and ``make handoff`` were not run in that
clone.

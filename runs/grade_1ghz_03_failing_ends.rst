Failing ends of the 1.0 GHz layout
==================================

The release 1.0 layout failed 666 endpoints at 1.000 ns
(``runs/grade_1ghz_01_release_timing.rst``). The first layout of the grade
(``runs/grade_1ghz_02_first_layout.rst``) was timed with the same script,
classes and corner, so the counts compare directly::

    make grade-paths GRADE=1ghz GRADE_PATHS_DB=build/1ghz/layout/6_detail_place.odb
    make grade-paths GRADE=1ghz GRADE_PATHS_DB=build/1ghz/layout/final.def \
      GRADE_PATHS_SPEF=build/1ghz/signoff/trial_01/parasitics/SS.spef

The routed run reads the slow-corner parasitics that sign-off extracted from
this layout, where the release run read OpenROAD's extraction of the release
hand-off. Both extract with the platform's rules.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0, placed
     - Release 1.0, routed
     - 1.0 GHz layout, placed
     - 1.0 GHz layout, routed
   * - 1 add-compare-select
     - 80 (-67.0 ps)
     - 80 (-78.1 ps)
     - 0
     - 0
   * - 2 branch metric
     - 491 (-49.2 ps)
     - 504 (-77.3 ps)
     - 2 (-14.1 ps)
     - 0
   * - 3 retrainer bypass and final add
     - 57 (-29.9 ps)
     - 49 (-52.5 ps)
     - 0
     - 0
   * - 4 gating enables and isolation holds
     - 27 (-34.6 ps)
     - 29 (-45.7 ps)
     - 0
     - 0
   * - 5 memory
     - 0
     - 0
     - 0
     - 0
   * - 6 port
     - 0
     - 0
     - 0
     - 0
   * - 7 other
     - 10 (-31.5 ps)
     - 4 (-10.1 ps)
     - 0
     - 0
   * - worst slack, all ends
     - -67.0 ps
     - -78.1 ps
     - -14.1 ps
     - +24.6 ps

The two placed ends are branch-metric prediction registers (``pred``) fed
from the ``p1_low`` products, 24 cells deep, with 3 SLVT, 15 LVT and 6 RVT
cells on the worst path. The clock tree and the repairs after it closed them.
On the routed layout the worst ends of the single-cycle loops and the enables
pass by a wide margin:

.. list-table::
   :header-rows: 1

   * - Worst path into
     - Release 1.0, routed (ps)
     - 1.0 GHz layout, routed (ps)
   * - path-metric registers
     - +62.1
     - +159.8
   * - final-add registers (``history_data``)
     - +121.2
     - +127.7
   * - clock-gate enables
     - +3.3
     - +87.8
   * - memory pins (estimates)
     - +147.7
     - +171.7
   * - ports
     - +148.6
     - +168.6

Every class closed at its cause by cell choice: synthesis against 1.000 ns
put SLVT and LVT cells on the products, adders and compares (12.0% SLVT
against 6.4%), and the flow's repairs at the grade's period sized the rest.
No placement constraint and no RTL change was needed, so the plan's
placement step and RTL step were not taken. Hold, the FF corner and shift
mode are not part of this count; sign-off judged them on the same layout.

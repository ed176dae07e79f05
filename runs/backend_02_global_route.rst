Global routing after the clock tree
===================================

The global routing stage routes signals on M2 to M7 and the clock tree on M4
to M7, with a quarter of every layer's capacity kept back for detailed
routing. It then times the design on the global routes at both corners,
repairs setup and hold, legalizes, and routes the changed nets again. It
started from the tree of ``backend_01_clock_tree``, which had ended 32 ps
short of setup.

Routing
-------

The first routes overflowed on 4,233 gcell edges. Six further rounds cleared
them down to two edges on M6, at the south pins near x = 142 um, that exceed
the reduced capacity while their tracks are still free::

    [INFO GRT-9038] Overflow of the first routes: 9544 tracks on 4233 gcell edges, 2181 edges short of tracks.
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (150.5, 20.5) (152.8, 22.8) um: 95% of what detailed routing can fill; 0.0% of the die is above 100%.

No edge is short of real tracks, so the route counts as free of overflow. M4
(21.4 % of its tracks) and M6 (20.9 %) carry the most, because the 288-bit bus
and the lanes' horizontal traffic use them. The congestion map
(``reports/global_route_congestion.rpt``) holds only those two edges. The
platform has no antenna rules, and ``check_antennas`` found nothing.

Timing
------

On global routes the design started 30.6 ps short. With the stage's smaller
margin (10 ps against 20 ps after the tree) the miss stayed under 4 % of the
period, so the repair went on to its closing steps and met setup at both
corners, the scan enable ends at the clock gates included::

    [INFO RSZ-9940] A near miss is worth more: slack beyond -setup_margin -3.66 % of the period before, +0.73 % now, for +0.28 % of area

.. list-table::
   :header-rows: 1

   * - Point
     - WNS, SS (ps)
     - TNS, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
     - Design area (um2)
   * - After the tree (placement estimate)
     - -32.1
     - -1,118
     - +12.8
     - +3.8
     - 32,436
   * - Global routes, before repair
     - -30.6
     - -643
     - -5.0 (worst corner)
     -
     - 32,436
   * - Global routes, after repair
     - +18.1
     - 0
     - +26.7
     - +15.0
     - 32,637

The repair added 1,874 hold buffers, most on scan inputs, where the chain
neighbours sit on leaves whose latency differs by up to 35 ps. The clock
spread at the flops rose from 17 to 34 ps at the slow corner as the clock
nets took their routes.

Not checked
-----------

The congestion map was read as a report only; no picture of it was made. Hold
was repaired with a margin of 15 ps at both corners, and a smaller margin was
not tried.

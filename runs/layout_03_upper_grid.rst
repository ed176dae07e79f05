Upper power grid straps
=======================

The grid builder warned that bands of M6 had no connection to M9
(PDN-0178) although ``check_power_grid`` found both supply nets connected::

    [WARNING PDN-0178] Remaining channel (2.1600, 19.1130) - (281.1240, 35.6010) on M6 for nets: VDD

Diagnosis
---------

The M6 straps reach the M9 straps through via stacks at their crossings, since
M6 and M8 both run horizontally. Of the 1,040 crossings of an M6 strap with an
M9 strap of its own net, 780 carry a stack in every arrangement that was tried.
The VSS straps all have their stacks. Every second VDD strap has none, and
each of those lies about 1.7 um from the edge of an M8 strap. The cut pitch of
the stack (none, 0.114, 0.16 and 0.114 by 0.08 um) changed the cuts but not the
number of stacks.

Change
------

The M8 and M9 straps are now spread evenly, with VDD and VSS 10.8 um apart, and
the M8 straps stand in the gaps between M6 pairs. The grid builder then reports
the missing stacks as one band instead of ten. A VDD M6 strap without a stack
is joined by the M5 straps to its neighbours 10.8 um away, which have one.

.. list-table::
   :header-rows: 1

   * - Straps (M8 and M9)
     - PDN-0178 bands
     - M6 to M9 stacks
     - WNS clk after repair (ps)
   * - VDD and VSS 5.4 um apart on M8, 3.6 um on M9
     - 10
     - 780
     - +34.1
   * - VDD and VSS 10.8 um apart on both
     - 1
     - 780
     - +33.1

The slack is from runs with the two false paths of
``layout_02_scan_enable_across_clocks`` in a scratch copy of the flow
constraints. With the repository's constraints the run ended at -1,028.6 ps,
for the reason given there.

Not checked
-----------

Static IR drop was not computed, so the cost of the missing stacks is not
known. Sign-off's ir check will show it once the block is routed.

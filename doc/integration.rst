Integration notes
=================

Vardar-DDNP is delivered as one hard macro, ``vardar_ddnp``, for the read
channel of the SoC. This page lists what you need to place it, connect it,
time it and test it. Ports and commands are in :doc:`interface`.

Views
-----

``make handoff`` builds every view from the routed layout into
``build/handoff`` and then checks them against the netlist.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - layout
     - ``vardar_ddnp.gds``
     - the SRAMs are black boxes, to be replaced by the memory compiler's views
   * - abstract
     - ``vardar_ddnp.lef``
     - pins on M4 and M5, supply pins on M9, obstruction on M1 to M8
   * - netlist
     - ``vardar_ddnp.v``
     - with the scan chains
   * - timing
     - ``vardar_ddnp_ss.lib``, ``vardar_ddnp_ff.lib``
     - one view for each corner, each written in a session of its own
   * - parasitics
     - ``vardar_ddnp.spef``
     - from the routed layout
   * - constraints
     - ``vardar_ddnp.sdc``
     - both modes, selected by ``SIGNOFF_MODE``

Timing views
~~~~~~~~~~~~

The two Liberty views describe function mode, with ``scan_en`` held low. Each
is written with only its own corner's libraries loaded, because a session with
both corners gives the fast view the slow clock-to-output delays. The
constraints are read without their driving cell, so you must apply your own
drivers at the ports. Both views use the same extracted parasitics. The clock
tree latency, the 5% on-chip variation and the 10% derate on the SRAMs are
contained in the arcs. Delays through the SRAMs rest on typical-only models
and are estimates.

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Largest clock-to-output
   * - ``vardar_ddnp_ss.lib``
     - SS, 0.63 V, 100 C
     - 977 ps
   * - ``vardar_ddnp_ff.lib``
     - FF, 0.77 V, 0 C
     - 507 ps

The obstruction covers M1 to M8 over the whole outline, because M8 holds the
block's own straps. M9 is left open so that your M9 straps can meet the
block's supply pins, every 21.6 um. The constraints file takes its port
budgets from ``at_mean_arrival`` of the sign-off command's SDC helpers
(``/opt/signoff/sdc.tcl``), so you need that file to read it as it stands.

``make check_handoff`` fails if a port of the netlist is missing from the
abstract or from either timing view, or has the wrong direction there. It also
fails if a clock-to-output delay of the slow view is not larger than that of
the fast view.

Placement
---------

The macro is a rectangle of 283.28 x 217.89 um. Its pins face the blocks they
serve: the equalizer and the channel sequencer to the north, the LDPC decoder
to the south, and the disk formatter's bus enters on the west edge and leaves
on the east edge. Place the macro so that the formatter's bus passes straight
through it. M8 and M9 belong to the block's power grid, and signals may not
cross it above M7.

Clocks and resets
-----------------

``clk`` (900 MHz) and ``fab_clk`` (600 MHz) are asynchronous, and no signal
crosses between them inside the block. Each reset is asynchronous at the pin
and synchronized inside. Hold each reset low for at least four cycles of its
own clock. A compute reset does not disturb the bus pass-through, and a fabric
reset does not disturb the compute side.

Timing
------

Port budgets count from the mean clock arrival at the block's registers. The
block uses the budgets of the locked limits and leaves the rest of the period
to the neighbour.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Inside the block (in / out)
   * - ``eq_``
     - ``clk``
     - 444 ps / none
   * - ``seq_``
     - ``clk``
     - 556 ps / 556 ps
   * - ``dec_``, ``llr_``
     - ``clk``
     - 500 ps / 500 ps
   * - ``bm_``
     - ``fab_clk``
     - 833 ps / 833 ps
   * - ``scan_``
     - both
     - 556 ps in function mode, 5 ns in shift

Every input expects a driver no weaker than ``BUFx2_ASAP7_75t_R``, and every
output drives up to 10 fF.

Power
-----

The block takes VDD and VSS on its M9 straps, every 21.6 um. Its own static
drop is held to 3% of the supply for each rail, with 3 mW for each
2048x39 SRAM and 0.5 mW for the 32x46 register file. Drops add across levels,
so the chip's grid must deliver the M9 straps within the chip's own budget
less the block's 3%.

Test
----

Scan uses 16 mux-D chains. Chains 0 to 13 hold the compute flops and chains 14
and 15 the pass-through flops, so each chain has one clock. Hold ``scan_en``
at 1 and clock both clocks at 100 MHz to shift. Every clock gate opens while
``scan_en`` is high. The SRAMs have no built-in self-test.

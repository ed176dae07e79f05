Integration notes
=================

Vardar-DDNP is delivered as one hard macro, ``vardar_ddnp``, for the read
channel of the SoC. You can place it, connect it, time it and test it from the
views below and this page, without this project's tools. Ports and commands
are in :doc:`interface`. The block comes in two speed grades, 900 MHz and
1.0 GHz, which you can swap without changing the chip's floorplan or wiring.
The figures on this page are those of the 900 MHz grade, from release 2.0
(``runs/release_2_0.rst``, and ``make handoff`` on a rebuild of its sources
whose sign-off slacks matched the release's to 0.0 ps), unless a row names
another run. The section
`Speed grades`_ gives what differs in the 1.0 GHz grade.

Views
-----

``make handoff`` builds every view from the routed layout into
``build/900mhz/handoff`` and checks them against the netlist and against
sign-off. ``make handoff GRADE=1ghz`` builds the 1.0 GHz grade's views into
``build/1ghz/handoff``, under the same file names.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - layout
     - ``vardar_ddnp.gds``
     - the seven memories are empty cells, see below
   * - abstract
     - ``vardar_ddnp.lef``
     - signal pins on M4 and M5, supply pins on M9, obstruction on M1 to M8
   * - netlist
     - ``vardar_ddnp.v``
     - the routed netlist, with the scan chains
   * - parasitics
     - ``vardar_ddnp.spef``
     - extracted from the routed layout by OpenROAD's extractor with the
       platform's rules, as sign-off extracts
   * - constraints
     - ``vardar_ddnp_func.sdc``, ``vardar_ddnp_shift.sdc``
     - one file for each mode, self-contained
   * - timing
     - ``vardar_ddnp_ss.lib``, ``vardar_ddnp_ff.lib``
     - function mode, one view for each corner, each written in a session of
       its own
   * - power
     - ``vardar_ddnp_power.rpt``
     - the three loads at TT from testbench activity
   * - scan
     - ``vardar_ddnp_scan.rst``
     - the 16 chains, written from the routed netlist

Each generated file says in its header which script wrote it.

Placement
---------

The macro is a rectangle of 279.072 x 214.650 um, with its origin at the lower
left corner. Its pins face the blocks they serve, so place it with the
equalizer and the channel sequencer to the north, the LDPC decoder to the
south, and the disk formatter's bus entering on the west edge and leaving on
the east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - north
     - M5
     - ``eq_sample``, ``eq_valid``, ``eq_sector_start``, ``eq_sector_end``
       (35 pins)
     - x = 11.1 to 111.6
   * - north
     - M5
     - ``clk``, ``rst_n``
     - x = 125.6 to 139.5
   * - north
     - M5
     - ``seq_`` (68 pins)
     - x = 150.7 to 267.9
   * - south
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out`` (33 pins)
     - x = 11.1 to 100.5
   * - south
     - M5
     - ``dec_`` (35 pins)
     - x = 111.6 to 173.0
   * - south
     - M5
     - ``llr_`` (47 pins)
     - x = 184.2 to 267.9
   * - west
     - M4
     - ``fab_clk``, ``fab_rst_n``, ``bm_in`` (290 pins)
     - y = 4.3 to 210.3
   * - east
     - M4
     - ``bm_out`` (288 pins)
     - y = 4.3 to 210.3

``bm_in[i]`` and ``bm_out[i]`` sit within 1.5 um of the same height, so the
formatter's bus can pass straight through. The abstract's obstruction covers M1 to M8 over the
whole outline, because M8 holds the block's own straps. Route no chip signal
across the block.

Memories
~~~~~~~~

The seven memories are placed in the block and drawn as empty cells in its
GDS, with the names of their LEF views (``fakeram7_2048x39``,
``fakeregfile_32x46``). At chip assembly, the memory compiler's layouts
replace these cells by name. In chip LVS, treat them as black boxes with the
pins of their LEF views, as the block's own LVS does, or extract them from the
compiler's layouts once merged.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Origin (um)
     - Orientation
   * - ``u_samples.g_bank[0].u_sram.u_macro`` to ``g_bank[4]``
     - ``fakeram7_2048x39``
     - x = 12.096, 42.336, 72.576, 102.816, 133.056; y = 23.760
     - MY
   * - ``u_decisions.u_sram.u_macro``
     - ``fakeram7_2048x39``
     - 163.296, 23.760
     - MY
   * - ``u_retrainer.u_memory.u_macro``
     - ``fakeregfile_32x46``
     - 209.952, 97.200
     - MY

Power
-----

The block takes VDD and VSS on straps of M9, 1.6 um wide, which run north to
south from y = 2.151 to 212.499 um. They are its supply pins.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres (um)
   * - VDD
     - x = 16.96 + k x 21.6, k = 0 to 12
   * - VSS
     - x = 6.16 + k x 21.6, k = 0 to 12

Meet every strap with the chip's own M9 straps of the same net, at the same x
and at least as wide, or with bump vias onto each strap. Sign-off computes the
block's static drop with every strap fed along its whole length. With the
workload's power at 900 MHz (48.5 mW at TT with the memories' Liberty power, and the requirement's
18.5 mW allowance for the memories in their place), the block drops 2.00% (14.0 mV) on VDD
and 1.79% (12.5 mV) on VSS, of its 3% for each rail. Drops add across the levels, so
the chip's grid must deliver the M9 straps within the chip's budget less
those figures.

.. list-table::
   :header-rows: 1

   * - Load at TT, 0.7 V
     - Power (mW)
     - Current (mA)
     - With the memory allowance (mA)
   * - re-detect
     - 48.5
     - 69.2
     - 95.7
   * - no sector activity
     - 24.9
     - 35.5
     - 62.0
   * - capture alone
     - 25.5
     - 36.5
     - 62.9

The table gives the 900 MHz grade, and `Speed grades`_ the 1.0 GHz grade's
figures. The three loads are those of ``vardar_ddnp_power.rpt``: re-detect (a retry
with both lanes running), no sector activity, and capture alone. Memory power
in the first two columns comes from the memories' typical Liberty views and
is an estimate. The last column adds the requirement's 3 mW for each
2048x39 SRAM and 0.5 mW for the 32x46 register file, as sign-off does for
IR drop, and is the figure to size the supply with.

Clocks and resets
-----------------

``clk`` (900 MHz, or 1.0 GHz in that grade) and ``fab_clk`` (600 MHz) are asynchronous, and no signal
crosses between them inside the block. The clock trees are built into the
block. The latency from the clock pin to the registers, averaged over the
registers, is given below for each grade as its release 2.3 hand-off
constraints state it, with the 5% derate in the early and late figures.
Every other section refers to this table.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - 900 MHz grade, early / mean / late (ps)
     - 1.0 GHz grade, early / mean / late (ps)
   * - ``clk``
     - SS
     - 10,305
     - 219.4 / 240.1 / 260.8
     - 216.3 / 236.9 / 257.5
   * - ``clk``
     - FF
     - 10,305
     - 140.1 / 152.2 / 164.2
     - 141.2 / 153.3 / 165.4
   * - ``fab_clk``
     - SS
     - 578
     - 177.5 / 192.1 / 206.6
     - 184.0 / 199.0 / 214.0
   * - ``fab_clk``
     - FF
     - 578
     - 125.8 / 135.6 / 145.3
     - 127.5 / 137.2 / 146.9

Balance your clock tree so that the block's clock pin is reached that much
earlier than your registers that talk to it, or take the latency into your
port budgets. The hand-off constraints refer every port to the mean register
arrival.

Each reset is asynchronous at the pin and taken through two flops of its own
clock. Hold each reset low for at least four cycles of its clock. A compute
reset does not disturb the pass-through, and a fabric reset does not disturb
the compute side. :doc:`interface` gives the edges at which the outputs
change and at which a transfer may be lost. The constraints give each reset
input a bound of one period from the pin, with hold checked against the mean
register arrival.

Timing
------

Read ``vardar_ddnp_func.sdc`` for function mode and ``vardar_ddnp_shift.sdc``
for scan shift. Set ``vardar_ddnp_corner`` (or the environment variable
``VARDAR_DDNP_CORNER``) to ``ss`` or ``ff`` before you read a file, to pick the
register arrivals of that corner. Each file holds the clocks, uncertainties,
case analysis on ``scan_en``, drivers and loads, the 5% derates, a 10% derate
on the memories, every port budget, and the two reset bounds with their
reasons.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Inside the block, function mode (in / out)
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
     - 556 ps

In shift mode every port has 5 ns. Every input expects a driver no weaker than
``BUFx2_ASAP7_75t_R``, and every output drives up to 10 fF.

The two Liberty views describe function mode with ``scan_en`` held low. They
are written from the function-mode constraints without their driving cells,
so apply your own drivers at the ports. Clock latency, on-chip variation and
the memory derate are in the arcs.

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Largest clock-to-output
   * - ``vardar_ddnp_ss.lib``
     - SS, 0.63 V, 100 C
     - 870 ps (``clk``), 884 ps (``fab_clk``)
   * - ``vardar_ddnp_ff.lib``
     - FF, 0.77 V, 0 C
     - 466 ps (``clk``), 442 ps (``fab_clk``)

``make handoff`` reads both constraint files back with the hand-off netlist
and parasitics, one timer session for each corner, and fails unless every
worst setup and hold slack agrees with the whole sign-off run within 2 ps.
The comparison has 26 figures: for each of the two modes and two corners
the worst setup and hold, the output setup and hold and the mean arrivals of
both clocks, and the worst setup and hold of ``runs/signoff.csv``. In releases
1.0 and 1.1 they agreed within 0.6 ps; in release 1.2 within 0.6 ps at
900 MHz and 1.2 ps at 1.0 GHz (``runs/release_1_2.rst``); in release 1.3
within 0.7 ps at 900 MHz and 0.9 ps at 1.0 GHz; in release 2.0 within the
check's 2 ps at both grades (``runs/release_2_0.rst``). The largest difference
comes from the register that sign-off refers the port budgets to, which
the constraints replace by the mean arrival of all registers
(``runs/handoff_constraints.rst``, section Read-back of the 1.0 GHz grade).

Test
----

Scan uses 16 mux-D chains, each on one clock: chains 0 to 13 hold the compute
flops and chains 14 and 15 the pass-through flops. Hold ``scan_en`` at 1 and
clock both clocks at 100 MHz to shift. Every clock gate opens while
``scan_en`` is high. ``vardar_ddnp_scan.rst`` gives each chain's ports, clock,
length, first and last flop and whether ``scan_out`` shows the shifted bit
true or inverted (the kit's scan flops have only an inverted output). The
project's scan shift simulation reads the same file. The memories have no
built-in self-test, and no ATPG patterns are delivered.

Speed grades
------------

The 1.0 GHz grade is built from the same RTL, floorplan and scripts as the
900 MHz grade, with the constraints of its own period, so only the netlist's
cell sizes and threshold voltages, the clock trees and the repairs differ.
Release 2.0 gave both grades a new, smaller outline with new pin positions,
and both grades share the outline, pins and memory places. Releases 2.1 to
2.3 keep them: sign-off's frozen check holds every pin's shape, edge and order and the
outline of each grade to release 2.0's layout of the same grade.

These are the same in both grades:

- the outline, the pins (names, layers, edges, order and places), the
  abstract's obstruction and the M9 supply straps;
- the places and orientations of the seven memories;
- the function, the ports' protocols, the reset behaviour, the scan chains'
  count, clocks and order of their ports, and the 100 MHz shift;
- ``fab_clk`` at 600 MHz and the bus budget of 833 ps.

These differ (figures of the release 2.3 hand-off, ``runs/release_2_3.rst``; the register arrivals of each grade are in `Clocks and resets`_):

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz grade
     - 1.0 GHz grade
   * - ``clk`` period
     - 1.111 ns
     - 1.000 ns
   * - ``eq_`` in, ``seq_`` in and out, ``dec_`` and ``llr_`` in and out,
       ``scan_`` in function mode
     - 444, 556, 500 and 556 ps
     - 400, 500, 450 and 500 ps
   * - largest clock-to-output in ``vardar_ddnp_ss.lib``, ``clk`` / ``fab_clk``
     - 837 / 935 ps
     - 800 / 842 ps
   * - largest clock-to-output in ``vardar_ddnp_ff.lib``, ``clk`` / ``fab_clk``
     - 457 / 471 ps
     - 449 / 425 ps
   * - re-detect power at TT, with the memories' Liberty power
     - 48.5 mW, 69.2 mA
     - 53.7 mW, 76.7 mA
   * - re-detect current with the memory allowance
     - 95.7 mA (3 mW and 0.5 mW a memory)
     - 106.1 mA (3.34 mW and 0.56 mW a memory)
   * - no sector activity and capture alone, with the allowance
     - 62.0 and 62.9 mA
     - 68.2 and 69.3 mA
   * - static IR drop, VDD / VSS
     - 2.00% / 1.79%
     - 2.21% / 1.98%

Both grades build their clock trees of the same SLVT cells, with the same
root buffer. In release 2.3 their registers' mean ``clk`` arrivals lie
within 3.2 ps of each other at SS and 1.1 ps at FF. Take the arrivals of the grade that you place from its own hand-off
constraints, which state them for each corner, and balance the chip's clock
tree to them.

Release 1.2: the ABORT command
------------------------------

Release 1.2 adds the ``ABORT`` command (opcode 13, :doc:`interface`), which
ends a running retry early and keeps the sector, the decisions and the
settings. Firmware that never sends opcode 13 sees the block exactly as in
release 1.1: the same responses, LLRs and cycle counts, with the one change
that ``STATUS 5`` now reads a register instead of answering ``RANGE``. A retry
that ends by ``ABORT`` answers with status 7, ``ABORTED``, and its cycle count
and phase. Send the next ``RETRY`` only after the ``ABORT``'s own ``OK``.

The change went in as a functional ECO on each grade's routed layout of
release 1.1. The chip's floorplan needs nothing:

- The abstract, the pins (names, layers, edges, order and places) and the
  outline are unchanged, and sign-off's frozen check holds them to release
  1.1's layout of the same grade.
- Every standard cell of release 1.1 that the ECO did not remove stays where it
  was, with the same size. The memories did not move.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - 900 MHz grade
     - 1.0 GHz grade
   * - cells added, of which by the repair
     - 1,888, 791
     - 2,153, 1,042
   * - cells of release 1.1 removed, resized, moved
     - 1,037, 0, 0
     - 1,009, 0, 0
   * - registers changed, added
     - 375, 26
     - 374, 26
   * - nets routed again
     - 3,458
     - 3,798

These views changed: the GDS, the netlist, the parasitics, both Liberty views, the power report and
the scan description. The 26 new flops join the compute chain of the flop
nearest each, so chain lengths change; the chains keep their ports, clocks
and order, and the scan description gives the new lengths. The ECO touched
no port buffer and no clock tree branch but for the leaf nets of the new
flops, and the timing views moved by a few picoseconds, with one larger move
(below).

.. list-table::
   :header-rows: 1

   * - Hand-off figure, release 1.1 to 1.2
     - 900 MHz grade
     - 1.0 GHz grade
   * - mean ``clk`` arrival, SS / FF
     - 358.5 to 361.4 / 201.1 to 203.0 ps
     - 244.2 to 245.1 / 157.7 to 158.4 ps
   * - mean ``fab_clk`` arrival, SS / FF
     - 356.9 to 357.2 / 202.8 to 203.1 ps
     - 197.0 to 197.1 / 136.8 to 136.9 ps
   * - largest ``clk`` clock-to-output, SS / FF view
     - 1,027 to 1,031 / 515 to 519 ps
     - 844 to 845 / 431 to 450 ps
   * - re-detect current with the memory allowance
     - 103.0 to 103.3 mA
     - 112.6 to 112.9 mA

The largest move is the fast view's ``clk`` clock-to-output of the 1.0 GHz
grade, now at ``llr_valid[1]`` (450 ps, and 448 ps at ``llr_valid[0]``).
The arrivals moved by up to 2.9 ps.

Release 1.3: lower power
------------------------

Release 1.3 is a new layout of each grade from the mainline sources, which
hold release 1.2's function. Firmware sees the block exactly as in release
1.2: the same commands, responses, LLRs and cycle counts. The survivor units
hold their reliability rows off the clock while the rows cannot change, the
clock trees are built of SLVT cells, and the scan chains follow the clock
tree's leaves. The re-detect load's standard-cell power at TT fell from
30.49 to 25.93 mW at 900 MHz and from 33.03 to 29.59 mW at 1.0 GHz.

The chip's floorplan needs nothing:

- The abstract ``vardar_ddnp.lef`` is byte for byte that of release 1.2 at
  both grades, so the outline, the pins (names, layers, edges, order and
  places), the obstruction and the M9 supply straps are unchanged. Sign-off's
  frozen check holds the pins, pin order and outline to release 1.2's layout
  of the same grade, and the seven memories stand where they stood.
- The scan chains keep their ports, clocks and order of ports. Their flops
  and lengths change, and the scan description gives them.

These figures moved:

.. list-table::
   :header-rows: 1

   * - Hand-off figure, release 1.2 to 1.3
     - 900 MHz grade
     - 1.0 GHz grade
   * - mean ``clk`` arrival, SS / FF
     - 361.4 to 255.7 / 203.0 to 163.4 ps
     - 245.1 to 244.4 / 158.4 to 156.8 ps
   * - mean ``fab_clk`` arrival, SS / FF
     - 357.2 to 204.5 / 203.1 to 145.5 ps
     - 197.1 to 201.9 / 136.9 to 142.1 ps
   * - largest ``clk`` clock-to-output, SS / FF view
     - 1,031 to 866 / 519 to 477 ps
     - 845 to 815 / 450 to 460 ps
   * - largest ``fab_clk`` clock-to-output, SS / FF view
     - 1,012 to 864 / 503 to 446 ps
     - 767 to 826 / 392 to 430 ps
   * - re-detect power with the memories' Liberty power
     - 53.8 to 49.1 mW
     - 58.4 to 55.1 mW
   * - re-detect current with the memory allowance
     - 103.3 to 96.6 mA
     - 112.9 to 108.2 mA
   * - no sector activity and capture alone, with the allowance
     - 62.3 to 62.0 and 63.4 to 63.0 mA
     - 68.4 to 68.5 and 69.6 to 69.7 mA
   * - static IR drop, VDD / VSS
     - 1.96% / 1.55%, unchanged
     - 2.17% to 2.18% / 1.72% to 1.73%

The 900 MHz grade's clocks reached its registers about 106 ps sooner at SS
and 40 ps sooner at FF than in release 1.2, and the clock-to-output moved by
up to 165 ps at 900 MHz and 59 ps at 1.0 GHz.

Release 2.0: a smaller outline
------------------------------

Release 2.0 is a new layout of each grade with 11.3% (900 MHz) and 11.9%
(1.0 GHz) less standard-cell area than release 1.3, in a smaller outline that
both grades share. Firmware sees the block exactly as in release 1.3: the
same commands, responses, LLRs and cycle counts. The chip's floorplan must
take the new abstract:

- The outline shrinks from 283.284 x 217.890 um to 279.072 x 214.650 um
  (59,902.8 um2, against 61,724.8 um2). Update the macro's place and the
  channels around it.
- Every pin keeps its name, layer and edge, and the pins of each edge keep
  their order; sign-off's frozen check holds ``pin_order`` of each grade to
  release 1.3's layout of the same grade. The pin positions move with the
  outline: the spans of each group are in `Placement`_. ``bm_in[i]`` and
  ``bm_out[i]`` still sit at nearly the same height.
- The M9 supply straps keep their pitch, width and x positions and now end at
  y = 212.499 um. The register file moved to 209.952, 97.200 um; the six
  SRAMs stand where they stood.
- The views keep their file names (``vardar_ddnp.lef``, ``vardar_ddnp.gds``,
  ``vardar_ddnp.v``, ``vardar_ddnp.spef``, ``vardar_ddnp_ss.lib``,
  ``vardar_ddnp_ff.lib``, ``vardar_ddnp_func.sdc``, ``vardar_ddnp_shift.sdc``,
  ``vardar_ddnp_power.rpt``, ``vardar_ddnp_scan.rst``), the Liberty cell name
  and the clocks' and modes' names. The abstract is the same for both grades.
- The scan chains keep their ports, clocks and order of ports; their flops
  and lengths change, and the scan description gives them.

These figures moved:

.. list-table::
   :header-rows: 1

   * - Hand-off figure, release 1.3 to 2.0
     - 900 MHz grade
     - 1.0 GHz grade
   * - registers on ``clk``
     - 12,237 to 10,305
     - 12,237 to 10,305
   * - mean ``clk`` arrival, SS / FF
     - 255.7 to 259.5 / 163.4 to 173.7 ps
     - 244.4 to 270.1 / 156.8 to 179.3 ps
   * - mean ``fab_clk`` arrival, SS / FF
     - 204.5 to 200.8 / 145.5 to 137.4 ps
     - 201.9 to 198.8 / 142.1 to 135.3 ps
   * - largest ``clk`` clock-to-output, SS / FF view
     - 866 to 870 / 477 to 466 ps
     - 815 to 879 / 460 to 465 ps
   * - largest ``fab_clk`` clock-to-output, SS / FF view
     - 864 to 884 / 446 to 442 ps
     - 826 to 877 / 430 to 436 ps
   * - re-detect power with the memories' Liberty power
     - 49.1 to 48.1 mW
     - 55.1 to 53.5 mW
   * - re-detect current with the memory allowance
     - 96.6 to 95.1 mA
     - 108.2 to 105.9 mA
   * - no sector activity and capture alone, with the allowance
     - 62.0 to 61.7 and 63.0 to 62.6 mA
     - 68.5 to 68.2 and 69.7 to 69.2 mA
   * - static IR drop, VDD / VSS
     - 1.96% to 2.00% / 1.55% to 1.79%
     - 2.18% to 2.22% / 1.73% to 1.99%

The 1.0 GHz grade's ``clk`` reached its registers 25.7 ps later at SS and
22.5 ps later at FF than in release 1.3, and the 900 MHz grade's 3.8 and
10.3 ps later. The 1.0 GHz grade's slow clock-to-output rose by up to 64 ps.

Release 2.1: spare cells and memory clocks
------------------------------------------

Release 2.1 gave each grade a layout with spare cells in its base layers. Its function, RTL,
outline and pins are release 2.0's, and firmware sees no difference. Its base
layers hold 13 groups of spare cells (520 gates and 104 flops), so that a
later functional fix changes the metal masks only, and each memory clock pin
has a buffer of its own. For the chip:

- The abstract is unchanged: ``vardar_ddnp.lef`` of each grade is release
  2.0's line for line, and the frozen check holds every pin's shape, edge and
  order and the outline of each grade to release 2.0's layout.
- The views keep their file names, the Liberty cell name and the clocks' and
  modes' names.
- The spare cells are internal. Their inputs are tied low inside the block
  and their outputs are open, so they add no port, no clock sink and no scan
  flop. The 16 scan chains keep their ports, clocks and order; the scan
  description gives their flops and lengths.
- The registers' clock arrivals moved: the 900 MHz grade's ``clk`` arrived
  2.5 ps later at SS and 8.5 ps earlier at FF than in release 2.0, and the
  1.0 GHz grade's 32.4 and 27.0 ps earlier. The 1.0 GHz grade's slow
  ``fab_clk`` clock-to-output rose by up to 33 ps.
- The static IR drop is release 2.0's (2.00% and 1.79% at 900 MHz, 2.22%
  and 1.99% at 1.0 GHz), and the re-detect current rose by at most 0.4 mA.

Release 2.2: port order mends
-----------------------------

Release 2.2 is a new layout of each grade, from RTL that mends three faults
at the command and decision ports. Its outline, pins and spare cells are
release 2.1's. Firmware sees these changes:

- A ``DISARM`` that meets the start mark of a sector answers ``BUSY`` and
  the sector is captured, or answers ``OK`` and the sector is dropped, with
  the stored sector and decisions kept. Before, a mark that moved at the
  edge that took the ``DISARM``, or at the next, was captured after an
  ``OK``.
- A start word that moves at the edge where a restarting ``WRITEBACK``
  takes effect is written as word 0 of the new write-back. Before, it was
  discarded and the write-back waited for another start word.
- Status register 2 reads 0 from the accept of a retry and counts the
  single errors of its retrain pass while the pass runs.

For the chip:

- The abstract keeps its pins and outline: the frozen check holds every
  pin's shape, edge and order and the outline of each grade to release
  2.0's layout. The views keep their file names, the Liberty cell name and
  the clocks' and modes' names.
- The base layers changed, so a chip that held release 2.1's base masks
  needed new masks of every layer. The 780 spare cells are all free.
- The registers' clock arrivals moved: the 900 MHz grade's ``clk`` arrived
  16.7 ps later at SS and 8.8 ps later at FF than in release 2.1, and the
  1.0 GHz grade's 78.4 and 38.0 ps later. The 900 MHz grade's slow
  ``fab_clk`` clock-to-output rose by 39 ps and the 1.0 GHz grade's slow
  ``clk`` clock-to-output by 67 ps.
- The re-detect current with the memory allowance moved by at most 0.4 mA,
  and the static IR drop by at most 0.01 points.

Release 2.3: clock tree root
----------------------------

Release 2.3 is a new layout of each grade from release 2.2's RTL, so
firmware sees the block exactly as in release 2.2. The flow now gives both
clock trees a BUFx12f root buffer, which brings the registers' clock in
earlier and takes the 1.0 GHz grade's standard-cell area back within its
target. For the chip:

- The abstract keeps its pins and outline: the frozen check holds every
  pin's shape, edge and order and the outline of each grade to release
  2.0's layout. The views keep their file names, the Liberty cell name and
  the clocks' and modes' names. Take every view from the release 2.3
  hand-off.
- The base layers change, so a chip that holds release 2.2's base masks
  needs new masks of every layer. A later metal-only fix starts from
  release 2.3's layout, whose 780 spare cells are all free.
- The registers' clock arrives earlier (`Clocks and resets`_): the 900 MHz
  grade's ``clk`` 38.6 ps at SS and 21.8 ps at FF, and the 1.0 GHz grade's
  79.2 and 37.0 ps, against release 2.2. Balance the chip's clock tree again
  to the release 2.3 constraints of the grade that you place, and check the
  chip's paths to and from the block against the new Liberty views, where
  the slow ``clk`` clock-to-output fell by up to 99 ps.
- The re-detect current with the memory allowance moved by at most 0.6 mA,
  and the static IR drop by at most 0.01 points.

Estimates
---------

The memories have typical-only Liberty views, derated by 10% at SS and FF.
These figures rest on them and are estimates:

- the memory read and write timing, of which the hold checks at the memory
  inputs come closest: +20.5 ps at FF in the 900 MHz grade and +24.8 ps in
  the 1.0 GHz grade in release 1.1, +20.5 ps and +24.7 ps after the ABORT
  ECO, as the ECO stage reports them;
- memory power in ``vardar_ddnp_power.rpt`` and in the power table above;
- the Liberty views' arcs through the memories.

The IR-drop figures use the requirement's power allowance for the memories,
not the views.

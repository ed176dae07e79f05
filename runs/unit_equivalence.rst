Unit equivalence with release 1.3
=================================

Release 2.0 changed three units after release 1.3 (commit ``b5a8837``).
Commit ``f15c72d`` removed the packet decoder's repeated registers: it now
keeps ``host_addr``, ``write_field[19:0]`` and ``write_group[2:0]``, where it
used to keep the working-memory write as 46 bits of data and 46 bits of mask.
In the same commit the retry control stopped keeping separate segment starts
and ends and now keeps only ``segment_end``. Commit ``e980109`` put the
survivor unit back to its release 1.2 form, which has no per-row gating of
the reliability rows. Each unit was proved equal to release 1.3's unit at its
ports, cycle for cycle, from reset and for every input sequence. The proofs
use SymbiYosys with k-induction (``smtbmc yices``), as the survivor gating of
release 1.3 did (design review, section "Survivor gating of release 1.3").

To run the proofs, include ``tests/formal/units.mk`` in the Makefile and
call ``make unit-proofs``. The output goes to ``build/formal/units``. The run
ends with ``UNIT EQUIVALENCE PASS all units`` only when every task of every
unit passes. A missing tool, a missing reference commit, a time-out (30
minutes per task by default) and an undecided proof all end in ``FAIL``.
``make unit-proofs-bad-case`` plants one fault in each unit and passes only
when every task that it names ends in a counterexample from reset. Each
proof runs its base case and its induction side by side, so it uses two
cores (``UNIT_PROOF_JOBS``).

How the proofs are built
------------------------

The runner takes release 1.3's unit and clock gate from git under new names
and instantiates both units side by side in a miter. The two units share
every input. The clock-gate cell is modelled as a latch that is transparent
while the clock is low and holds ``ENA | SE``, followed by an AND with the
clock. ``formalff -declockgate`` then turns every gated register into an
enable flop on the one clock. The preparation script stops the run if a
latch, or a flop on any clock other than ``clk``, is left over. Every flop
is marked ``keep`` before the optimizer runs. This matters because
``opt -full`` was seen to merge two registers that take the same input, and
a merged pair starts from a single value, which would hide a difference in
start content.

Reset is asserted in the first cycle and is free after that. ``scan_en`` is
free in every cycle. In the RTL it only opens the gates, because the scan
chains are stitched later.

The proofs run at the parameters that the design instantiates. The retry
control is also proved at one and three lanes, because the specification
accepts one to three lanes.

Start state
-----------

The registers without a reset power up at any value, and each unit is
proved under two assumptions about them.

In the ``matched`` task, every register of the current unit starts from any
value. Release 1.3's unit starts from the same value in every register that
both units share. Where release 1.3 keeps a register that the current unit
derives, it starts from the derived value. In the decoder these are the
write data, the mask and both addresses, which must match the ports that the
kept fields give. In the retry control they are ``segment_first`` and
``segment_next``: the first lane's start is 0, and every other start and end
equals the kept ends. Under this assumption every port must be equal in
every cycle, the reset cycle included. It therefore shows that whatever the
current unit does from any power-up content, release 1.3's unit can also
do. The survivor unit has release 1.3's registers except for the eight
``clean`` counts, which are reset, so for that unit the two sets of
behaviours are equal. The decoder and the retry control of release 1.3 can
power up in states that the current units cannot hold, such as a mask that
is not one of the three groups, or a first lane that does not start at 0.
For those two units the converse rests on the second task only.

In the ``any_start`` task, each unit's registers start independently. The
ports are then compared as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Ports compared
   * - Packet decoder
     - Every port with a reset from the first edge on. ``host_wr_*`` while
       ``host_wr_en`` is asserted, ``host_rd_addr`` with ``host_rd_en``,
       ``wb_count`` with ``wb_open_start`` and the retry arguments with
       ``retry_start``. Every argument port once the argument registers have
       been loaded (``execute``, ``rst`` or ``scan_en`` at an edge after the
       first).
   * - Retry control
     - Every port with a reset from the first edge on. The lane jobs while
       ``lane_start`` is asserted, and after the first ``J_SEGMENT`` outside
       reset.
   * - Survivor unit
     - ``out_valid``, ``out_emit`` and ``out_last`` from the first edge on.
       ``out_value`` while ``out_valid`` is asserted, once 31 survivor steps
       (cycles with ``in_valid``, ``flush_step`` or ``scan_en``) have passed
       since the last reset.

Each of these limits is needed. The ``cover`` tasks reach argument ports and
lane jobs that differ before their first load (step 1) and an
``out_value`` that differs while power-up content is still in the rows
(step 3). A retry reads a row position only after the run has written it,
which the unit's own comment states. That property belongs to the whole
design and is not checked here.

Invariants
----------

Every invariant is asserted, never assumed. The only assumptions are reset
in the first cycle and the matched start content.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Invariants
   * - Packet decoder
     - The command, response and handshake registers are equal in both
       units, and no strobe of an argument port comes before the first load.
   * - Retry control
     - The phase, job, abort, count and request registers are equal in both
       units. The division registers are equal while a division runs.
       Release 1.3's ``segment_next[i]`` equals ``segment_end[i]``, and its
       ``segment_first[i]`` equals ``segment_end[i-1]`` (0 for the first
       lane). In ``any_start`` this holds once the division has ended. No
       ``job_ready`` comes before the first load.
   * - Survivor unit
     - Every row position is equal in both units. In ``any_start`` this
       holds for position ``i`` once ``i - 2`` steps have passed. A count
       ``clean[s]`` of ``k`` means that row ``s`` holds 31 in positions 3 to
       ``k + 2``. Every count stays at or below 29 and at or below the
       number of steps since reset. The pipeline registers are equal (level
       2 only while ``level2_valid`` is asserted in ``any_start``).

The count invariant is the one that relates the two units where release 1.3
holds a row. A row is held only when it and its source row are both full
(29 positions of 31) and the limit is 31. The clocked row would then take
31 in every position, so the held row and the clocked row agree.

Results
-------

Each task ran once with the Makefile include in place, on two cores, in
8 min 57 s in all.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 14 14 14

   * - Unit
     - Task
     - Depth
     - Induction length
     - Time (s)
     - Result
   * - Packet decoder
     - ``matched``
     - 4
     - 1
     - 2
     - proved
   * - Packet decoder
     - ``any_start``
     - 4
     - 1
     - 2
     - proved
   * - Retry control, 2 lanes
     - ``lanes2_matched``
     - 24
     - 1
     - 64
     - proved
   * - Retry control, 2 lanes
     - ``lanes2_any_start``
     - 24
     - 1
     - 19
     - proved
   * - Retry control, 1 lane
     - ``lanes1_matched``
     - 24
     - 1
     - 26
     - proved
   * - Retry control, 1 lane
     - ``lanes1_any_start``
     - 24
     - 1
     - 16
     - proved
   * - Retry control, 3 lanes
     - ``lanes3_matched``
     - 24
     - 1
     - 130
     - proved
   * - Retry control, 3 lanes
     - ``lanes3_any_start``
     - 24
     - 1
     - 18
     - proved
   * - Survivor unit
     - ``matched``
     - 2
     - 1
     - 140
     - proved
   * - Survivor unit
     - ``any_start``
     - 4
     - 2
     - 91
     - proved

The retry control's induction closes at length 1. Its depth of 24 is kept so
that the base case runs past a whole job division (22 cycles from a start),
because the planted fault only shows after one.

Planted faults
--------------

Every fault is a sed script in ``tests/cases`` that changes a copy of the
unit. Every task named must end in a counterexample from reset. Each
``ports`` task is a bounded check (``abc bmc3`` for the two larger units)
of the ``any_start`` comparison with the invariants taken out, so it shows
that the fault reaches a port and not only an invariant. The whole target
took 4 min 15 s.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Case
     - Fault
     - Counterexamples
   * - ``unit_packet_decoder_bias_slice``
     - A bias write takes argument bits 24:15 (``write_field[19:10]``) in
       place of 14:5.
     - ``ports`` at step 2: ``host_wr_data`` is ``0x20000000`` against 0
       after ``scan_en`` loads the argument registers from a bias word
       (``cmd_q`` = ``0x100001f``). ``matched`` at step 1, ``any_start`` at step 2,
       both on the argument ports.
   * - ``unit_retry_control_start_own_end``
     - Every lane after the first starts at its own end.
     - ``lanes2_ports`` at step 21: lane 1's first bit is 16 against 8 for
       a retry of 16 samples, which the unit itself does not refuse. ``lanes2_any_start`` and ``lanes3_any_start`` at
       step 21, and ``lanes2_matched`` and ``lanes3_matched`` at step 1 (a
       ``J_SEGMENT`` in the reset cycle), all on the lane jobs.
   * - ``unit_lane_sova_steady_row_held``
     - Every reliability row is held under a limit of 31, whether or not it
       and its source are full.
     - ``ports`` at step 32: ``out_value`` differs while ``out_valid`` is
       asserted, after 31 steps. ``matched`` at step 1 and ``any_start`` at
       step 2, both on the row invariants.

The shortest counterexamples use ``scan_en`` or reset to load registers, and
the proofs allow that because those inputs are free.

What was not proved
-------------------

- The proofs compare the RTL only, with the clock-gate model described
  above. They say nothing about the netlists or about the ASAP7 cell's own
  timing.
- With independent start content, ``out_value`` before 31 steps and the
  argument ports and lane jobs before their first load are not compared,
  and they can differ.
- For the decoder and the retry control, release 1.3's start states that
  the current unit cannot hold are covered only from their first load on.
- Scan shift is not modelled. ``scan_en`` only opens the gates.
- A cover of a step in which release 1.3 holds a row off its clock (all
  ``clean`` counts at 29) was tried at depth 34. It had not finished after
  11 minutes and was dropped. The held-row case is therefore covered by the
  induction, which covers every reachable state, but no trace of it was
  seen.

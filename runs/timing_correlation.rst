Timing correlation of the flow and sign-off
===========================================

The layout flow repairs setup and hold on the router's own timer. Its final
stage (``flow/eco.tcl``) reads both corners in one session, reads
``final.odb`` and the router's extraction for both corners, and times the
function mode of ``constraints/vardar_ddnp.sdc`` over the flow's constraints.
Sign-off judges the same layout on its own extraction and timer. On the
1.0 GHz ABORT ECO layout the flow's stage read +10.4 ps of setup at SS where
sign-off read +30.3 ps, and the two ranked three orders of the same edits
differently (``runs/layout_06_functional_eco.rst``).
This record takes the difference apart, endpoint by endpoint, on two routed
layouts, one of each grade, and derives repair targets from it.

The sessions below ran while the stage read the function mode with
``scan_en`` free (``runs/layout_10_eco_mode_case.rst``). The stage and the
``flow`` session now hold it at 0, and the sessions were not run again.

How sign-off times a layout
---------------------------

Sign-off's slack check leaves its scripts and logs in its ``--out`` folder.
It reads ``final.def`` with the kit's LEFs into a database of its own and
gives the cut layers a resistance (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7
8.2, V8 and V9 6.3). It extracts once with the platform's
``rcx_patterns.rules``, since ASAP7 has one set of rules, and uses that SPEF
at SS, TT and FF. Each mode and corner is timed in a session of its own,
with one library set: SS for setup, FF for hold. The SPEF is read before
the SDC and again after it, because nets reduced before ``set_load`` keep
their old load. Every clock is propagated, the analysis is on-chip
variation, and gated-clock and recovery checks are on. The sequential
libraries come from a copy in which the ICG cells' GCLK fall arc has lost
its ``when`` condition. Derates and uncertainty are the SDC's own: 5% early
and late on cells and nets, 10% on the memories, and 30 ps setup and 8 ps
hold uncertainty on ``clk``. The memories are read from their typical
Liberty at every corner, and the report marks their paths as estimates.

What was run
------------

Sign-off's slack check ran on the two frozen layouts, one after the other,
with 4 threads, in 6 minutes each::

    signoff run signoff/vardar_ddnp.toml -D layout=build/corr/900mhz/layout --only slack -j 4 --out build/corr/900mhz/signoff_slack
    signoff run signoff/vardar_ddnp_1ghz.toml -D layout=build/corr/1ghz/layout --only slack -j 4 --out build/corr/1ghz/signoff_slack

Both passed 36 of 36 items. ``scripts/timing_correlation.tcl`` then times
sign-off's 50 worst setup ends at SS and 50 worst hold ends at FF, function
mode, and writes for each the slack, arrival, required time, clock arrival
at launch and capture, and the library time. The make include runs it in
eleven sessions per grade, each changing one thing, and
``scripts/timing_correlation.py`` takes each end's difference apart (14
minutes per grade)::

    make -f tools/tools.mk -f scripts/timing_correlation.mk timing-correlation GRADE=900mhz
    make -f tools/tools.mk -f scripts/timing_correlation.mk timing-correlation GRADE=1ghz

.. list-table::
   :header-rows: 1

   * - Session
     - Timer
     - Set-up
     - Parasitics
   * - ``flow``
     - router
     - as the flow's final stage
     - router's
   * - ``signoff_spef``
     - router
     - as the flow's final stage
     - sign-off's
   * - ``signoff_session``
     - router
     - as sign-off, one corner a session
     - sign-off's
   * - ``signoff_timer``
     - openroad
     - as sign-off, one corner a session
     - sign-off's
   * - ``timer_flow_spef``
     - openroad
     - as sign-off, one corner a session
     - router's
   * - ``flow_no_derate``, ``signoff_no_derate``
     - as ``flow`` and ``signoff_timer``
     - derates removed
     - as those

openroad can't read the router's database, so its sessions read the one
that sign-off wrote from the DEF. The ``flow`` session gives the final
stage's figures (+12.0 and +4.2 ps at 900 MHz, +26.6 and +11.1 ps at
1.0 GHz), and ``signoff_timer`` gives sign-off's slack at all 200 ends to
within 0.001 ps, so the steps between them account for the whole
difference.

Results
-------

.. list-table:: Worst slack of the whole design (ps)
   :header-rows: 1

   * - Grade, check
     - Flow's timer
     - Sign-off
   * - 900 MHz, setup SS
     - +12.0, ``u_acs.delta[36]``
     - +21.7, ``u_acs.delta[36]``
   * - 900 MHz, hold FF
     - +4.2, ``scan_in[11]`` to ``u_sova.rel_held[0][18][1]``
     - +10.4, ``bm_in[70]`` to ``u_passthrough.stage1[70]``
   * - 1.0 GHz, setup SS
     - +26.6, ``u_acs.delta[17]``
     - +34.8, ``u_acs.delta[17]``
   * - 1.0 GHz, hold FF
     - +11.1, ``u_sova.rel_held[7][17][3]``
     - +11.3, ``bm_in[98]`` to ``u_passthrough.stage1[98]``

Each part is sign-off's slack less the flow's, in ps, over sign-off's 50
worst ends of each check. The first four parts add up to the difference.
The next four split the same difference by element of the check. The
derate row is the difference with the SDC's derates less the difference
without them.

.. list-table:: 900 MHz (setup ends +21.7 to +39.4 ps, hold ends +10.4 to +15.0 ps at sign-off)
   :header-rows: 1

   * - Part
     - Setup mean
     - Setup SD
     - Setup min / max
     - Hold mean
     - Hold SD
     - Hold min / max
   * - difference
     - +9.9
     - 2.5
     - +6.3 / +24.5
     - -0.5
     - 1.7
     - -4.9 / +7.9
   * - extraction
     - +9.0
     - 1.1
     - +6.2 / +12.1
     - -0.5
     - 1.7
     - -4.8 / +8.2
   * - session set-up
     - 0.0
     - 0.0
     - 0.0 / 0.0
     - 0.0
     - 0.1
     - -0.7 / 0.0
   * - timer
     - +0.9
     - 2.2
     - +0.1 / +15.3
     - 0.0
     - 0.1
     - -0.1 / +0.4
   * - residual
     - 0.0
     - 0.0
     - 0.0 / 0.0
     - 0.0
     - 0.0
     - 0.0 / 0.0
   * - data path and library time
     - +10.3
     - 2.5
     - +7.3 / +24.8
     - +0.8
     - 3.2
     - -1.6 / +17.8
   * - launch clock arrival
     - -2.7
     - 0.4
     - -3.7 / -2.2
     - +0.4
     - 2.8
     - -7.3 / +3.1
   * - capture clock arrival
     - +2.1
     - 0.4
     - +1.7 / +3.3
     - -1.8
     - 1.2
     - -3.2 / +0.7
   * - uncertainty and CRPR
     - +0.2
     - 0.0
     - +0.2 / +0.3
     - +0.1
     - 0.1
     - 0.0 / +0.3
   * - derates
     - +0.6
     - 0.3
     - 0.0 / +1.6
     - 0.0
     - 0.1
     - -0.5 / +0.1
   * - extraction on sign-off's timer
     - +9.0
     - 1.1
     - +6.3 / +12.1
     - -0.4
     - 1.8
     - -4.8 / +8.8

.. list-table:: 1.0 GHz (setup ends +34.8 to +51.5 ps, hold ends +11.3 to +14.9 ps at sign-off)
   :header-rows: 1

   * - Part
     - Setup mean
     - Setup SD
     - Setup min / max
     - Hold mean
     - Hold SD
     - Hold min / max
   * - difference
     - +9.3
     - 2.0
     - +5.7 / +13.1
     - -0.7
     - 0.7
     - -3.4 / +0.5
   * - extraction
     - +7.9
     - 1.8
     - +5.0 / +11.1
     - -0.7
     - 0.7
     - -3.2 / +0.6
   * - session set-up
     - 0.0
     - 0.0
     - 0.0 / 0.0
     - -0.1
     - 0.1
     - -0.2 / 0.0
   * - timer
     - +1.4
     - 1.2
     - 0.0 / +5.7
     - 0.0
     - 0.0
     - 0.0 / +0.1
   * - residual
     - 0.0
     - 0.0
     - 0.0 / 0.0
     - 0.0
     - 0.0
     - 0.0 / 0.0
   * - data path and library time
     - +9.6
     - 2.6
     - +4.7 / +15.3
     - +0.6
     - 2.2
     - -2.4 / +7.8
   * - launch clock arrival
     - -0.4
     - 0.7
     - -2.2 / +0.3
     - -0.8
     - 2.3
     - -7.7 / +1.8
   * - capture clock arrival
     - +0.2
     - 0.5
     - -0.7 / +0.9
     - -0.5
     - 0.5
     - -2.9 / +0.1
   * - uncertainty and CRPR
     - 0.0
     - 0.0
     - 0.0 / 0.0
     - 0.0
     - 0.0
     - 0.0 / +0.1
   * - derates
     - +0.1
     - 1.1
     - -2.9 / +2.6
     - 0.0
     - 0.1
     - -0.2 / +0.1
   * - extraction on sign-off's timer
     - +7.7
     - 1.7
     - +5.0 / +11.1
     - -0.7
     - 0.7
     - -3.3 / +0.5

At the flow's own 50 worst ends, where its repair stops, sign-off reads
setup +6.3 to +24.5 ps above the flow (mean +11.3) at 900 MHz and +6.2 to
+13.1 ps (mean +9.6) at 1.0 GHz, and hold -0.8 to +7.9 ps (mean +0.3) and
-1.3 to +2.1 ps (mean -0.2).

Causes
------

Extraction is most of the setup difference. On the same layout and rules
the router's extractor gives 9.1% (900 MHz) and 9.4% (1.0 GHz) more total
net capacitance than sign-off's, and 1.8% less resistance. The cut
resistances are not the cause. The flow's database already holds sign-off's
values for V1 to V8, and at 900 MHz the router's extraction from the
database, from the DEF, and with sign-off's values set again gave the same
capacitance and resistance to 0.01%. The router's extractor takes its wire
resistance from the layer sizes, because the LEF gives none. Timed with
either SPEF, the router and openroad see the same extraction part (+9.0
against +9.0 ps, +7.9 against +7.7 ps). On hold, the extra capacitance
slows the data and the clock alike, so the part has either sign. It is most
negative on the bus inputs into ``u_passthrough.stage1``, whose input delay
counts from a reference register, and that register's clock arrival moves
with the extraction.

The timer part is small on average but not at every end. At 900 MHz
``g_lane[1].u_lane.u_acs.delta[34]`` is 15.3 ps worse in the router's timer
than in openroad on the same SPEF, and two cells carry 14.8 ps of it::

    router:    41.59  607.47 v _105910_/Y (AO332x1_ASAP7_75t_SL)   63.27  917.00 v _116724_/Y (OA332x1_ASAP7_75t_L)
    openroad:  36.11  601.94 v _105910_/Y (AO332x1_ASAP7_75t_SL)   53.92  902.01 v _116724_/Y (OA332x1_ASAP7_75t_L)

Slew and load agree at both cells to 0.1 ps and 0.01 fF. An error of this
kind at one end is enough to reorder layouts whose worst slacks lie a few
picoseconds apart, as the three ABORT ECO layouts were.

Everything else is within a few tenths of a picosecond. Timing in sign-off's
manner (one corner a session, the SPEF read twice, the changed ICG view)
moves the router's figures by 0.0 ps on setup and by 0.7 ps at most on hold.
That end starts at ``scan_in[11]``, and its reference clock arrival differs
by 0.7 ps between a session of two corners and one of a single corner. The
uncertainty is 30 ps and 8 ps in both (``clock uncertainty -30.0`` in the
router's path and ``-0.0300`` in sign-off's ``setup.rpt``). CRPR differs
by 0.2 ps at most. The derates are the same in both timers and only scale the
extraction part, by 0.6 ps at 900 MHz. At 1.0 GHz the timer without derates
picks other paths at some ends, hence the spread of that row. The clock
arrivals move with the extraction. At 900 MHz the tree delivers about 2 ps
later at both registers in sign-off, and the two shifts cancel to within
0.6 ps on setup.

Repair targets
--------------

Sign-off read setup at least 5.7 ps above the flow's timer at every end
compared, at both grades, and 9 to 11 ps above it on average. The setup
margins that act after the clock tree are judged on the flow's timer, so
each can be 5 ps lower, the measured floor rounded down, and keep its
own purpose:

.. list-table::
   :header-rows: 1

   * - Target
     - Now (ps)
     - Proposed (ps)
     - Reason
   * - ``clock_setup_margin``
     - 20
     - 15
     - the flow's timer reads setup at least 5.7 ps low
   * - ``route_setup_margin``
     - 10
     - 5
     - as above, the shift from route estimates to extraction (-1.4 and
       +1.8 ps here) stays covered
   * - setup slack that the ECO stage repairs to (``flow/eco.tcl``)
     - 10
     - 5
     - as above
   * - ``setup_repair_margin``
     - 50
     - 50
     - covers the tree's skew at placement, which this record does not
       measure
   * - ``hold_repair_margin``
     - 15
     - 15
     - the flow's extraction took 10.8 ps (900 MHz) and 3.9 ps (1.0 GHz) of
       it after global routing
   * - hold slack below which the ECO stage repairs, and to which
     - 0
     - 5
     - the flow's timer reads hold up to 4.9 ps high (bus inputs at
       900 MHz), so a flow hold of 0 ps could miss sign-off

With these, a layout that passes the flow's own final checks has at least
+5.7 ps of setup and 0 ps of hold at sign-off at the ends measured, and the
setup repairs after the tree stop about 5 ps sooner than they did on these
layouts. On the 900 MHz layout the raised hold target would start an ECO
round and add hold buffers at the ``scan_in[11]`` end (+4.2 ps in the flow),
where sign-off reads +12.1 ps. That cost buys the cover of the bus inputs.
The flow and its settings were not changed. To judge a repair target more
closely, you should time the candidate layouts with sign-off's slack check,
since the router's timer can be 15 ps off at a single end.

Not checked
-----------

The proposed targets were not run through the flow, so the cells they save
or add are not measured. Only the function mode was compared, at SS for
setup and FF for hold. Shift mode, TT, hold at SS and the fabric clock's
setup ends (none among the 50 worst) were not. The split covers sign-off's
50 worst ends of each check, and the flow's own 50 worst were looked up in
sign-off's slack alone. Ends with more slack than those were not compared.
The three extractions of the 900 MHz layout by the router were run by hand
and are not part of the make include. The cause of the router's slower
AO332 and OA332 delays was not traced beyond the two cells above. The ABORT
ECO layouts of ``runs/layout_06_functional_eco.rst`` were not timed again.
The router lacks the gated-clock and recovery switches that sign-off turns
on. No end of either kind is among those compared, and openroad with both
switches off gave sign-off's slack exactly. ``make -f tools/tools.mk -f
scripts/timing_correlation.mk timing-correlation-bad-case`` ran, and both
scripts rejected an endpoint that the layout lacks (``STAGE FAILED: no pin
or port no_such_cell/D``). Paths into the memories rest on their
typical-only views and are estimates.

Release 2.0
-----------

The comparison was repeated on release 2.0's routed layouts of both grades
(``runs/release_2_0.rst``), copied with their logs into ``build/900mhz`` and
``build/1ghz`` of a separate checkout. The make include now also lists every
cell arc of the compared paths in the router and in openroad, gives the
delay calculation of the AO and OA cells among them, and times hold from the
scan inputs in three orders of reading the constraints.

What was run
~~~~~~~~~~~~

The runs below went one after the other, with 4 threads or fewer. To repeat
them, you copy a layout folder (``final.odb``, ``final.def``, ``final.spef``,
``final.v``, the GDS and ``logs/``) to ``build/GRADE/layout`` and the
synthesized netlist to ``build/GRADE/synth``::

    signoff run signoff/vardar_ddnp.toml --only slack -j 4 --out build/900mhz/signoff_slack         # 5 min 12 s
    signoff run signoff/vardar_ddnp_1ghz.toml --only slack -j 4 --out build/1ghz/signoff_slack      # 5 min 19 s
    make -f tools/tools.mk -f scripts/timing_correlation.mk timing-correlation GRADE=900mhz \
      CORRELATION_ROOT=build/900mhz CORRELATION_DIR=build/900mhz/timing CORRELATION_THREADS=3 PNR_THREADS=3   # 11 min
    make ... timing-correlation GRADE=1ghz CORRELATION_ROOT=build/1ghz CORRELATION_DIR=build/1ghz/timing ...  # 11 min
    make ... timing-correlation-arcs timing-correlation-hold GRADE=900mhz ...                              # 6 min
    make ... timing-correlation-arcs timing-correlation-hold GRADE=1ghz ...                                # 6 min
    make ... timing-correlation-arcs GRADE=900mhz CORRELATION_COUNT=400 CORRELATION_DIR=build/900mhz/timing_400  # 4 min

Both slack checks passed 36 of 36 items, with the release record's figures:
setup +32.1 ps and hold +12.4 ps at 900 MHz, +19.1 ps and +7.5 ps at
1.0 GHz. ``signoff_timer`` again matched sign-off at all 200 ends.

Results
~~~~~~~

.. list-table:: Worst slack of the whole design (ps)
   :header-rows: 1

   * - Grade, check
     - Flow's timer
     - Sign-off
   * - 900 MHz, setup SS
     - +24.9, ``g_lane[0].u_lane.u_acs.delta[1]``
     - +32.1, the same end
   * - 900 MHz, hold FF
     - +10.9, ``scan_in[9]`` to ``g_lane[1].u_lane.u_sova.rel_held[7][12][0]``
     - +12.4, ``u_branch_metric.pred[0][8]`` to ``magnitude_early[0][2]``
   * - 1.0 GHz, setup SS
     - +13.0, ``g_lane[1].u_lane.u_acs.delta[30]``
     - +19.1, the same end
   * - 1.0 GHz, hold FF
     - +4.7, ``scan_in[3]`` to ``u_llr.g_slot[0].out_data_q[8]``
     - +7.5, the same end

.. list-table:: Sign-off's slack less the flow's at sign-off's 50 worst ends of each check (ps)
   :header-rows: 1

   * - Part
     - 900 MHz setup
     - 900 MHz hold
     - 1.0 GHz setup
     - 1.0 GHz hold
   * - difference, mean (min / max)
     - +7.0 (+4.3 / +12.2)
     - -0.6 (-2.7 / +2.4)
     - +6.2 (+4.1 / +12.5)
     - -0.5 (-7.4 / +5.3)
   * - extraction
     - +6.4 (+3.9 / +8.2)
     - -0.6 (-2.6 / +2.6)
     - +5.8 (+3.3 / +12.3)
     - -0.6 (-7.4 / +5.3)
   * - session set-up
     - 0.0 (0.0 / 0.0)
     - 0.0 (-0.5 / 0.0)
     - 0.0 (0.0 / 0.0)
     - 0.0 (-0.1 / 0.0)
   * - timer
     - +0.6 (0.0 / +4.0)
     - 0.0 (-0.1 / +0.3)
     - +0.4 (0.0 / +2.0)
     - +0.1 (0.0 / +0.2)
   * - derates
     - +0.3 (-0.3 / +0.5)
     - 0.0 (-0.5 / +0.1)
     - +0.2 (-2.6 / +0.6)
     - -0.2 (-0.6 / +0.1)

At the flow's own 50 worst ends sign-off reads setup +8.1 ps above the flow
on average (+5.0 / +15.7) at 900 MHz and +7.2 ps (+4.3 / +16.4) at 1.0 GHz,
and hold -0.3 ps (-2.2 / +2.4) and -0.2 ps (-1.9 / +5.3). The residual is
0.0 at every end. The extraction part of setup is 2 to 3 ps smaller than on
release 1.3's layouts.

Cell arcs of the two timers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``timing-correlation-arcs`` times sign-off's ends in the router and in
openroad on sign-off's SPEF, one corner a session as sign-off does, and
pairs the arcs of both paths (1,387 of 1,416 arcs at 900 MHz, 1,421 of 1,453
at 1.0 GHz lie on both). The load agrees at every paired arc, and the input
slew to 1.5 ps. The arcs whose delays differ by more than 2 ps are few at
sign-off's 50 worst ends, and more appear when 400 ends are compared:

.. list-table:: Arcs more than 2 ps slower in the router than in openroad
   :header-rows: 1

   * - Cell type
     - 900 MHz, 50 ends
     - 1.0 GHz, 50 ends
     - 900 MHz, 400 ends
     - Largest (ps)
   * - OA332
     - 0
     - 0
     - 5
     - +9.2
   * - OA331
     - 0
     - 0
     - 4
     - +8.5
   * - AO222
     - 0
     - 0
     - 1
     - +6.9
   * - AO332
     - 0
     - 0
     - 1
     - +5.2
   * - AO33
     - 0
     - 0
     - 1
     - +4.9
   * - AO221
     - 1
     - 0
     - 1
     - +3.6
   * - AO331
     - 0
     - 0
     - 1
     - +3.0

No arc is faster in the router by more than 0.1 ps. At the 50 ends the 16
AO332 and OA332 cells on the paths at 900 MHz, and the 12 at 1.0 GHz, agree
to 0.5 ps, so the release 1.3 case does not appear among them.

Cause
~~~~~

The router times the inputs of one gate that carry the same signal as
switching together, and openroad times each input alone against the
library's tables. Of the 14 arcs above, 13 enter on a pin whose net also
drives another input of the same cell (``A2`` with ``A3`` of an OA332,
``A1`` with ``B1`` of the AO221, and so on). The one exception is an AO222x2
``A1`` arc (+6.9 ps), which was not traced. The gate sees a different
stimulus from the one the table was characterized with, because every
``when`` condition of the arc holds the pin that shares the net at a fixed
value: all 18 conditions of OA332's ``A2`` arc contain ``!A3``.

The delay calculation rules out the other suspects. For each of the 14
arcs both timers' ``report_dcalc`` gives the same arc sets (19 for OA332, 4
for AO221), with the same input slew and effective load, and the hand
lookup in the Liberty tables gives the same values to 0.03 ps. openroad's
path delay is the largest set to 0.001 ps at all 14. The router's lies
2.9 to 8.7 ps (underated) above its own largest set. No rise and fall are
mixed up, and no input lies outside the table range except loads below
0.72 fF, where 141 other low-load arcs agree to 1.1 ps. One case, from
``build/900mhz/joint0/paths_trace.txt`` (flow session, router's SPEF)::

    _079237_ (OA332x1_ASAP7_75t_L) A2 v -> Y v, setup at g_lane[0].u_lane.u_branch_metric.weighted[10][18]$_DFF_P_/D
      input slew 62.743 ps, effective load 1.7235 fF, table range slew 5 to 320 ps, load 0.72 to 46.08 fF, inside
      set  condition                                  router    hand lookup
        8  (!A1 * !A3 * B1 * !B2 * !B3 * C1 * !C2)    54.459    54.467
       18  (!A1 * !A3 * !B1 * !B2 * B3 * !C1 * C2)    60.518    60.518
       19  (default)                                  60.518    60.518
      router path delay 69.375 ps, 8.857 above its largest arc set (underated)

A router session with this behaviour turned off (the router's own setting,
run by hand and not part of the make include) confirms it. Its arcs then
match openroad's to 0.4 ps at all 2,875 arcs of the compared paths of both
grades, and its worst setup at 900 MHz reads +32.0 ps against sign-off's
+32.1 ps. The release 1.3 cells were not looked at again, because that
layout was not at hand. Their pattern (slew and load equal, 5.5 and 9.4 ps
slower, falling edges of AO332 and OA332) is the one measured here.

Cells spent
~~~~~~~~~~~

Over the router's 3,000 worst setup ends of each final layout (flow
session, router's SPEF), timing shared inputs together costs 0.35 ps on
average at 900 MHz and 0.76 ps at 1.0 GHz. It costs more than 2 ps at 158 and
374 ends, and up to 14.9 ps and 14.3 ps at one end. The repair stages time
with the same setting, so an end below a repair target only because of it
gets cells. ``scripts/cell_arc_trace.py spent`` counts those ends on the
final layouts, with the cells on their paths that differ from the
synthesized netlist:

.. list-table:: Ends below a setup target only by the shared-input excess, final layouts
   :header-rows: 1

   * - Target (ps)
     - 900 MHz ends
     - 900 MHz cells added, resized or swapped
     - 1.0 GHz ends
     - 1.0 GHz cells added, resized or swapped
   * - 10 (routing, ECO)
     - 0
     - none
     - 0
     - none
   * - 20 (clock tree)
     - 0
     - none
     - 2
     - 4 added, 19 resized or swapped
   * - 50 (placement)
     - 14
     - 9 added, 98 resized or swapped
     - 4
     - 3 added, 36 resized or swapped

The ECO stage changed no cell at either grade (``changes by class: none`` in
both ``logs/10_eco.log``). The cell counts are upper bounds, since a cell on
such a path may also serve other ends, and most of the resized cells are
threshold swaps. The stages repaired on placement and global-route
estimates, whose slacks were not timed again with the setting off, so what
the excess spent there is not measured. Measured on the final slacks, it
spends cells at the clock tree of the 1.0 GHz grade (2 ends, 23 cells at
most) and at placement's 50 ps aim at both grades, and it can reorder
layouts whose worst setup lies a few picoseconds apart.

Hold and the ECO stage's aim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan inputs' input delays count from the register nearest the mean
clock arrival, which the constraints pick when they are read. The pick
depends on the wires timed at that moment, so it moves with the order in
which a session reads the constraints and the parasitics.
``timing-correlation-hold`` times hold from every scan input in the ECO
stage's order (flow constraints, the router's SPEF, the function mode read
again), in the layout review's order (``tests/review/layout_review.tcl``,
flow constraints alone, read before the SPEF) and as sign-off does:

.. list-table:: 1.0 GHz, hold from the scan inputs at FF (ps)
   :header-rows: 1

   * - Port
     - ECO order
     - Review order
     - Sign-off
   * - ``scan_in[3]``
     - +4.7
     - +9.9
     - +7.5
   * - ``scan_in[15]``
     - +8.6
     - +8.9
     - +9.1
   * - ``scan_in[14]``
     - +8.6
     - +8.9
     - +8.2
   * - ``scan_in[7]``
     - +8.9
     - +14.1
     - +14.3
   * - Reference of ``clk``, clock arrival
     - ``u_retrainer.u_error.s1_partial[15]``, 162.6
     - ``u_retrainer.u_fetch.smp_words[0][0]``, 167.7
     - ``g_lane[0].u_lane.u_branch_metric.q[11][0]``, 166.0

The review read the constraints before the parasitics, picked a register
5.2 ps later than the ECO stage did, and so moved every ``clk`` scan input
5.2 ps later. ``scan_in[3]`` rose from +4.7 to +9.9 ps, and the fabric
clock's ``scan_in[15]`` (+8.9 ps) became its worst end. The ``fab_clk``
reference moved by 0.3 ps only. The +8.9 ps of the review is therefore an
artefact of its session. Sign-off reads +7.5 ps at ``scan_in[3]``, the ECO
stage's end. At 900 MHz the three picks lie within 3.4 ps of each other
(157.4, 160.5 and 160.8 ps), and the worst scan end is ``scan_in[9]`` at
+10.9, +14.0 and +13.3 ps.

The ECO stage aims hold at 3 ps on its own timer. On these layouts sign-off
read hold at most 2.2 ps (900 MHz) and 1.9 ps (1.0 GHz) below the flow at
the flow's 50 worst ends, and at most 1.4 ps and 0.4 ps below it at every
compared end where the flow read less than 15 ps and 10 ps. A flow hold of
+3 ps would thus be at least +0.8 ps at sign-off at the ends measured, so
3 ps covers the correlation measured here, with 0.8 ps to spare. The
largest shortfall of all, 7.4 ps at 1.0 GHz from ``scan_in[5]`` into
``g_lane[1].u_lane.flush_bit[5]``, lies at an end where the flow reads
+22.4 ps and sign-off +15.0 ps. It comes from extraction (-7.4 ps), of
which -5.3 ps is the launch at the port. The aim is covered only while the
ECO stage picks its reference after the parasitics, as it does now.

What was not checked
~~~~~~~~~~~~~~~~~~~~

Release 1.3's layouts were not at hand, so its two cells were not timed
again. Their cause is inferred from the matching pattern. The router
session with shared inputs timed one by one, the 3,000-end comparison, and
the count of spent cells were run by hand with the make include's script
and are not make targets, because the setting is the router's own. The
repair stages were not rerun with that setting, so the cells that it would
save are not measured. The 400-end arc comparison ran at 900 MHz only. The
AO222x2 arc without a shared input (+6.9 ps) was not traced. Only the
function mode at SS for setup and FF for hold was compared, as before, and
hold from ports other than the scan inputs was not split by reference.
``timing-correlation-bad-case`` ran, and each script rejected its bad input
(``STAGE FAILED: no pin or port no_such_cell/D``, ``TIMING CORRELATION FAIL
... lacks 1 endpoints``, and ``CELL ARC TRACE FAIL the two arc lists cover
different endpoints``). Paths into the memories rest on their typical-only
views and are estimates.

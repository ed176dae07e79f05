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

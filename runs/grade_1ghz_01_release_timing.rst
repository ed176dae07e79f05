Release 1.0 layout at the 1 GHz grade
=====================================

The 1 GHz grade shortens the compute clock from 1.111 ns to 1.000 ns and scales
the port budgets with it (``constraints/grades.tcl``). Before anything in the
RTL or the flow changes, the release 1.0 databases were timed at the new
period to find which paths fail, by how much and why. Both were timed in the
function mode at SS (0.63 V, 100 C) with the grade's constraints, the 5% derates
and 30 ps of setup uncertainty. The placed database (``6_detail_place``) was
timed with placement estimates and ideal clocks. The routed one (``final.def``)
was timed with propagated clocks and OpenROAD's extraction of the hand-off
(``handoff/vardar_ddnp.spef``). With ``RELEASE`` standing for the build folder
of the release run (``signoff_04_release``), the commands were::

    make grade-paths GRADE=1ghz GRADE_PATHS_DB=$RELEASE/layout/6_detail_place.odb
    make grade-paths GRADE=1ghz GRADE_PATHS_DB=$RELEASE/layout/final.def \
      GRADE_PATHS_SPEF=$RELEASE/handoff/vardar_ddnp.spef
    make grade-paths GRADE=900mhz GRADE_PATHS_DB=$RELEASE/layout/final.def \
      GRADE_PATHS_SPEF=$RELEASE/handoff/vardar_ddnp.spef

``scripts/grade_paths.mk`` runs ``scripts/grade_paths.tcl`` in OpenROAD on four
threads, which writes the worst path of every failing endpoint in full, and
``scripts/grade_paths.py`` sorts those paths into classes. The placed run takes
2 minutes and a routed run 6. Results land in ``build/grade_paths/NAME/``, with
the class and rule of every failing endpoint in ``ends.tsv``.

Control at 900 MHz
------------------

The routed layout at the 900 MHz grade has no failing endpoint and a worst
setup slack of +32.86 ps, against +32.859 ps from sign-off, so the two agree
within 0.01 ps. The worst output port gives +203.6 ps, as in sign-off. The
script reads the parasitics before the constraints, as sign-off does, because
``at_mean_arrival`` picks its reference register from the timed tree. With the
parasitics read after them, the port slack came out 1.6 ps off.

Classes
-------

A path belongs to the first class whose rule it matches, in this order. The
register names are those that synthesis gives, and ``$_DFFE_`` marks a
register that loads under an enable, with a hold mux in front of its D pin.

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
   * - 1 add-compare-select
     - ends at a register of ``ddnp_lane_acs``, or starts at a path-metric
       register
   * - 2 branch metric
     - ends at a register of ``ddnp_lane_branch_metric``, or starts at one and
       ends anywhere but at a clock gate
   * - 3 retrainer bypass and final add
     - ends at a register of ``ddnp_retrainer_update``, runs from it into
       ``ddnp_retrainer_error``, or ends at an error stage from the bypass
       merge on (``s1_`` to ``out_``)
   * - 4 gating enables and isolation holds
     - ends at the ``ENA`` pin of a clock gate, or at a register behind a hold
       mux. In the RTL these registers include the parameter store's 400 bits
       of context words, whose taps and weights feed the lanes' multipliers,
       its divider, the retrainer's noise history (the operands of its
       products) and the retrainer's fetch buffers.
   * - 5 memory
     - starts or ends at a pin of an SRAM or of the register file
   * - 6 port
     - starts at an input port or ends at an output port
   * - 7 other
     - anything else, named by its start and end registers

Results
-------

Logic depth counts the cells between the launching register and the capture
pin on the worst path of the class, buffers and inverters included.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing ends, placed
     - Failing ends, routed
     - Worst slack (ps), placed / routed
     - Logic depth, placed / routed
   * - 1 add-compare-select
     - 80
     - 80
     - -67.0 / -78.1
     - 24 / 23
   * - 2 branch metric
     - 491
     - 504
     - -49.2 / -77.3
     - 21 / 20
   * - 3 retrainer bypass and final add
     - 57
     - 49
     - -29.9 / -52.5
     - 21 / 24
   * - 4 gating enables and isolation holds
     - 27
     - 29
     - -34.6 / -45.7
     - 17 / 23
   * - 5 memory
     - 0
     - 0
     - +180.8 / +147.7 (estimates)
     - 10 / 12
   * - 6 port
     - 0
     - 0
     - +96.2 / +148.6
     - 3 / 4
   * - 7 other
     - 10
     - 4
     - -31.5 / -10.1
     - 18 / 21
   * - All
     - 665
     - 666
     - -67.0 / -78.1 (TNS -11.71 / -18.20 ns)
     -

The failing ends fall into these register groups on the routed layout:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing registers (bits)
   * - 1
     - the reliabilities ``u_acs.delta`` (80, every bit of both lanes)
   * - 2
     - ``out_metric`` (184), ``pred`` (78), ``p2_low`` (57), ``weighted_low``
       (52), ``weighted_high`` (45), ``p2_high`` (36), ``p1_low`` (28),
       ``p1_high`` (13), ``error_large`` (6), ``noise_cur`` (5)
   * - 3
     - ``s6_var_delta`` (16), ``s6_p1_delta`` (10) and ``s6_p2_delta`` (10)
       from ``cfg_k_p``, ``s5_e1_high`` and ``s5_e2_low`` (6), the error
       stage's ``s2_p*`` products (7)
   * - 4
     - ``u_store.logvar_words`` (24) from ``divisor``,
       ``u_retrainer.u_error.last_noise`` (4) from the decision read pointer,
       ``u_store.remainder`` (1)
   * - 7
     - ``u_retrainer.u_error.a_noise`` (3), beside ``last_noise`` in the same
       cone, and ``u_sova.out_value`` (1)

The registers of the two single-cycle loops, the clock-gate enables, the
memories and the ports were also timed on their own, failing or not. The
clock term is the capture minus the launch clock latency, with the
reconvergence pessimism given back, on the routed layout at 1 GHz.

.. list-table::
   :header-rows: 1

   * - Worst path into
     - Placed, 1 GHz (ps)
     - Routed, 1 GHz (ps)
     - Routed, 900 MHz (ps)
     - Clock term (ps)
   * - path-metric registers
     - +49.5
     - +62.1
     - +173.1
     - -25.9
   * - final-add registers (``history_data``)
     - -15.9
     - +121.2
     - +232.2
     - -12.3
   * - clock-gate enables
     - +94.3
     - +3.3
     - +114.3
     - -186.8
   * - memory pins (estimates)
     - +180.8
     - +147.7
     - +258.6
     - +22.0
   * - ports
     - +96.2
     - +148.6
     - +203.6
     - -2.5

The router's own extraction (``final.spef``) gives the routed layout -88.9 ps
and 781 failing endpoints (614 of them branch metric). One clock-gate enable
then fails too, ``g_lane[0].u_lane.u_branch_metric.u_gate_s1`` at -1.4 ps. That
extraction was already 11.5 ps more pessimistic than sign-off's at 900 MHz
(``handoff_constraints``), so the figures above use OpenROAD's.

From the reports
----------------

The class table of the routed run::

    1 add-compare-select loop                      80     -78.1     23  g_lane[1].u_lane.u_branch_metric.out_metric[144]$_DFF_P_ to g_lane[1].u_lane.u_acs.delta[34]$_DFF_P_
    2 branch-metric products                      504     -77.3     20  g_lane[0].u_lane.u_branch_metric.p1_low[5][1]$_DFF_P_ to g_lane[0].u_lane.u_branch_metric.pred[10][12]$_DFF_P_
    3 retrainer bypass and final add               49     -52.5     24  u_decoder.cfg_k_p[3]$_DFFE_PP_ to u_retrainer.u_update.s6_p2_delta[9]$_DFF_P_
    4 gating enables and isolation holds           29     -45.7     23  u_retrainer.u_fetch.dec_rd_ptr$_DFFE_PP_ to u_retrainer.u_error.last_noise[9]$_DFFE_PP_

The worst branch-metric path ends in the 21-bit predictor sum, a ripple of
twelve full adders, four RVT and eight LVT::

     35.01  822.48 v _099779_/CON (FAx1_ASAP7_75t_R)
     61.37  883.85 ^ _106878_/CON (FAx1_ASAP7_75t_R)
     56.44  940.29 v _106948_/CON (FAx1_ASAP7_75t_R)
     59.75 1000.04 ^ _106950_/CON (FAx1_ASAP7_75t_R)
     43.33 1043.37 v _113530_/CON (FAx1_ASAP7_75t_L)
     51.93 1095.30 ^ _113532_/CON (FAx1_ASAP7_75t_L)
     ...
     43.57 1338.73 ^ _123519_/CON (FAx1_ASAP7_75t_L)
     30.15 1368.88 ^ _123520_/Y (XNOR2x1_ASAP7_75t_L)
      0.04 1368.91 ^ g_lane[0].u_lane.u_branch_metric.pred[10][12]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
           1368.91   data arrival time

   1000.00 1000.00   clock clk (rise edge)
    331.00 1331.00   clock network delay (propagated)
    -30.00 1301.00   clock uncertainty
     26.08 1327.08   clock reconvergence pessimism

On the routed layout the clock costs the worst path of every class 28 to 34
ps. On the two worst paths the capture register is reached about 57 ps earlier
than the launch register, at 388 ps, under the derates, and the common part of the
tree gives 26 ps back.
The mean delay a cell, with the wire into it, is 37 to 44 ps. The worst
branch-metric path holds no SLVT cell (11 LVT, 9 RVT), and the worst
add-compare-select path holds 6 SLVT, 12 LVT and 5 RVT.

Not checked
-----------

Hold, the FF corner, the shift mode and the slew, capacitance and fanout limits
were not timed at the new period. Sign-off's own extraction was not run. The
hand-off extraction stands in for it because it matched at 900 MHz, which is
not shown for 1 GHz. Paths into and out of the memories rest on their typical
views with the 10% derate, so their slacks are estimates. The placed figures
have no clock tree and no routed wires. The classes follow the names that
synthesis gave, so a path whose names change after a new synthesis falls into
class 7 until the rules follow it. ``make grade-paths-bad-case`` shows the
classifier stopping on a path report with a cut line
(``tests/cases/grade_paths_unreadable``) and on a missing one.

What the figures point to
-------------------------

- Add-compare-select (class 1). The loop itself meets 1 GHz, since the
  path-metric registers pass at +62.1 ps routed. Every failing end is a
  reliability bit, computed in the same cycle after the compare (shift by
  ``rel_shift``, clamp and round), 23 cells deep at -78.1 ps. This points to
  the RTL, where the reliability leaves the loop.
- Branch metric (class 2). Six of the seven stages fail, with 504 ends, and
  the routed figure is 28 ps worse than the placed one, about its clock term
  of -30.7 ps. The worst path has no SLVT cell and the highest mean cell delay
  (43.6 ps), so cell choice comes first (the release layout holds 7.68% SLVT
  against a limit of 28%). The worst stages are the predictor sum (-77.3 ps)
  and the weight and noise products (-59.5 to -60.8 ps), which point to the
  RTL next.
- Retrainer (class 3). The final-add registers fail by 15.9 ps placed and
  pass by 121.2 ps routed. The full adders of the placed worst path are RVT
  there and LVT in the routed layout, so the loop itself is a matter of cell
  choice. The failing ends are the update stages before it, which point to
  the RTL: the shift by ``k_p`` from the decoder's configuration registers
  (-52.5 ps), the tap products (-49.4 ps) and the variance delta (-36.2 ps).
- Gating enables and isolation holds (class 4). No clock-gate enable fails
  with OpenROAD's extraction, but the worst keeps only +3.3 ps, because the
  gate is clocked 187 ps ahead of the flop that launches its enable. It fails
  by 1.4 ps with the router's extraction. This points to the clock tree and
  the placement of the gates. The failing hold-mux registers are the store's
  log terms (leading one, shift and product by 89 before the hold mux,
  -33.8 ps) and the retrainer's noise history (-45.7 ps), and both point to
  the RTL.
- Memory and port paths (classes 5 and 6) pass by 132 ps or more with either
  extraction and need no work.
- Other (class 7). The four ends lie in the same decision-to-noise cone as
  class 4 (-10.1 ps) and in the SOVA output (-1.4 ps), within reach of cell
  choice.

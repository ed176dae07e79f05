Power 03: the branch metrics' rise at 1.0 GHz
=============================================

Release 1.3 brought the re-detect standard-cell power 10.4% below release 1.2
at 1.0 GHz, yet the two lanes' branch metrics went from 19.95 to 20.25 mW in
``make power-breakdown``, while at 900 MHz they fell from 18.49 to 17.71 mW.
The branch-metric RTL (``rtl/ddnp_lane_branch_metric.sv``) is the same in
both releases, and each of its 4,410 flops sees exactly the same clock edges
and output toggles in the re-detect window of both layouts (163.09 million
and 27.70 million at 1.0 GHz). The rise therefore comes from the layout, and
this run shows which part of it.

Cause
-----

At 1.0 GHz the branch metrics' internal power fell by 0.16 mW and their
switching power rose by 0.45 mW. Release 1.2's layout of that grade had
placed the branch metrics unusually tightly. Their flop outputs carried
0.98 fF of wire per toggle, against 1.23 fF in release 1.2 at 900 MHz and
1.24 fF and 1.35 fF in the two layouts of release 1.3. Release 1.3 was
synthesized and placed afresh from sources whose survivor and retry logic
had changed, and its placement gave the branch metrics ordinary wires. The
switching power on their flop outputs rose by 0.14 mW, the repair buffers
behind those outputs went from 725 to 932 (0.50 to 0.72 mW), and the clock
cells that serve the unit alone, its 14 stage gates among them, went from 214
to 249 (2.76 to 2.96 mW). Against these increases, the unit's hold buffers on
scan paths fell by 0.19 mW, most of it from ordering the chains by clock
leaf, and the new mapping of its logic saved 0.14 mW (717 fewer cells, with
more full adders and fewer XOR, XNOR and majority cells). That offsets about
half of the increases.

Wire capacitance is taken here as the switched capacitance of a net, from
its switching power and toggles at 0.7 V, less the TT Liberty capacitance of
the pins that it drives. On release 1.3's 1.0 GHz layout this gives 1.35,
2.98 and 6.57 fF per toggle for the flop, repair buffer and clock nets of the
branch metrics, and the SPEF gives 1.35, 2.99 and 6.57 fF. The two trial
layouts below agree with their SPEF to 0.01 fF on the flop outputs.

Three other causes were ruled out:

- Threshold voltage. The SLVT share of the unit's cells went from 13.0% to
  15.9% and its leakage from 0.064 to 0.065 mW, and the other logic, where
  the SLVT cells were added, draws 0.14 mW less.
- Larger cells. The repair buffers stayed at about 3,550 cell shares of the
  same sizes (x1 to x3 draw 96% to 97% of their power). They draw more
  because more of them sit behind the unit's own flop outputs and fewer on
  the parameter broadcast, which does not switch during re-detection, and
  because their nets carry 2.98 fF of wire per toggle against 2.06 fF.
- The breakdown's sharing. Clock cells shared with other units give the
  branch metrics 0.09 mW in release 1.2 and 0.08 mW in release 1.3.

At 900 MHz the wires stayed as they were (1.23 and 1.24 fF on the flop
outputs), and the tree of SLVT cells that release 1.3 names took 0.57 mW off
the unit's clock tree (306 to 236 cells, no longer RVT), so the unit fell.

Branch metrics of both lanes in mW, release 1.2 against release 1.3. Each
register group holds its registers of ``rtl/ddnp_lane_branch_metric.sv``, its
stage's clock gate and the cells that the breakdown shares to them:

.. list-table::
   :header-rows: 1

   * - Kind or group
     - 1.0 GHz, 1.2
     - 1.0 GHz, 1.3
     - 900 MHz, 1.2
     - 900 MHz, 1.3
   * - flops
     - 8.230
     - 8.387
     - 7.647
     - 7.659
   * - clock tree
     - 2.850
     - 3.037
     - 3.012
     - 2.438
   * - hold buffers, scan path
     - 0.201
     - 0.009
     - 0.168
     - 0.011
   * - hold buffers, other
     - 0.016
     - 0.014
     - 0.025
     - 0.032
   * - repair buffers
     - 0.935
     - 1.225
     - 0.734
     - 0.691
   * - other logic
     - 7.655
     - 7.510
     - 6.865
     - 6.835
   * - leakage
     - 0.064
     - 0.065
     - 0.043
     - 0.048
   * - noise history (``noise_cur``, ``noise_prev``, ``noise_prev2``)
     - 1.030
     - 1.113
     - 0.990
     - 0.934
   * - predictor products (``p1_low`` to ``p2_high``, ``noise_bias``)
     - 6.686
     - 6.698
     - 6.102
     - 5.936
   * - prediction (``pred``, ``noise_bias_s3``)
     - 2.439
     - 2.540
     - 2.325
     - 2.221
   * - error (``error_small``, ``error_large``)
     - 1.328
     - 1.436
     - 1.213
     - 1.110
   * - squares (``q``)
     - 1.667
     - 1.795
     - 1.674
     - 1.533
   * - weight products (``weighted_low``, ``weighted_high``)
     - 4.359
     - 4.254
     - 4.047
     - 3.861
   * - output stage (``out_metric``)
     - 2.411
     - 2.379
     - 2.110
     - 2.089
   * - valids (``valid``)
     - 0.033
     - 0.030
     - 0.033
     - 0.030
   * - total
     - 19.952
     - 20.247
     - 18.494
     - 17.714

The flops' internal power is 7.036 mW in release 1.2 and 7.049 mW in
release 1.3 at 1.0 GHz. With every
flop's data pins held still, the timer gives 4.99 mW of it to the clock pins
on release 1.3's layout. Release 1.2's split was not measured, but its
clock edges are the same and the flop's clock-pin energy is flat in slew
(``runs/power_02_recovery.rst``), so the clock pins account for no part of
the rise. The clock network of the unit (tree and clock pins) rose by
0.19 mW and its data side by 0.11 mW. The logic's toggles fell from 174.0 to
171.1 million with the new mapping, and glitches are counted in neither
release.

Trials on release 1.3's placement
---------------------------------

To separate the placement from the flow changes of release 1.3, the four route
stages (clock tree to ECO) were run again from the release's
``6_detail_place.odb`` at 1.0 GHz. A first run with the release settings
gave the release's ``final.def`` byte for byte (sha256 ``cfcbdf24...``).
Two trials then used release 1.2's tree settings (the skew bound of 30 ps
alone, without the SLVT library and the 40 ps aim), once with release 1.2's
``flow/clock_tree.tcl`` and once with the scan order step of release 1.3.
Branch metrics of both lanes at 1.0 GHz, in mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3 placement, 1.2 flow
     - and scan order
     - 1.3
   * - flops
     - 8.230
     - 8.328
     - 8.419
     - 8.387
   * - clock tree
     - 2.850
     - 3.027
     - 3.018
     - 3.037
   * - hold buffers, scan path
     - 0.201
     - 0.136
     - 0.014
     - 0.009
   * - repair buffers
     - 0.935
     - 1.096
     - 1.128
     - 1.225
   * - other logic
     - 7.655
     - 7.491
     - 7.459
     - 7.510
   * - branch metrics, all kinds with leakage
     - 19.952
     - 20.150
     - 20.093
     - 20.247
   * - block, re-detect standard cells
     - 33.030
     - 29.617
     - 29.592
     - 29.592
   * - wire on a flop output, fF per toggle
     - 0.98
     - 1.23
     - 1.39
     - 1.35
   * - repair buffers behind the unit's flop outputs, their power
     - 725, 0.50 mW
     - 824, 0.65 mW
     - 895, 0.66 mW
     - 932, 0.72 mW
   * - clock cells of the unit alone, cells from the port to a flop
     - 214, 7 to 8
     - 231, 9 to 10
     - 231, 9 to 10
     - 249, 7 to 9

The new placement alone, with release 1.2's route flow, brings 0.20 of the
0.30 mW, among it nearly all of the clock tree's rise. Ordering the chains by leaf
takes 0.06 mW off. It saves 0.12 mW of hold buffers, but most of the 650
flops whose scan hop had a hold buffer now drive the next scan input
themselves, and the wire on the unit's flop outputs grows from 1.23 to
1.39 fF, which gives the flops 0.09 mW. Naming the SLVT library and aiming the
leaves at 40 ps adds 0.15 mW in the branch metrics, mostly repair buffers,
and leaves the block's total at 29.59 mW, so at 1.0 GHz these settings move
power between units rather than save it.

Commands
--------

The per-cell power of release 1.3 was made with the scripts of ``b5a8837``,
in an export of that commit whose ``build/GRADE/layout/final.v`` and
``final.spef`` were links to the release build's. Both grades ran side by
side, as ``scripts/checks.mk`` runs them::

    python3 scripts/power_run.py --netlist build/1ghz/layout/final.v --spef build/1ghz/layout/final.spef \
      --grade 1ghz --period-ps 1000 --work build/1ghz/checks/power --loads redetect --instances --jobs 2
    python3 scripts/power_breakdown.py --netlist build/1ghz/checks/power/netlist.v \
      --instances build/1ghz/checks/power/redetect.instances --fabric build/1ghz/checks/power/fabric_cells.txt \
      --power build/1ghz/checks/power/redetect.power -o build/1ghz/checks/power_breakdown.rst

The activity files of both grades came out identical to those of the
release build. Lines of the 1.0 GHz run::

      redetect: 29.592 mW standard cells, activity on 100.0 % of pins
    unit                                         flops      clock tree hold, scan path     hold, other  repair buffers     other logic         leakage           total
    lane 1 branch metrics                        4.189           1.566           0.005           0.013           0.682           3.732           0.033          10.220
    lane 0 branch metrics                        4.198           1.471           0.004           0.000           0.543           3.778           0.031          10.027
    the breakdown matches the power run's 29.592 mW

The register groups, wires, drives and threshold voltages were summed from
the per-cell files by a short script kept outside the repository. It repeats
the breakdown's sharing with the register groups as units, and its lane sums
matched the breakdown's rows within 0.5% on every layout above. Given the
900 MHz rows for the 1.0 GHz cells, it failed as it should.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Power runs of both grades side by side, two jobs each
     - 777 s and 780 s
   * - Breakdown of each grade
     - 8 s and 7 s
   * - Timer with the flops' data pins held still, 1.0 GHz
     - 128 s
   * - Route stages from the placement, release settings
     - 83 s
   * - Route stages of the two trials
     - 124 s and 97 s
   * - Power runs and breakdowns of the two trials side by side
     - 753 s and 747 s

Not checked
-----------

Release 1.2's layout database and parasitics were not read, so its wire
figures come from its power and pin capacitance alone, a method checked
against the SPEF on release 1.3's placement only. The clock-pin split was
timed on release 1.3's 1.0 GHz layout only. The trials were judged by the breakdown
and the flow's own timing, without sign-off, and none was run at 900 MHz. Why
the new placement spreads the branch metrics was not looked into, and the
slack of the flop outputs that the router buffered was not compared between
the releases. Only the re-detect load was broken down, and glitches are not
counted.

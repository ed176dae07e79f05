Hand-off constraints read back against sign-off
===============================================

The hand-off constraints used to be a copy of ``constraints/vardar_ddnp.sdc``.
That file sources the sign-off command's helpers and counts every port budget
from a register clock pin that ``at_mean_arrival`` picks inside the layout, so
you could not read it outside this project. ``flow/handoff_constraints.tcl``
now writes ``vardar_ddnp_func.sdc`` and ``vardar_ddnp_shift.sdc`` from the
routed database, one router session for each mode. Each file holds the clocks,
uncertainties, case analysis, drivers, loads, the 5% derates, the 10% derate of
the typical-only SRAM and register-file views, every port budget and the two
reset exceptions with their reasons. The register clock arrivals stand in the
file as numbers for SS and FF, and you pick the corner with
``vardar_ddnp_corner`` or ``VARDAR_DDNP_CORNER`` (``ss`` or ``ff``) before you
read it. The periods, budgets and port groups are taken from the block
constraints as read in the session.

Arrivals written
----------------

Each figure is the mean over the rising-edge registers of the clock, with
macros and clock gates left out, from the run below. Both modes gave the same
numbers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean (ps)
     - Early (ps)
     - Late (ps)
   * - ``clk``
     - SS
     - 12,138
     - 373.401
     - 343.546
     - 403.257
   * - ``clk``
     - FF
     - 12,138
     - 211.207
     - 195.212
     - 227.201
   * - ``fab_clk``
     - SS
     - 578
     - 298.404
     - 272.305
     - 324.503
   * - ``fab_clk``
     - FF
     - 578
     - 183.307
     - 167.557
     - 199.058

A ``-max`` delay counts from the late arrival and a ``-min`` delay from the
early one, for inputs and outputs alike, because that is how the timer treats
a ``-reference_pin``. The first file counted output setup from the early
arrival, and the read-back at SS showed the gap at once::

    func SS output setup    sign-off 0.193552   read-back 0.133339   -60.213 ps
    func SS output hold     sign-off 0.132717   read-back 0.080424   -52.293 ps

The next file took the early and late arrival of the one register nearest the
mean, as sign-off does. It agreed within 0.9 ps (FF hold +0.881 ps), because
the register that sign-off picked at FF has its early and late arrivals 0.9 ps
further out on each side than the one picked here. The means of early and late
over all registers, used now, halve that.

Parasitics
----------

The router's own extraction (``final.spef``) does not give sign-off's
parasitics. With the block constraints and the same netlist, it leaves setup at
SS 11.5 ps short of sign-off's figure. Nearly all of that is the extractor
itself: OpenROAD's extractor gave 42.787 ps in the router's timer without via
resistance and 41.423 ps with it, and setting the cut resistances did not move
the router's own extraction at all. The technology LEF has no via resistance,
and ``set_layer_rc -via`` reaches only the placement estimates.
``flow/handoff_parasitics.tcl`` therefore extracts the hand-off SPEF with
OpenROAD's extractor, after it gives each cut layer the platform's via
resistance from ``setRC.tcl``. The file it wrote was byte for byte the SPEF of
the sign-off run below, apart from its date line.

The router's timer also differs from sign-off's on identical inputs, by up to
3.6 ps (shift setup at SS), so the read-back runs in OpenROAD's timer, with
run-time copies of the sequential libraries in which the clock gate's clock
arc has lost its ``when`` condition, as sign-off's copies have. With the
original libraries that timer passes no edge through a gate whose test enable
is held high, and shift hold at SS read 43.014 ps against 27.939 ps.

.. list-table:: Block constraints, function mode, worst slack in ps
   :header-rows: 1

   * - Parasitics
     - Timer
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - router's ``final.spef``
     - router
     - 30.878
     - 29.521
     - 327.850
     - 5.295
   * - sign-off's extraction
     - router
     - 41.423
     - 27.978
     - 331.430
     - 6.072
   * - sign-off's extraction
     - OpenROAD
     - 42.335
     - 27.939
     - not run
     - not run
   * - sign-off run ``full3``
     - OpenROAD
     - 42.335
     - 27.939
     - 333.492
     - 5.149

The rows above the last come from timer sessions run by hand on the hand-off
netlist with the block constraints. Their scripts were not kept.

Comparison
----------

``make handoff`` reads each mode's file back in a fresh session for each
corner, with ``build/handoff_sdc/vardar_ddnp.v`` and ``vardar_ddnp.spef``, and
``scripts/compare_handoff_timing.py`` compares the results with the last whole
sign-off run, ``build/signoff/full3`` (SIGNOFF PASS). That run lists the same
``final.def`` (sha256 ``ab72b3cc...``) as the hand-off, which the script
checks. It fails on a difference over 2 ps and on any missing figure. The
output rows take sign-off's worst slack at the output ports from its
``timing/MODE/CORNER/sta.tsv``.

.. list-table:: Sign-off run ``full3`` against the read-back, slack and mean arrival in ns
   :header-rows: 1

   * - Mode and corner
     - Figure
     - Sign-off
     - Read-back
     - Difference (ps)
   * - func SS
     - setup
     - 0.042335
     - 0.042335
     - +0.000
   * - func SS
     - hold
     - 0.027939
     - 0.027939
     - +0.000
   * - func SS
     - output setup
     - 0.193552
     - 0.193006
     - -0.546
   * - func SS
     - output hold
     - 0.132717
     - 0.132648
     - -0.069
   * - func FF
     - setup
     - 0.333492
     - 0.333847
     - +0.355
   * - func FF
     - hold
     - 0.005149
     - 0.005568
     - +0.419
   * - func FF
     - output setup
     - 0.352849
     - 0.352494
     - -0.355
   * - func FF
     - output hold
     - 0.059665
     - 0.059211
     - -0.454
   * - shift SS
     - setup
     - 4.557835
     - 4.558380
     - +0.545
   * - shift SS
     - hold
     - 0.027939
     - 0.027939
     - +0.000
   * - shift SS
     - output setup
     - 4.560954
     - 4.561018
     - +0.064
   * - shift SS
     - output hold
     - 0.132717
     - 0.132648
     - -0.069
   * - shift FF
     - setup
     - 4.739162
     - 4.739518
     - +0.356
   * - shift FF
     - hold
     - 0.005149
     - 0.005568
     - +0.419
   * - shift FF
     - output setup
     - 4.766491
     - 4.766089
     - -0.402
   * - shift FF
     - output hold
     - 0.059665
     - 0.059211
     - -0.454
   * - both, SS
     - ``clk`` mean arrival
     - 0.373436
     - 0.373401
     - -0.035
   * - both, SS
     - ``fab_clk`` mean arrival
     - 0.298344
     - 0.298404
     - +0.060
   * - both, FF
     - ``clk`` mean arrival
     - 0.211175
     - 0.211207
     - +0.032
   * - both, FF
     - ``fab_clk`` mean arrival
     - 0.183266
     - 0.183307
     - +0.041
   * - all
     - worst setup (``runs/signoff.csv``)
     - 0.042335
     - 0.042335
     - +0.000
   * - all
     - worst hold (``runs/signoff.csv``)
     - 0.005149
     - 0.005568
     - +0.419

Every figure agrees within 0.55 ps. The setup and hold at SS are internal
paths and agree exactly. At FF both worst paths start at input ports
(``seq_rsp_ready`` and ``scan_in[1]``), so they carry the difference between
the mean arrival and sign-off's single register, as do the output rows.

Bad cases
---------

``make check_handoff_constraints_bad_case`` raises the LLR output budget from
500 to 700 ps with ``tests/cases/handoff_budget_wrong.sed``, reads the file
back at SS and expects the comparison to fail. It did::

    func SS output setup    0.193552      0.064714  -128.838  DIFFERS
    FAIL: func SS output setup: read-back 0.064714 ns against sign-off 0.193552 ns

The worst setup stayed at 42.335 ps, on an internal path, so only the output
row caught the wrong budget. The target then drops the hold figure from the
shift FF read-back with ``tests/cases/handoff_readback_missing.sed``, and the
comparison failed on ``shift FF hold: no read-back figure`` and on the worst
hold that needs it.

Commands
--------

The routed layout was taken as it stood (``-o``), because other flow scripts
had changed in the working tree since it was built::

    make -j2 -o build/layout/final.def -o build/layout/final.odb -o build/layout/final.v \
      -o build/layout/final.spef -o build/layout/vardar_ddnp.gds \
      handoff check_handoff_constraints_bad_case \
      HANDOFF_DIR=build/handoff_sdc HANDOFF_SIGNOFF_RUN=build/signoff/full3

The run also wrote the abstract and both timing views, and ``check_handoff``
passed.

Not run and open
----------------

- TT has no arrivals in the files and was not read back, although sign-off
  times it.
- The timing views still come from ``flow/timing_model.tcl``, which reads the
  router's ``final.spef`` in the router's timer. They now take the generated
  function-mode constraints, but the SS session reports 30.9 ps of setup where
  sign-off has 42.3 ps. Giving them the hand-off SPEF needs a change to that
  script, which was not made.
- ``doc/integration.rst`` still describes one constraints file selected by
  ``SIGNOFF_MODE`` that needs ``/opt/signoff/sdc.tcl``, and a SPEF from the
  routed layout.
- ``build/signoff/vardar_ddnp`` held no whole run. Without
  ``HANDOFF_SIGNOFF_RUN``, ``make handoff`` compares only the two figures of
  ``runs/signoff.csv``.
- Input ports have no rows of their own, because sign-off's table keeps one
  path for each endpoint. They count only through the worst setup and hold.

Release layout
--------------

Since this record, the Liberty views read the hand-off SPEF
(``flow/timing_model.tcl``), and ``doc/integration.rst`` describes the two
files. Release 1.0 (``runs/release_1_0.rst``) ran ``make handoff`` after
``make signoff`` on the layout of the changed RTL, so the comparison took the
whole sign-off run in ``build/signoff/vardar_ddnp``. All 26 figures agreed
within 0.6 ps (worst: FF output hold, -0.571 ps; worst setup at SS +0.000 ps,
worst hold at FF -0.297 ps). ``make check_handoff_constraints_bad_case``
rejected the wrong budget and the missing figure.

This paragraph first gave 27 figures. Every version of
``scripts/compare_handoff_timing.py`` since it was written compares the same
26: six for each of the four mode and corner pairs (worst setup and hold,
output setup and hold, the mean arrivals of ``clk`` and ``fab_clk``) and the
two worst slacks of ``runs/signoff.csv``. The count in the text was wrong, not
the comparison, and releases 1.0 and 1.1 compared the same figures.

Read-back of the 1.0 GHz grade
------------------------------

Release 1.3's 1.0 GHz layout (``final.def`` sha256 ``cfcbdf24...``) was
compared with sign-off's slack run of the same file::

    make GRADE=1ghz handoff HANDOFF_SIGNOFF_RUN=build/1ghz/signoff/slack

The comparison failed, but not on a difference. A slack run writes no
``clock_arrival`` figures, so the eight mean-arrival rows had no sign-off
figure, and ``runs/signoff.csv`` still holds release 1.2's 1.0 GHz figures
from another layout (setup 24.622 ps, hold 9.390 ps). You can compare those
ten rows by hand: the ``sink`` lines in each session's ``sta.tsv`` hold the
arrivals that sign-off averaged, and ``report.json`` gives the run's worst
setup and hold. Of the other 16 rows, the largest difference was the function-mode
output setup at SS, -0.898 ps, and the shift-mode setup at SS differed by
+0.898 ps.

The worst output path runs from ``u_rst_sync.stages[1]$_DFF_P_`` to
``seq_rsp_valid``. Its data arrival is 601.913 ps in both timers, so the
parasitics, the port load and the derates agree on it. The required time
differs. The block constraints count the output delay from the clock pin of
``g_lane[0].u_lane.u_sova.g_row[7].held[10][1]$_DFF_P_``, the register that
``at_mean_arrival`` picks at SS, and the hand-off file subtracts the mean late
arrival of all registers. An OpenROAD session that read the block constraints
as sign-off does gave sign-off's slack to the femtosecond. The time column of
the two reports::

    block constraints
      1.264794 ^ g_lane[0].u_lane.u_sova.g_row[7].held[10][1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      1.234794   clock uncertainty
      0.734794   output external delay
      0.132881   slack (MET)
    hand-off constraints
      1.000000   clock network delay (propagated)
      0.970000   clock uncertainty
      0.733896   output external delay
      0.131983   slack (MET)

That register's mid arrival (244.473 ps) is the mean of the 12,237 registers
that sign-off averages, but its own early and late arrivals (224.152 and
264.794 ps) lie 0.873 and 0.872 ps outside the means (225.025 and 263.922 ps),
because its derated spread is 40.642 ps against a mean of 38.897 ps. The
shift-mode setup is the same offset on the input ``dec_valid``, whose delay
also counts from the late arrival. The output hold rows end at ``bm_out[284]``
on ``fab_clk``, where sign-off's registers (``u_passthrough.stage2[113]`` at
SS, ``stage2[126]`` at FF) have early arrivals 0.089 ps above and 0.088 ps
below the written means. The 0.898 ps adds up as follows:

- 0.872 ps from the spread of the register that sign-off picked.
- 0.054 ps because the generator runs in the router's timer, whose late
  arrivals at SS are 0.054 ps earlier on average than OpenROAD's (up to
  0.146 ps at one register).
- -0.028 ps from the seven memory clock pins, which the generator counted
  as registers.

The first part is not a fault. At SS, 215 registers have a mid arrival within
0.05 ps of the mean, and their late arrivals range from 1.454 ps below the
mean late arrival to 1.474 ps above it. Which one sign-off picks decides the
difference, and the choice changes with every layout. The hand-off file
writes the means, as described under Arrivals written, so it does not depend
on that choice. To copy sign-off's register, the generator would have to pick
it in the router's timer, whose arrivals differ from OpenROAD's by far more
than the 0.0002 ps that separate the nearest candidates.

The third part was a fault. The memory views do not mark their cells as
macros, so ``is_macro`` kept their clock pins in the mean, and the generator
reported 12,244 registers of ``clk`` where sign-off has 12,237.
``flow/handoff_constraints.tcl`` now also leaves out cells with
``is_memory``. The filter has not changed since the file was first written,
so the register counts under Arrivals written include the seven memory clock
pins as well. Because the memories had hidden part of the timer offset, the
fix moves the largest difference 0.028 ps further from sign-off. It does not
bring the read-back closer.

.. list-table:: Read-back against sign-off's slack run, difference in ps
   :header-rows: 1

   * - Figure
     - Sign-off
     - Before
     - After
   * - func SS output setup
     - 132.881 ps
     - -0.898
     - -0.926
   * - shift SS setup
     - 4,568.730 ps
     - +0.898
     - +0.926
   * - func SS output hold
     - 123.147 ps
     - +0.089
     - +0.089
   * - func FF setup and output setup
     - 273.029 ps
     - +0.058
     - +0.042
   * - func FF hold
     - 13.335 ps
     - +0.003
     - -0.012
   * - func FF output hold
     - 56.104 ps
     - -0.088
     - -0.088
   * - ``clk`` mean arrival, SS
     - 244.473 ps
     - -0.012
     - -0.040
   * - ``clk`` mean arrival, FF
     - 156.756 ps
     - +0.030
     - +0.014
   * - ``fab_clk`` mean arrival, SS
     - 201.825 ps
     - +0.050
     - +0.050

The shift-mode rows not listed equal their function-mode rows, apart from
the setup at FF (-0.057 ps before, -0.041 ps after) and the output setup at SS
(+0.191 ps both times, on ``fab_clk``). The worst setup of the run agreed to
the femtosecond before and after. ``make GRADE=1ghz check_handoff_constraints_bad_case``
with the fix rejected the missing figure (``shift FF hold: no read-back
figure``) and the wrong LLR budget (func SS output setup -76.085 ps against
132.881 ps), each for its own reason. Because the comparison fails on the
good views of a slack run as well, that target passes here only through its
check of the reason lines.

The power report of ``make handoff`` was not reached, because the comparison
failed first. Release 1.2's 1.17 ps was not traced again, and the 900 MHz
grade was not read back with the fix. Why the
router's timer reads the clock arrivals earlier was not traced. The same
arrivals came out in OpenROAD with and without the run-time library copies.
The scratch sessions that gave the path reports and the register arrivals
were not kept.

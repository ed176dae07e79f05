Post-route ECO stage
====================

The flow gained a tenth stage, ``flow/eco.tcl``, after detailed routing.
Detailed routing now ends with extraction into ``9_detail_route.spef``, and
the ECO stage writes the final views. The specification's section on the
layout flow describes the stage and how a later ECO starts from it.

Run on the layout of signoff_03
--------------------------------

``make layout_final`` reran detailed routing (its script changed) and ran the
ECO stage on the layout that ``signoff_03`` signed off. Detailed routing gave a
database equal to the one before, and the stage found no violation, so it
changed nothing and left the routes. ``final.def``, ``final.v`` and
``final.spef`` are byte-identical to those of ``signoff_03``.

The stage's own timing, from ``logs/10_eco.log`` (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - func, SS setup
     - +30.9
     - +30.9
   * - func, SS hold
     - +29.5
     - +29.5
   * - func, FF setup
     - +251.8
     - +251.8
   * - func, FF hold
     - +5.9
     - +5.9
   * - shift, SS setup
     - +4448.0
     - +4448.0
   * - shift, FF hold
     - +5.9
     - +5.9
   * - slew, capacitance, fanout violations
     - 0, 0, 0
     - 0, 0, 0
   * - router violations
     - 0
     - 0

The ``func`` and ``shift`` figures in this record were read with ``scan_en``
free, so they are the flow's constraints at the two periods. The figures with
each mode's case analysis, on the layouts of commit ``628cc55``, are in
``runs/layout_10_eco_mode_case.rst``.

Changes by class: none. Sign-off's own extraction gave +42.3 ps of setup and
+5.1 ps of hold on the same layout (``signoff_03``). The stage's setup is
11 ps more pessimistic than sign-off's, so the stage will not miss a setup
violation that sign-off sees.

Test cases
----------

``make eco_test_cases`` runs the stage on two copies of the routed database.

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Setup before repair
     - Result
   * - repair
     - the last six data cells before each of the 20 worst setup ends swapped
       to RVT (55 cells)
     - -80.8 ps
     - passes at +11.5 ps after 44 logic, 22 inverter and 2 buffer resizes
       and 7 hold buffers; 0 router violations
   * - held
     - the same, with every cell and signal net marked ``dont_touch``
     - -80.8 ps
     - fails with ``func slow setup slack is negative after the ECO``

A first version of the repair case also weakened the clock buffers on those
paths. The repair then inserted 6,046 hold buffers and still missed setup by
291 ps, so the edit was limited to data cells. With a setup margin of 0 the
repair case ended at -1.0 ps after rerouting. The stage now aims 10 ps past
zero in setup repair. A first version of the held case marked only the
weakened cells, and the repair mended the paths by resizing their neighbours,
so every cell is held now. That version also showed that fill removed before
a repair that changed nothing was not put back; the stage now refills whenever
it removed the fill.

Release layout
--------------

The RTL change of commit ``d93bd2e`` (working-memory writes blocked in reset)
gave a new netlist and layout, routed by the same scripts in the release run
(``runs/release_1_0.rst``). The ECO stage again found nothing to repair.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Before
     - After
   * - func, SS setup
     - +21.9
     - +21.9
   * - func, FF hold
     - +10.8
     - +10.8
   * - shift, SS setup
     - +4426.8
     - +4426.8
   * - slew, capacitance, fanout, router violations
     - 0, 0, 0, 0
     - 0, 0, 0, 0

On that layout ``make eco_test_cases`` weakened 39 cells (-89.4 ps), and the
stage repaired them to +9.7 ps with 49 logic, 4 inverter and 6 buffer resizes
and 6 hold buffers. The held case failed as it should.

Worst ends
----------

These are the worst ends of the release layout, read from
``reports/eco_after_worst_setup_ss.rpt`` and
``reports/eco_after_worst_hold_ff.rpt`` of its ECO stage, in the function
mode.

The 20 worst setup ends of ``clk`` at SS (+22.0 to +27.4 ps) all lie in the
detector lanes. Seventeen are the ``delta`` registers of the add-compare-select
loop, fed from ``out_metric`` of the branch metrics or from ``path_metric``,
and three are the branch metrics' ``pred`` registers fed from the predictor
products ``p1_low``. They are the single-cycle loops that the specification
names. None starts or ends at an SRAM or the register file. The 20 paths were
read in full (``report_checks`` with 20 ends), and none carries a hold buffer,
so no setup slack on them was given up for hold.

The 20 worst hold ends at FF (+10.8 to +15.2 ps) are 18 scan inputs (``SI``)
and two functional inputs. The two worst come from the ports ``scan_in[3]``
and ``scan_in[5]``, the other 16 scan ends are shift paths from one flop's
``QN`` to the next flop's ``SI``, and the two functional ends are
``u_retry.n_q[13]`` and ``n_q[15]``, fed from the decoder's ``retry_n``
(+13.9 and +14.6 ps). None of them times against SRAM data. The hold checks at
the SRAM pins come next: the worst is the chip enable of sample bank 3 at
+20.5 ps, then the write data of bank 2 at +21.0 ps. These rest on the
typical-only SRAM view derated by 10% and are estimates, and the README names
them. The worst reads out of a memory have +363.2 ps of setup at SS (register
file into the response register) and +179.1 ps of hold at FF (decision SRAM
into ``read_code``).

On the layout of ``signoff_03`` the picture was the same: the worst setup end
was an ACS ``delta`` register at +30.9 ps, the worst hold end a scan input from
``scan_in[1]`` at +3.5 ps (sign-off: +5.1 ps), and the SRAM inputs came next
at +18.9 ps. One of its 20 worst setup paths carried a hold buffer
(``u_store.weight_words[0][0]`` to lane 0's ``weighted_low[0][14]``, +48.8 ps
kept).

Not run
-------

The stage was not run with a functional or metal-only edit, since no such
change is asked for.

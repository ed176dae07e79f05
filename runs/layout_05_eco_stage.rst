Post-route ECO stage
====================

The flow gained a tenth stage, ``flow/eco.tcl``, after detailed routing.
Detailed routing now ends with extraction into ``9_detail_route.spef``, and
the ECO stage writes the final views. The specification's section on the
layout flow describes the stage and how a later ECO starts from it.

Run on the current layout
-------------------------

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

Worst ends
----------

The 20 worst setup ends of ``clk`` at SS in the function mode
(``reports/eco_after_worst_setup_ss.rpt``) all lie in the detector lanes.
Twelve are the ``delta`` registers of the add-compare-select loop, fed from
``out_metric`` of the branch metrics or from ``path_metric`` (+30.9 to
+51.1 ps). Seven are the branch metrics' ``pred`` registers fed from the
predictor products ``p1_low`` and ``p1_high`` (+45.2 to +51.0 ps), and one is
``weighted_low`` fed from the parameter store's ``weight_words`` (+48.8 ps).
They are the single-cycle loops that the specification names. None starts or
ends at an SRAM or the register file.

The 20 worst hold ends at FF (``reports/eco_after_worst_hold_ff.rpt``, +3.5
to +15.0 ps) are all scan inputs (``SI``) of scan flops. Nineteen are shift
paths from one flop's ``QN`` to the next flop's ``SI``, and the worst comes
from the port ``scan_in[1]``. Sign-off reads the same end at +5.1 ps. None of
them times against SRAM data. The hold checks at the SRAM pins come next: the
worst is the chip enable of sample bank 2 at +18.9 ps, then the decision
memory's write data at +23.5 ps. These rest on the typical-only SRAM view
derated by 10% and are estimates, and the README names them. The worst reads
out of a memory have +348.9 ps of setup at SS (register file into the
response register) and +162.9 ps of hold at FF (decision SRAM into
``read_code``).

The hold repair of the clock-tree stage aims at +15 ps and left setup at
+30.9 ps on the flow's timer. Of the 20 worst setup paths, read in full
(``report_checks`` with 20 ends), one carries a hold buffer: ``hold23674``
(BUFx4, 56.5 ps at SS) on the path from ``u_store.weight_words[0][0]`` to
lane 0's ``weighted_low[0][14]``, which keeps +48.8 ps. The parameter store's
broadcast drives registers in both lanes and in the retrainer, and the buffer
sits on that shared wiring. The other 19 carry none, and the worst setup end
(+30.9 ps) gave nothing to hold.

Not run
-------

The stage was not run with a functional or metal-only edit, since no such
change is asked for.

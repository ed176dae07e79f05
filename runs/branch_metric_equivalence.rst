Branch metric equivalence against release 1.3
=============================================

Release 2.0 restructured the lane's branch-metric unit
(``rtl/ddnp_lane_branch_metric.sv``) for area. Stage 2 registers each
branch's whole prediction in place of release 1.3's four product halves. The
error is kept as a 6-bit magnitude and a flag and waits at stage 4, and stage
6 registers the whole weight product. The port timing is unchanged, so the
unit must give release 1.3's outputs (commit ``b5a8837``) in every cycle for
every input sequence. This is now proved for all 16 branches, by k-induction
on the RTL of both releases, with the multipliers replaced by a lemma that is
checked separately over every operand pair.

Running the proof
-----------------

The Makefile includes ``tests/formal/branch_metric.mk``:

.. code-block:: sh

   make branch-metric-proof
   make branch-metric-proof-bad-case

The output goes to ``build/formal/branch_metric`` (``BRANCH_METRIC_PROOF_DIR``).
The first target ends with ``BRANCH METRIC EQUIVALENCE PASS`` only when the
lemma holds for every operand pair and every branch is proved and reaches
both cover statements. A missing tool, a missing reference commit, a lemma
model that does not build, an unparsed result, a time-out (600 s per task by
default, ``BRANCH_METRIC_PROOF_TIMEOUT``) and an undecided proof all end in
``FAIL``. ``BRANCHES`` restricts the run to some branches. Two branches run
side by side, each with one solver process.

How the proof is built
----------------------

``tests/formal/branch_metric_miter.sv`` instantiates both units on the same
inputs, with release 1.3's unit and clock gate taken from git under the names
``ddnp_lane_branch_metric_r13`` and ``ddnp_clock_gate_r13``. The unit has no
parameters, so the proof runs at the widths that ``rtl/ddnp_lane.sv``
instantiates. The clock gate cell is the latch model
``tests/formal/icg_cell_model.sv``, and ``formalff -declockgate`` turns the
gated registers into enable flops. The preparation stops when a latch or a
flop on a gated clock is left, and every flop is kept so that no two
registers are merged. Each run checks one branch, and ``scan_en`` is free in
every cycle.

The miter asserts in every cycle that the ports agree (``out_valid``,
``out_tag`` and the branch's ``out_metric``) and that the stage registers of
the two units are related as follows. Every relation is asserted and none is
assumed, except in the first cycle (see below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.0
     - Release 1.3
     - Relation
   * - 1, control
     - noise history, ``valid``, ``tag1`` to ``tag6``, ``out_tag``
     - the same registers
     - equal
   * - 2
     - ``noise_bias[c]``, ``pred[b]``
     - ``noise_bias[c]``, four product halves
     - ``noise_bias`` equal, ``pred`` equal to bits 20:8 of the halves' sum
   * - 3
     - ``error_large_early[b]``, ``magnitude_early[b]``
     - ``pred[b]``, ``noise_bias_s3[c]``
     - flag equal to ``|e| > 63`` of release 1.3's error e, and for a small
       error the magnitude equal to ``|e|``
   * - 4
     - ``error_large[b]``, ``error_magnitude[b]``
     - ``error_large[b]``, ``error_small[b]``
     - flags equal, and for a small error the magnitude equal to the low six
       bits of ``|error_small|``
   * - 5
     - ``q[b]``
     - ``q[b]``
     - equal
   * - 6
     - ``weighted[b]``
     - ``weighted_high[b]``, ``weighted_low[b]``
     - equal to ``(high << 5) + low``
   * - 7
     - ``out_metric[b]``
     - ``out_metric[b]``
     - equal

Release 1.3 can start with ``error_small = -64`` and the flag clear, which no
load gives. It squares to 4096 and gives ``q = 0``, as a magnitude of 0 does,
so the stage 4 relation takes the magnitude modulo 64.

Product lemma and cut
~~~~~~~~~~~~~~~~~~~~~

The earlier attempt left the multipliers in the induction step, where the
solver had to show that a 10 by 10-bit product equals a pair of 10 by 5-bit
halves, and it did not finish in 900 s. The proof now separates that
identity from the rest in four steps, each checked by the runner.

1. ``tests/formal/branch_metric_products.sv`` writes the products as the
   units write them (same declarations, signedness and widths) and states
   the relation between a whole product and its kept halves. For the
   prediction, ``21'(whole) == (21'(high[14:0]) <<< 5) + 21'(low[14:0])``;
   for the weight, ``whole == (20'(high) << 5) + 20'(low)``.
2. The lemma is checked for all 1,048,576 operand pairs of each shape.
   ``branch_metric_lemma.sv`` is read by the same frontend as the proof,
   which must give exactly six multipliers, and is compiled to C++ with
   ``write_cxxrtl``. ``branch_metric_lemma.cc`` sweeps both 10-bit operands.
3. The miter computes the branch's nine products with the same functions.
   ``tests/formal/branch_metric_cut.ys`` marks the units' own multipliers
   ``keep`` and runs ``opt_merge``, so every copy that has the type,
   parameters and operands of a unit multiplier is merged into it. The
   script stops if any copy is left, which means that a unit no longer
   computes a product as the lemma states it. It then replaces the nine
   merged multipliers by free values (``cutpoint``) and stops unless there
   are exactly nine.
4. The miter assumes the lemma's relation between the cut values wherever
   the operands of the two units agree. SymbiYosys proves the cut model by
   k-induction of depth 1 (``smtbmc yices``), and a cover task on the same
   model reaches a nonzero prediction and a nonzero weighted metric.

This is sound because each assumption holds for the real multipliers by the
lemma, and a cut only adds behaviours, so every property proved on the cut
model holds on the units. The 6 by 6-bit and 7 by 7-bit squares are small
and are left to the solver.

Start state
~~~~~~~~~~~

Only the stage valids have a reset. The proof starts both units with
``rst`` asserted in the first cycle and with power-up content that satisfies
the relations above, and leaves that content free otherwise. This covers
every start content of both units. Each release 1.3 content gives release 2.0
values through the relations, and each release 2.0 value is the image of some
release 1.3 content: any 13-bit prediction is bits 20:8 of some sum of
halves, any flag and magnitude of stages 3 and 4 comes from some error, and
any 20-bit weight product from some pair of halves. A reset alone
does not make the start content irrelevant, because it takes nine cycles
with every gate open to flush it and the specification asks for four.

Results
-------

Times are wall clock with two branches side by side, on a machine shared
with other runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - Time
   * - Earlier attempt, branch 5, multipliers in the step
     - induction step undecided
     - stopped at 1,200 s
   * - Product lemma, both shapes, build and sweep
     - 0 failures in 1,048,576 pairs each
     - 2 s
   * - ``prove``, each of branches 0 to 15
     - PASS, k-induction of depth 1
     - 2 to 3 s each
   * - ``cover``, each of branches 0 to 15
     - both cover statements reached
     - 2 s each
   * - ``make branch-metric-proof``
     - ``BRANCH METRIC EQUIVALENCE PASS``
     - 29 s
   * - ``make branch-metric-proof-bad-case``
     - ``BRANCH METRIC BAD CASES PASS``
     - 9 s

From the run::

  checked 1048576 operand pairs: prediction lemma 0 failures, weight lemma 0 failures
  pass  branch_metric branch 5 prove: proved by k-induction, in 2 s
  pass  branch_metric branch 5 cover: both cover statements reached, in 2 s
  BRANCH METRIC EQUIVALENCE PASS branch_metric after 29 s

Planted faults
--------------

``make branch-metric-proof-bad-case`` runs three planted faults on branch 0.
A fault in the unit must end the cut proof in a counterexample or at the
merge check, and a bounded search from reset on the uncut model (``trace``,
steps 5 to 7) must find a counterexample, which shows that the fault is
real. A fault in the lemma must end the sweep with an operand pair.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Outcome
   * - ``branch_metric_stage4_gate.sed``
     - stage 4 gate enabled by ``valid[4]`` instead of ``valid[3]``
     - induction counterexample on the stage 4 relation, and a counterexample
       from reset at step 5
   * - ``branch_metric_first_product_noise.sed``
     - first product of context c takes the noise of context c + 1
     - cut script stops (``selection is not empty: @products``), and a
       counterexample from reset at step 5 on the stage 2 relation
   * - ``branch_metric_half_shift.sed``
     - lemma weights the high half by 16 instead of 32
     - lemma fails, first at coefficient 1 and noise 32, in 1,014,816 pairs

In the stage 4 case, release 1.3's stage 4 takes the first sample at the edge
after ``valid[3]`` is set, the faulty copy keeps its old content, and the
stage 4 relation fails in cycle 5. The search from reset skips steps 1 to 4,
because on the uncut model they need the product identities.

What is not proved
------------------

- The proof covers the RTL of both releases only. The netlist is checked
  against the RTL by the flow's own equivalence step.
- It rests on the start assumption above. Every power-up content of either
  unit has a related content of the other, so the two units behave alike
  from related starts. Starts that are not related are not compared, and
  they can differ at the ports until every stage has loaded.
- The lemma is checked on Yosys's C++ model of the multiplier cells, and the
  induction uses its SMT model of the other cells. Both come from the same
  Yosys build and read the same netlist, but they are two translations.
- The bounded search from reset on the uncut model does not finish on the
  correct unit in 900 s, so it serves the planted faults only.
- The clock gate is the latch model, and ``scan_en`` only opens the gates,
  because the scan chains are stitched after synthesis.

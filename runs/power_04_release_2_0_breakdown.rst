Power 04: re-detect power of release 2.0 by unit and kind
=========================================================

Release 2.0 must keep the re-detect load's standard-cell power at TT at or
below release 1.3's bounds (27.44 mW at 900 MHz, 29.73 mW at 1.0 GHz) and
report it against release 1.3's 25.93 and 29.59 mW. This run splits both
releases' figure by unit and by kind of cell, each from a layout built from
its own commit.

Runs
----

Release 2.0's layouts were rebuilt from a fresh clone of ``537329b``, whose
RTL, flow and settings are those of the release commit ``8e34f25``; their
re-detect power (24.970 and 28.229 mW) and the hand-off read-back of their
worst setup and hold equal the release's figures in ``runs/signoff.csv`` to
0.000 ps, and the 900 MHz routed picture matched the committed one pixel for
pixel. Release 1.3's layouts were built by ``make frozen-start`` of each grade
from commit ``b5a8837``, and each ``final.def`` had the hash that
``runs/release_1_3.rst`` gives (``f3e6405e...`` and ``cfcbdf24...``).
``make power-breakdown`` then ran on each of the four layouts, in the tree
of its own commit, two at a time, about 17 minutes a pair. Release 1.3's
rebuilt figures equal its published table to 0.01 mW.

The tables below were written by ``scripts/power_compare.py``, which groups
the units of the four ``build/GRADE/checks/power_breakdown.rst`` files and
fails unless every unit falls in exactly one group and both the groups and
the kinds sum to the table's total:

.. code-block:: sh

   python3 scripts/power_compare.py --label "900 MHz, 1.3" --label "900 MHz, 2.0" \
     --label "1.0 GHz, 1.3" --label "1.0 GHz, 2.0" R13_900 R20_900 R13_1GHZ R20_1GHZ

A copy of release 2.0's 900 MHz table with one unit renamed (``lane 0
controls``) was rejected: ``unit 'lane 0 controls' falls in 0 groups``.

Re-detect standard-cell power, mW
---------------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - 900 MHz, 1.3
     - 900 MHz, 2.0
     - 1.0 GHz, 1.3
     - 1.0 GHz, 2.0
   * - lanes' branch metrics
     - 17.71
     - 13.89
     - 20.25
     - 15.61
   * - lanes' add-compare-select
     - 2.31
     - 2.14
     - 2.75
     - 2.53
   * - lanes' survivors
     - 3.70
     - 6.81
     - 4.17
     - 7.67
   * - lanes' sample fetch, control and LLR buffers
     - 0.86
     - 0.85
     - 0.97
     - 0.95
   * - retrainer
     - 0.28
     - 0.28
     - 0.33
     - 0.32
   * - parameter store
     - 0.07
     - 0.05
     - 0.06
     - 0.07
   * - capture and sample memory
     - 0.56
     - 0.52
     - 0.61
     - 0.61
   * - packet decoder and retry control
     - 0.17
     - 0.18
     - 0.21
     - 0.20
   * - LLR output, decision memory and the rest
     - 0.25
     - 0.26
     - 0.26
     - 0.28
   * - total
     - 25.93
     - 24.97
     - 29.59
     - 28.23

.. list-table::
   :header-rows: 1

   * - Kind
     - 900 MHz, 1.3
     - 900 MHz, 2.0
     - 1.0 GHz, 1.3
     - 1.0 GHz, 2.0
   * - flops
     - 10.76
     - 10.40
     - 11.83
     - 11.44
   * - clock tree
     - 4.15
     - 3.82
     - 4.89
     - 4.36
   * - hold, scan path
     - 0.01
     - 0.01
     - 0.02
     - 0.01
   * - hold, other
     - 0.04
     - 0.01
     - 0.02
     - 0.01
   * - repair buffers
     - 1.83
     - 2.17
     - 2.58
     - 2.95
   * - other logic
     - 9.02
     - 8.43
     - 10.10
     - 9.29
   * - leakage
     - 0.12
     - 0.12
     - 0.14
     - 0.17
   * - total
     - 25.93
     - 24.97
     - 29.59
     - 28.23

Where it moved
--------------

- The branch metrics fell by 3.82 mW (900 MHz) and 4.64 mW (1.0 GHz): the
  registered prediction and the six-bit error magnitude took flops out of
  stages 2 to 4, and the whole weight product one register of each pair out
  of stage 6 (``runs/area_02_recovery.rst``).
- The survivors rose by 3.11 and 3.50 mW. Release 2.0 clocks every
  reliability row in every step again, as release 1.2 did, which gives back
  most of release 1.3's saving there (7.04 and 7.69 mW in release 1.2) for
  its area.
- By kind, the flops fell by 0.36 and 0.40 mW, the clock tree by 0.33 and
  0.53 mW and other logic by 0.59 and 0.81 mW; repair buffers rose by 0.35
  and 0.38 mW, and leakage by 0.03 mW at 1.0 GHz (more SLVT cells, 18.91%
  of cells against release 1.3's 12.64%).
- Both grades stay below release 1.3's figures (24.97 against 25.93 mW and
  28.23 against 29.59 mW), so there is no rise to explain.

Not run
-------

Only the re-detect load is split; the idle and capture loads have totals
only (``vardar_ddnp_power.rpt``). Power is at TT without glitches, with the
memories left out as in release 1.3's count.

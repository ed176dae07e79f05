Sign-off with M7 straps in the grid
===================================

The flow was run again from the floorplan with the grid of commit ``8ba2d31``,
in which M7 straps of 0.544 um join M6 to M8, and the sign-off command then ran
every check (``signoff run signoff/vardar_ddnp.toml -j 10 --record``, 41
minutes). It gave SIGNOFF FAIL with 27 checks passed and one failed, static IR
drop. Its figures are in ``runs/signoff.csv``.

::

    PASS  slack        36 of 36 items passed, 545 s
    PASS  power        4 of 4 items passed, 1629 s
    PASS  gatesim      20 of 20 items passed, 1742 s
    FAIL  ir           0 of 2 items passed, 1965 s
            fail drop/VDD: 3.1924 % (at most 3), 22.3 mV at u_retrainer.u_memory.u_macro (213.856, 107.904)
            fail drop/VSS: 3.0683 % (at most 3), 21.5 mV at u_retrainer.u_memory.u_macro (213.856, 107.136)
    PASS  drc          3 of 3 items passed, 2417 s
    SIGNOFF FAIL vardar_ddnp (not signed off): 27 passed; failed: ir

The M7 straps cleared every judged DRC marker, and timing, routing and the
netlist checks stayed clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_01``
     - ``signoff_02``
   * - Setup slack, SS (ps)
     - +30.1
     - +33.7
   * - Hold slack, FF (ps)
     - +13.0
     - +8.7
   * - Judged DRC violations
     - 1,956
     - 0
   * - Placed cells
     - 79,022
     - 82,091
   * - Wire length (um)
     - 562,199
     - 569,024
   * - IR drop, VDD
     - not run
     - 3.19%
   * - Power at TT, workload (mW)
     - not run
     - 53.5, of which 38.8 in the memories

IR drop
-------

The drop map of ``ir/VDD.voltage.csv``, taken in 20 um squares, stays at
6.4 mV (0.9%) or less everywhere but one node, the supply node of the 32x46
register file, which reads 22.3 mV. The SRAMs of the wall, at 3 mW each, drop
less than 2 mV. The register file's 0.5 mW therefore enters the grid through
too little metal, and the drop has nothing to do with the grid's general
strength. The register file's supply rails are reached from the M5 straps by 11
vias for each net. The next step is a finer macro grid over the register file,
with M5 straps at a shorter pitch, and a check of how the IR analysis joins a
macro's current to the grid. The finer grid mended it in ``signoff_03``.

The project's own checks ran on this layout too (``make check-own``): 96.08%
of compute flops behind clock gates, 8.56% SLVT cells, and all 16 scan chains
shift.

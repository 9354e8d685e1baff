.. ===========================================================================
.. 02_first_placement.rst - first placement of the full design
.. ===========================================================================

===================================
Run 02: first placement at L = 3
===================================

The full design at three layers per pass was taken from synthesis through
floorplan, scan flop swap, pins, power grid, global placement, scan
stitching and placement by ``make ci`` on commit 4a5b9e1 (4 threads,
1 min 56 s including the bench and both equivalence proofs). Timing is at
the slow corner in mode func with ideal clocks, scan flip-flops and clock
gates in, 5% derate and 0.26 ns setup uncertainty.

.. image:: img/02_place.png
   :width: 600

The figures of the placed design are listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - placed cells
     - 36,426 (scan flip-flops, ties, scan_en tree, repair buffers)
   * - utilization
     - 56.3% (standard cell and macro area over core area)
   * - worst setup slack, func, slow
     - +1.195 ns (target -0.435 ns or better)
   * - TNS
     - 0
   * - scan
     - 8 chains of 747 flops, 2 lockup latches in chain 0
   * - congestion
     - 130 gcell edges over the adjusted capacity, none over the raw
       track count
   * - static IR estimate
     - 15 mV on VDD, 12.8 mV on VSS (default activity, no clock tree)
   * - equivalence
     - synthesized and stitched netlists proved equal to the RTL

Before this run the flow was tuned on the L = 2 netlist of the same RTL,
and each change was kept because the placement showed its cause. Registers
that capture a macro output or drive a macro input were held beside their
pins during global placement, which moved the worst slack from +0.59 to
+1.15 ns, because the placer had pulled them toward the array. The folding
unit was held in the east region, which the placer had left empty. The
global-route layer adjustments were lowered to 0.40 on Metal2 and 0.30 on
Metal3, which cut the overflowed edges from 283 to 23 at L = 2. The
TopMetal1 straps went from 3.2 um at 75.6 um pitch to 2.2 um at 50.4 um,
because rails ended unfed next to the macro halos, which cut the L = 3
drop estimate from 2.32% to 0.86%. A placement density of 0.5 and soft
blockages at the channel mouths were both tried and made congestion worse.

The worst paths are now the bank read captures (+1.195 ns, macro clock to
data alone), then the folding unit's level counter into its rows. The
inverter chain on the array's pass register, which set the synthesis
slack, was buffered by the repair.

The congestion sits at the mouths of the bank channels facing the array
column (x 957 to 986 um, y 1,152 to 1,231 um), where the read crossbar's
nets enter the band. It is watched at global route.

Not checked in this run: hold (the clock tree is not built), routing,
IR drop with the workload's activity, and the utilization target of 53%,
which the outline must meet at RTL freeze.

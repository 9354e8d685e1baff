.. ===========================================================================
.. README.rst - revision B of Marcy-SYN by ECO
.. ===========================================================================

=======================
Revision B ECO
=======================

1. Change
=========

Revision B is the second stepping of Marcy-SYN. Its top floorplan places
the key-equation solver above the block, so the syndrome stream (syn_valid,
syn_ready, syn_last and syn_data[51:0]) moves from the east edge to the
north edge, between x 2,146 and 2,610 um from the core corner. The top also
takes half of the core period on both sides of the stream and of the
ciphertext intake, so the syndrome output delay and the ciphertext input
delay rise from 45% and 40% to 50%. The function, every other pin and the
clock tree are those of the base. The pin order and the budgets are given
in the integration notes, section "Revision B".

The change is made by ECO on the routed base database. The base RTL, flow
scripts and constraints are not edited, so make still rebuilds the base,
and both revisions ship.

2. Method
=========

The ECO script runs in the place-and-route tool on the base's final
database and reads the revision B constraints. It takes these steps:

1. Time the base under the revision B constraints on extracted wires.
2. Record every cell with its master, place and orientation, and every
   clock net with its driver and loads.
3. Remove the fill and open an incremental global route.
4. Place the 55 stream pins on the north edge in the order of the
   integration notes, on Metal2 and Metal4 in turn like the key-setup pins,
   and destroy the wires of their nets.
5. Add an sg13g2_buf_4 in the top row below each stream output, so that
   every stream port has a buffer and the port nets stay in pin order.
6. Time the port paths on placement estimates. Only if their setup slack
   falls under 0.10 ns are they repaired, by sizing and buffering inside the
   cones of the stream and ciphertext ports, with every other cell, every
   other net and the clock tree held.
7. Legalize with every unchanged cell locked, destroy the wires of every net
   on a changed cell, close the incremental global route and route in
   detail.
8. Repair antennas in the same way, fill, connect the supplies, extract and
   time every mode at the slow and fast corners.
9. Write the database, DEF, netlist without fill and parasitics, then record
   the cells and clock nets again.

The two records are then compared. The comparison fails if the added,
resized and moved cells exceed 4% of the base cells, or if any clock cell
or clock net differs from the base in master, place, orientation, driver or
loads. The configuration of revision B holds the same locked limits as the
base, its own modes, and a frozen table that keeps the ports, outline,
clock tree, logic and placement of the base.

3. Targets
==========

The make targets are listed below. Each reads the base from the build
folder and writes into its eco_b folder.

==================  =========================================================
Target              Result
==================  =========================================================
eco_b               ECO layout, change count and layout stream
eco_b_count_bad     change count on two bad records, which must both fail
eco_b_equiv         equivalence of the ECO netlist to the RTL
eco_b_signoff       sign-off of revision B
==================  =========================================================

4. Results
==========

The ECO was run on a development base at three layers per pass, with
39,553 cells before the ECO. The timing figures of the flow, with the kit's
nominal extraction rules, are given below in ns, with the sign-off figures
of the ECO layout beside them. Total negative slack was zero in every case.

=======  ======  ================  ================  ================  ================
Mode     Corner  Base budgets      Revision B        ECO, flow         ECO, sign-off
                 setup / hold      budgets, base     setup / hold      setup / hold
=======  ======  ================  ================  ================  ================
func     slow    1.270 / 0.192     1.270 / 0.192     1.270 / 0.192     1.293 / 0.214
func     fast    3.325 / 0.101     3.325 / 0.101     3.300 / 0.101     3.429 / 0.072
shift    slow    3.586 / 0.192     3.586 / 0.192     3.586 / 0.192     3.472 / 0.214
shift    fast    6.564 / 0.101     6.564 / 0.101     6.563 / 0.101     6.655 / 0.072
=======  ======  ================  ================  ================  ================

The port paths never set the worst slack. Their own worst setup slack at
the slow functional corner was 1.745 ns with the base pins under the
revision B budgets and 1.588 ns after the ECO, so no repair ran. The change
count is given below.

============================  ==========
Item                          ECO
============================  ==========
cells added                   54
cells resized                 0
cells moved                   0
cells removed                 0
changed share                 0.14%
nets routed again             110
clock cells and nets changed  0 of 2,262
router violations             0
antenna violations            0
============================  ==========

The 54 added cells are the output buffers. The router bridged 30 nets that
broke the antenna rules after the first pass, so no diode was needed.
Sign-off passed placement, routing, antenna, slack, clocks, sdc,
constrained, exceptions, DRC and LVS on this layout (DRC without the density
rules). The equivalence, structure, frozen and change-share checks passed on
a copy with the names changed as described below.

5. Open items
=============

The following items were not met or not run on the development base:

- The base writes several instances with the name of a net (for example
  clock_pad_1_0_clock_trunk_array_1 and scan_enable_0_0), which stops the
  netlist reader of sign-off, so the equivalence and frozen checks fail to
  run on both revisions until the base flow names them apart. On a copy of
  both layouts with those nets renamed, both checks passed.
- The electrical check fails on items that the ECO does not touch: two bank
  write-data pins over the slew limit, a clock trunk buffer with a fanout of
  13, and 21 ring, scan and sequencer ports without a buffer.
- The stream registers of this base lie between y 722 and 1,108 um, more
  than 300 um from both pin sets. The timing above still holds, but the
  floorplan should keep them in the northeast corner.
- The testbench, coverage, gate-level simulation, crossings, grid, power,
  IR drop and metal density were not run on the revision B layout, and no
  LEF or timing model of revision B is written yet.
- No repair and no antenna diode was needed on this base, so those branches
  of the ECO ran only in a trial with a raised setup margin (repair) or not
  at all (diodes).

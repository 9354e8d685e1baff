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
loads. The configuration of revision B holds the second stepping's locked
limits, which are the base's with the ciphertext inputs and the syndrome
outputs at 50% in mode func, its own modes, and a frozen table that keeps
the ports, outline, clock tree, logic and placement of the base. Revisions
C and D hold the same limits.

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
views_b             hand-off views of revision B, checked like the base's
==================  =========================================================

4. Results
==========

On the base of run 05 (three layers per pass, 39,828 cells) the ECO added
54 output buffers and resized, moved or removed nothing, which is 0.14% of
the instances. No clock cell or clock net changed, out of 1,116 and 1,118.
The port paths kept 1.634 ns of setup slack at the slow corner under the
50% budgets, so no repair ran. Detailed routing ended with no violation
and no antenna fault.

The sign-off of revision B on its own layout passed 29 checks, among them
frozen (ports, outline, clock tree, logic and placement against the routed
base), slack in both modes at all corners (+0.931 ns setup at slow, +0.109
ns hold at fast), electrical, DRC and LVS. Its only open item is the
mutant score that it shares with the base.

5. Open items
=============

Metal density was not checked. The repair branch of the ECO ran only in a
trial with a raised setup margin, and its antenna diode branch never ran,
since neither was needed.

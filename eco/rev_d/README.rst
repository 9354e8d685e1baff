.. ===========================================================================
.. README.rst - revision D of Marcy-SYN by metal-only ECO
.. ===========================================================================

=======================
Revision D ECO
=======================

1. Change
=========

Revision D is the fourth stepping of Marcy-SYN and is released as 1.5. It
adds a read-only register REV at ring address 0x07 that reads 0x04, the
stepping number, so that firmware can tell revision C's snapshot crossing
from the base's after a core reset (Marcy-SYN interface specification,
section 5.2). Every other port behaviour is revision C's.

The change is metal-only. It is made on revision C's routed database with
revision C's spare cells, and no cell is added, removed, moved or resized,
fill included, so every mask below Metal1 is revision C's. rtl.patch adds
REV to cfg_regs over revision C's RTL, and tb.patch makes the bench read it
over the locked bench and revision C's bench patch. make applies revision
C's patches and then these to a copy in build/marcy_syn/eco_c/eco_d/src.
signoff/marcy_syn_d.toml is the sign-off configuration, and design.json
here names the copy.

2. Method
=========

The ECO is a scripted stage in four steps, all driven by make.

1. start_check.py compares the rebuilt revision C with start_digests.txt:
   the sha256 sums of its final netlist and DEF and a digest of each GDS
   layer below Metal1. The digests were taken from run 11, a clean clone of
   commit 3649622 whose figures repeat runs 08 to 10, so the ECO starts
   only from the released revision C. A mismatch stops the stage before any
   edit. make eco_d_start_bad shows the check failing on an altered layer
   digest, an altered netlist sum and an unlisted layer.
2. eco/rev_d.tcl, step patch, reads revision C's final database and checks
   spare_map.tsv against it. Every functional net must have its listed
   driver and every moved load its listed net, and every named spare must
   be the listed cell, still dont_touch, with all inputs on its tie net and
   its output open. Any mismatch stops the step with nothing changed. It
   then clears the used spares' dont_touch, cuts their inputs from the tie
   nets, makes the connections of the map and destroys the wires of every
   net that gained or lost a pin, the tie nets included.
3. Step route works on a scratch copy. Every other net becomes special,
   with its routed shapes turned into special wiring, so that the router
   sees them as fixed metal. Global and detailed routing then run on Metal2
   and Metal3 only, with Via1 and Via2 and Metal1 at the pins. The router
   must end with no violation and the changed nets with no antenna fault.
   The router's incremental mode on the routed database is not used,
   because it moves neighbouring wires and clock trunks.
4. splice_def.py puts the changed nets' routing from the scratch session
   into the patched DEF. It fails unless every other net, and the
   components, pins, special nets, regions and groups, are revision C's
   text for text. Step final reads the spliced DEF, extracts it and times
   both modes at both corners.

3. Spare map
============

spare_map.tsv holds one row for each pin that the ECO reads or connects:
the net, the cell, the pin, the cell's master and its role. The decode
uses nine spares of clusters 26 to 29 by the ring node. Four nor2 and four
nand2 give rev_select_n, which is low when reg_addr is 0x07 and the
forwarding stage replaces a read frame's data byte. The mux2 of cluster 28
sits at input A of u_ring_node._107_, the NAND gate whose output is bit 2
of the next ring byte. It passes the gate's old input on A1 while
rev_select_n is high, and its A0, which stays on the cluster's tie-low net,
while it is low, so bit 2 then reads 1 and REV reads 0x04.

4. Targets
==========

The make targets are listed below. Each reads revision C from
build/marcy_syn/eco_c and writes into build/marcy_syn/eco_c/eco_d.

===================  ========================================================
Target               Result
===================  ========================================================
eco_d_src            patched copy of the RTL and bench
synth_d              synthesis of revision D, the netlist that sign-off's
                     equivalence reads
eco_d_start_check    start check against start_digests.txt
eco_d_start_bad      start check on three altered digest files, which must fail
eco_d                ECO layout, layout stream, revision C's ring path
eco_d_layers         mask layers that differ from revision C's
eco_d_picture        changed wiring and spares by the ring node
eco_d_equiv          equivalence of the ECO netlist to revision D's RTL
eco_d_scan_shift     scan shift through all eight chains of the ECO netlist
eco_d_fourstate      four-state run of revision D's RTL
views_d              hand-off views, checked against revision C's
lockstep_d           revision C's and D's RTL side by side (tests/lockstep)
bench_d              revision D's bench in the sign-off command
own_checks_d         the own checks above
eco_d_signoff        sign-off of revision D
===================  ========================================================

The results are recorded in run record 12.

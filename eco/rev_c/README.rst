.. ===========================================================================
.. README.rst - revision C of Marcy-SYN by functional ECO
.. ===========================================================================

=======================
Revision C ECO
=======================

1. Change
=========

Revision C is the third stepping of Marcy-SYN and is released as 1.1. It
fixes the status snapshot crossing. In the base and in revision B the core
reset also resets the core side of the four-phase handshake that carries
STATUS, ERR and DONE_CNT to the ring domain. A core reset alone can then cut
a snapshot that the ring domain has already sampled, and the core writes
the snapshot register again in the ring_clk cycle of the capture. The
handshake proof of run 06 fails its core reset task on no_write_at_capture
for this reason.

In revision C the core side of the handshake (the request, its settle
counter and the acknowledge synchronizer) is reset by ring_rst_n through a
new reset synchronizer of core_clk (u_status_reset), with the same
test_mode bypass as the other two. The core reset no longer acts on it, so
the handshake runs on through a core reset and carries the core's reset
values. The snapshot register keeps no reset. Pins, constraints, function
elsewhere and the clock tree are those of revision B. The read behaviour is
given in the Marcy-SYN interface specification, section 5.2.

The frozen RTL and bench stay as they are, so make still builds the base
and revision B. Revision C's RTL and bench changes are the patches in this
folder, rtl.patch and tb.patch, which make applies to a copy in
build/marcy_syn/eco_c/src. design.json here names that copy, and
signoff/marcy_syn_c.toml is revision C's sign-off configuration.

2. Method
=========

No tool computes the functional patch, so it is made in four scripted
steps.

1. Synthesis runs on the patched RTL with the base script and settings.
2. eco/cone_diff.py compares that netlist with the base synthesis, which
   revision B shares. Both are cut at their registers and macros, and every
   register input and output port is given a signature of its cone with
   buffers and inverter pairs taken out. Where the signatures differ, both
   cones are simulated on 4,096 random vectors, and only inputs whose values
   differ count as changed. It writes the new registers, the changed inputs
   and the cells of their cones as edits.
3. eco/rev_c.tcl runs in the place-and-route tool on revision B's final
   database. It opens an incremental global route, creates the new
   registers and the cone cells, connects them to the nets of the
   registers and ports that they read (behind each port's input buffer),
   reconnects the changed inputs and removes any cell that is left driving
   nothing. Each new register joins the leaf clock net of the nearest
   register of its clock. It then adds the spare cells (section 3), places
   every new cell with all revision B cells locked, destroys the wires of
   every net that gained or lost a pin, routes them and repairs antennas and
   fill as for revision B.
4. eco/count_changes_c.py compares the cell and clock records written
   before and after the edit.

The comparison fails if the cells added, resized or moved exceed 4% of
revision B's cells with the spares, or 1% without them (the spares are
told apart by the prefix spare\_), if any clock cell changes, or if a clock
net gains a sink other than a new register of the patch. make
eco_c_count_bad shows that it fails on a fix grown past 1%, on a resized
clock gate and on a spare flop hung on a leaf net.

3. Spare cells
==============

Forty clusters of nine spare cells and two tie cells are placed for later
metal-only changes. Twenty-four sit on a grid of six columns and four rows
over the core, each moved to the nearest cell row, and sixteen sit in rings
of 30 um around the crossings and control by the ring pins (six), the pass
scheduler (five) and the syndrome stream stage (five). Each cluster holds
two sg13g2_inv_1, one each of sg13g2_buf_1, sg13g2_nand2_1, sg13g2_nor2_1,
sg13g2_a21oi_1, sg13g2_xor2_1 and sg13g2_mux2_1, and one scan flop
sg13g2_sdfrbpq_1. Every input, the flop's clock, reset, scan enable and
scan data pins included, is tied low by one of the cluster's two
sg13g2_tielo cells, and every output is open. The flops are no sinks of the
clock tree and are held in reset.

Spares are named spare_NN_KIND_I (cluster NN, cell I of the cluster), their
tie cells spare_NN_tie_S and their tie nets spare_NN_low_S. They are marked
dont_touch. The integration notes give how a metal-only change uses them.

4. Targets
==========

The make targets are listed below. Each reads revision B from
build/marcy_syn/eco_b and writes into build/marcy_syn/eco_c.

==================  =========================================================
Target              Result
==================  =========================================================
eco_c_src           patched copy of the RTL and bench
synth_c             synthesis of revision C
eco_c               ECO layout, change count, layout stream
eco_c_count_bad     change count on three bad records, which must all fail
eco_c_equiv         equivalence of the ECO netlist to revision C's RTL
eco_c_picture       unit picture with the fix cells and spares marked
views_c             hand-off views with func and shift models
bench_c             revision C's bench in the sign-off command
proof_hs_sync_c     handshake proofs of revision C, of mutant 91 and of the frozen RTL
eco_c_signoff       sign-off of revision C
==================  =========================================================

The results are recorded in the run records from run 08 on.

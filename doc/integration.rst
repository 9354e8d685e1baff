.. ===========================================================================
.. integration.rst - notes for the top-level integration
.. ===========================================================================

===============================
Marcy-SYN integration notes
===============================

1. Block
========

Marcy-SYN is a hard block of 2,736 x 1,833 um with two clock domains, one
supply pair and no shape on TopMetal2. It comes in four revisions with the
same outline and clock tree: the base, with the syndrome stream on the east
edge, revision B, the second stepping, with the stream on the north edge
(section 9), revision C, the third stepping, which has revision B's pins
and fixes the status snapshot crossing (section 10), and revision D, the
fourth stepping, which is revision C with a stepping register made from
its spare cells by a metal-only change (section 14). Speed grade 130 is
revision C at 130 MHz in revision C's footprint, with a layout and clock
tree of its own (section 11). The compact derivative is revision C at
115 MHz in a die of 2,476.8 x 1,663.2 um, with the base's pin edges and
order and a layout of its own (section 12). The low-power revision is
revision C's function and footprint at 115 MHz with clock gates and an
addressed result store, and takes revision C's place at the top with no
change (section 13). Its ports, their
protocol rules and its registers are given in the Marcy-SYN interface
specification. These notes give what the top level needs in addition.

Every figure below comes from run 06, the sign-off run of the base and of
revision B recorded in the run records, unless its line names another run.
Runs 07 and 08 repeated the sign-off on the same layouts with the same
recorded figures, and run 08 built and signed off revision C.

Release 1.1 of the block, which adds revision C to the base and revision B
of release 1.0, is not signed off. Each revision ends SIGNOFF OPEN on the
mutant check of the testbench alone (24 of 30 mutants caught, against 26),
and SIGNOFF FAIL on the same item in the release runs, which accept no
pending item. Every other sign-off check passes. Four of the six surviving
mutants, the same in every revision, are proved to change no output, and
the bench found no legal input sequence that reaches the other two, so the
views are those of the final routed databases. The run records of runs 06
and 08 give the cause.

2. Views
========

``make handoff`` builds every configuration from a clean checkout and
copies its hand-off views into a folder of build/handoff named after it
(marcy_syn, marcy_syn_b, marcy_syn_c, marcy_syn_d, marcy_syn_130,
marcy_syn_compact, marcy_syn_lp and marcy_syn_1k). Each set is written
from its configuration's own layout. Each folder holds the files below and
a MANIFEST.txt with the sha256 sum of every file, the commit that the set
was built from and whether the work tree was clean (``sha256sum -c
MANIFEST.txt`` checks a copy).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - marcy_syn.gds
     - layout, standard cells and SRAM macros merged, no fill
   * - marcy_syn.lef
     - abstract with pins, obstructions on Metal1 to TopMetal1
   * - marcy_syn_slow.lib, _typ.lib, _fast.lib
     - timing models of mode func at slow_1p08V_125C, typ_1p20V_25C and
       fast_1p32V_m40C, each written in a session with one corner loaded
   * - marcy_syn_shift_slow.lib, _typ.lib, _fast.lib
     - timing models of mode shift at the same corners, library
       marcy_syn_shift_CORNER and cell marcy_syn, each written in a session
       of its own from the configuration's shift mode file
   * - marcy_syn.v
     - final netlist with scan, without supply pins, for simulation
   * - marcy_syn_pg.v
     - final netlist with supply pins, for the top's LVS
   * - marcy_syn_slow.spef, _typ.spef, _fast.spef
     - parasitics at the three extraction corners of sign-off (the
       platform's nominal rules, capacitance scaled by 1.12, 1 and 0.88)
   * - marcy_syn_func.sdc, marcy_syn_shift.sdc, marcy_syn_common.sdc
     - constraints by mode, as signed off; revisions B and C add
       marcy_syn_b_func.sdc and marcy_syn_b_shift.sdc, which replace the
       mode files of the base, and speed grade 130 adds
       marcy_syn_130_func.sdc and marcy_syn_130_shift.sdc, which set its
       period and read revision B's

The views check runs on every set in make handoff and make signoff. It
holds the views to each other and to the layout, and checks the rules
below. Each rule is seen to fail on a bad set made at test time.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Rule
     - Tolerance
   * - pins on their edges (section 3), and the stream pins of revisions
       B and C in the order of section 9.1
     - exact
   * - no TopMetal2 shape in any cell of the GDS, macros included
     - none
   * - setup and hold of every budgeted port from the timing models,
       under the budgets of that revision's mode func file
     - slack of -0.10 ns or better at every corner
   * - core_clk insertion delay of the slow model against the clock check
     - 0.05 ns
   * - corner order: the fast model's tree delays and clock-to-output of
       every output below the typical model's, and the typical model's below
       the slow model's, so that no model carries another corner's delays
     - at most 0.90 times the next slower corner's (0.61 to 0.68 in
       run 07)
   * - setup and hold of every budgeted port from the shift models, under
       the budgets of the configuration's shift mode file
     - slack of -0.10 ns or better at every corner
   * - corner order of the shift models, as for the func models
     - at most 0.90 times the next slower corner's
   * - each shift model differs from the func model of its corner in some
       arc, so that no func model stands under a shift name
     - any difference
   * - speed grade 130: the rules of revision C, and its LEF against
       revision C's (size, every signal pin's shapes, the supply shapes)
     - exact
   * - speed grade 130: core_clk insertion of the slow model against
       revision C's slow model
     - 0.05 ns
   * - manifest sums against the files
     - exact

Every set holds the timing models of both modes. The base's and revision
B's models of mode shift were added in release 1.6.1 from their released
layouts, which did not change, and every other file of their sets equals
the one written from run 13's layout, but for the dates in the GDS
headers (run 14). Both mode files hold scan_en and test_mode by case
analysis (low in func, high in shift), so neither mode's models carry arcs
for them, and a top must hold them static in the same way.

2.1 Port timing of the base and revision B
------------------------------------------

The worst port slack of the base's and revision B's sets, read by the views
check from each timing model under the budgets of its own mode file, is
given below (run 14). Mode func runs core_clk at 8.70 ns and ring_clk at
50 ns, and mode shift runs both at 40 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Set, corner
     - Mode
     - Worst setup (ns)
     - Port group
     - Worst hold (ns)
     - Port group
   * - base, slow
     - func
     - +1.123
     - syn_* inputs
     - +0.503
     - ring_* inputs
   * - base, slow
     - shift
     - +18.921
     - wt_* inputs
     - +0.503
     - ring_* inputs
   * - base, typ
     - func
     - +2.675
     - syn_* inputs
     - +0.292
     - ring_* outputs
   * - base, typ
     - shift
     - +20.029
     - wt_* inputs
     - +0.292
     - ring_* outputs
   * - base, fast
     - func
     - +3.417
     - wt_* inputs
     - +0.170
     - ring_* outputs
   * - base, fast
     - shift
     - +20.632
     - wt_* inputs
     - +0.170
     - ring_* outputs
   * - revision B, slow
     - func
     - +1.335
     - syn_* inputs
     - +0.503
     - ring_* inputs
   * - revision B, slow
     - shift
     - +17.995
     - syn_* outputs
     - +0.503
     - ring_* inputs
   * - revision B, typ
     - func
     - +2.802
     - syn_* inputs
     - +0.292
     - ring_* outputs
   * - revision B, typ
     - shift
     - +18.712
     - syn_* outputs
     - +0.292
     - ring_* outputs
   * - revision B, fast
     - func
     - +3.417
     - wt_* inputs
     - +0.170
     - ring_* outputs
   * - revision B, fast
     - shift
     - +19.093
     - ct_* inputs
     - +0.170
     - ring_* outputs

Hold does not depend on the period, so both modes give the same hold slack.
The shift models keep the func models' tree delays. In both sets and both modes
the fast model's tree delays are 0.69 times the typical model's and the
typical model's 0.63 to 0.64 times the slow model's, and clock-to-output
runs 0.65 to 0.68 and 0.61 to 0.63 times the next slower corner's.

3. Pins and supplies
====================

The signal pins lie on Metal2 to Metal5 on the edges given in the design
specification (section 6.4): core_clk, core_rst_n, ct_* and seq_* on the
west edge, wt_* on the north edge, syn_* on the east edge (north in
revision B), and ring_*, test_mode and scan_* on the south edge. No signal
of the block runs above Metal5.

The supply pins are the vertical TopMetal1 straps of VDD (56 shapes) and
VSS (55 shapes) at a pitch of 50.4 um. The top joins them from TopMetal2
with TopVia2 only. TopMetal2 is free over the whole block.

The static IR drop limit is 3% per rail. The block's own drop, measured
by sign-off from its TopMetal1 pins held at the ideal supply, is 0.116% on
VDD and 0.136% on VSS at the sustained workload (94.1 mW at the typical
corner). The top's drop from its pads down to those pins adds to it, so
the top's grid may take at most 2.86% of the rail at the block's pins.

4. Fill and keep-outs
=====================

The GDS carries no metal or active fill. The top's fill and its density
check must cover the block area on every layer, at the spacing to existing
shapes that the kit's fill rules give. The SRAM macros are complete as the
kit delivers them, so the top places no fill inside their outlines. The top
routes no signal over the block on Metal1 to TopMetal1, and uses TopMetal2
above it for its own supply straps and signals.

The kit's full DRC deck with its extra rules reports 4,608 Metal1 pin
off-grid markers and 6 M2.c1 markers inside the SRAM macros as the kit
delivers them, and none elsewhere in the block (run 06 by hand, run 07
through ``make drc_extra``, and run 08 on revision C with its fix cells and
spares). A top that runs the extra rules meets the same markers in
every instance of these macros.

5. Clocks
=========

core_clk enters at the southwest corner of the west edge and ring_clk on
the south edge. The figures that the top needs to balance its own tree
against the block are given below, for core_clk at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Value
     - Source
   * - insertion delay, pin to register clock pins, mean
     - 2.698 ns
     - clock check
   * - skew between registers
     - 0.429 ns
     - clock check
   * - insertion delay in the slow timing model
     - 2.657 ns
     - views check
   * - mean clock arrival at the registers as sign-off reads it
     - 2.384 ns
     - sign-off

The clock check extracts the routed layout in the place-and-route tool and
reads the arrival at every register and macro clock pin. It scales
resistance and capacitance by 1.12 at the slow corner, where the views and
sign-off scale capacitance alone, so its insertion reads about 0.04 ns
above the timing model's. The limits are
3.0 ns of insertion and 0.6 ns of skew. The two clocks are asynchronous in
function and come from one source in mode shift, where they are timed
together at 40 ns.

6. Resets
=========

Each clock has its own reset, asserted asynchronously and released through
a two-flop synchronizer, which test_mode bypasses. The Marcy-SYN interface
specification (section 4) gives the full effect of each reset. The minimum
length and what each reset clears are summarized below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum low time
     - Clears
   * - core_rst_n
     - 4 core_clk cycles
     - both ciphertext buffers, the key valid flag, accepted starts, the
       pipeline, the result store, the syndrome stream, ERR and DONE_CNT.
       Memory contents are kept. The first transfer can take place at the
       third rising edge of core_clk after release.
   * - ring_rst_n
     - 4 ring_clk cycles
     - the ring node and the ring-domain registers, CTRL to 0x01. The
       ring master waits 4 ring_clk cycles after release and keeps
       ring_i_valid low for one more cycle before the first byte.

In the base and in revision B, a core reset alone can cut a status
snapshot that the ring domain has already sampled, so a ring read of
STATUS, ERR or DONE_CNT in the first 16 ring_clk cycles after core_rst_n
rises may return bits from before and after the reset (Marcy-SYN interface
specification, section 5.2). Software on the ring should read these
registers after that window. A formal proof of the handshake shows this
case, and it is a known limitation of release 1.0. Revision C removes it
(section 10). Revision D reports its stepping in a register, from which
software can choose its read rule (section 14.1).

7. Scan
=======

Scan is inserted in the layout. The eight chains run from scan_in[k] to
scan_out[k] on the south edge, and each holds 747 flops. Chain 0 passes
from one clock domain to the other twice and holds two lockup latches
(sg13g2_dllrq_1) there. For shift, the tester holds test_mode and scan_en
high and clocks core_clk and ring_clk from one source at 40 ns (25 MHz).
In function, test_mode and scan_en are held low, and each scan_out pin
follows the last flop of its chain, which the top must ignore. The
scan shift check shifts a pattern through every chain of the routed
netlist in the simulator.

8. Budgets and exceptions
=========================

Port delays count from the mean arrival of the port's clock at the block's
registers. The budgets that the top must meet are given below, as a share
of the port's clock period. Revision B changes the stream and ciphertext
budgets (section 9.2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay
     - Output delay
   * - ct_*, seq_start, seq_done
     - 40%
     - 40%
   * - wt_*
     - 45%
     - 40%
   * - syn_*
     - 40%
     - 45%
   * - ring_*
     - 40% of 50 ns
     - 40% of 50 ns
   * - scan_*, test_mode, scan_en
     - 40% of 40 ns
     - 40% of 40 ns

Every port is buffered inside the block. Inputs are characterized with an
sg13g2_buf_4 driver and outputs with a load of 20 fF.

The constraints hold 14 timing exceptions with 1,042 excepted endpoints
(run 05 and run 06 alike), and 1,052 in revision C, whose new reset
synchronizer adds reset pins under the reset ports' bound (run 08). The Marcy-SYN design specification, section
5.1, lists each with its mode, endpoints and reason. They fall into four
groups, which are the same in every revision.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Exception
     - Modes
     - Endpoints
   * - test_mode and scan_en held by case analysis
     - func, shift
     - none
   * - reset ports: 8.70 ns bound and no hold relation
     - func, shift
     - 6 in func, 479 in shift
   * - synchronizer first stages: 8.70 ns bound and no hold relation
     - func
     - 2 for each clock
   * - handshake data and lockup latches between the clocks: 8.70 ns
       bound and no hold relation
     - func
     - 30 and 2

Each bound and its hold cut are counted as two exceptions. No exception
lies inside one clock.

9. Revision B
=============

Revision B is the second stepping of Marcy-SYN. It differs from the base at
the syndrome stream alone: the stream's 55 pins stand on the north edge, and
the stream and the ciphertext intake have larger budgets. The outline,
every other pin, the supply pins, the clock tree and the function are those
of the base. Revision B has its own layout, netlist and timing views, which
the top uses in the same way as those of the base.

9.1 Stream pins
---------------

The stream pins lie on the north edge of the die between x 2,156 and
2,620 um in die coordinates, which is x 2,146 to 2,610 um from the core's
southwest corner at (10.08, 11.34). They are placed in bit order from west
to east: syn_valid, syn_ready and syn_last, then syn_data[0] to
syn_data[51]. Each output is driven by a buffer in the top row of cells
directly below its pin, in the same order, so the port nets rise straight
to their pins and no two of them cross. The order also keeps the beat's four
syndromes together, s_4k in syn_data[12:0] at the west end up to s_4k+3 in
syn_data[51:39] at the east end, so the solver above can take them without
crossing either.

Every pin is 0.20 um wide and 0.72 um deep, on Metal2 and Metal4 in turn
like the key-setup pins of the same edge, with its centre at y 1,832.94 um.
The pins are listed below from west to east, with the x of each centre in
die coordinates.

========  ==============  ======  ============
Position  Port            Layer   x (um)
========  ==============  ======  ============
1         syn_valid       Metal2   2,160.48
2         syn_ready       Metal4   2,168.64
3         syn_last        Metal2   2,177.28
4         syn_data[0]     Metal4   2,185.44
5         syn_data[1]     Metal2   2,194.08
6         syn_data[2]     Metal4   2,202.72
7         syn_data[3]     Metal2   2,210.88
8         syn_data[4]     Metal4   2,219.52
9         syn_data[5]     Metal2   2,227.68
10        syn_data[6]     Metal4   2,236.32
11        syn_data[7]     Metal2   2,244.48
12        syn_data[8]     Metal4   2,253.12
13        syn_data[9]     Metal2   2,261.76
14        syn_data[10]    Metal4   2,269.92
15        syn_data[11]    Metal2   2,278.56
16        syn_data[12]    Metal4   2,286.72
17        syn_data[13]    Metal2   2,295.36
18        syn_data[14]    Metal4   2,303.52
19        syn_data[15]    Metal2   2,312.16
20        syn_data[16]    Metal4   2,320.80
21        syn_data[17]    Metal2   2,328.96
22        syn_data[18]    Metal4   2,337.60
23        syn_data[19]    Metal2   2,345.76
24        syn_data[20]    Metal4   2,354.40
25        syn_data[21]    Metal2   2,362.56
26        syn_data[22]    Metal4   2,371.20
27        syn_data[23]    Metal2   2,379.84
28        syn_data[24]    Metal4   2,388.00
29        syn_data[25]    Metal2   2,396.64
30        syn_data[26]    Metal4   2,404.80
31        syn_data[27]    Metal2   2,413.44
32        syn_data[28]    Metal4   2,421.60
33        syn_data[29]    Metal2   2,430.24
34        syn_data[30]    Metal4   2,438.88
35        syn_data[31]    Metal2   2,447.04
36        syn_data[32]    Metal4   2,455.68
37        syn_data[33]    Metal2   2,463.84
38        syn_data[34]    Metal4   2,472.48
39        syn_data[35]    Metal2   2,481.12
40        syn_data[36]    Metal4   2,489.28
41        syn_data[37]    Metal2   2,497.92
42        syn_data[38]    Metal4   2,506.08
43        syn_data[39]    Metal2   2,514.72
44        syn_data[40]    Metal4   2,522.88
45        syn_data[41]    Metal2   2,531.52
46        syn_data[42]    Metal4   2,540.16
47        syn_data[43]    Metal2   2,548.32
48        syn_data[44]    Metal4   2,556.96
49        syn_data[45]    Metal2   2,565.12
50        syn_data[46]    Metal4   2,573.76
51        syn_data[47]    Metal2   2,581.92
52        syn_data[48]    Metal4   2,590.56
53        syn_data[49]    Metal2   2,599.20
54        syn_data[50]    Metal4   2,607.36
55        syn_data[51]    Metal2   2,616.00
========  ==============  ======  ============

The east edge between y 1,230 and 1,730 um holds no pins in revision B.

9.2 Budgets
-----------

The budgets of the stream and of the ciphertext intake are given below, as
shares of the core clock period (8.70 ns in mode func and 40 ns in mode
shift). All other ports keep the budgets of the base.

==========================================  ========  ==========
Ports                                       Base      Revision B
==========================================  ========  ==========
syn_valid, syn_last, syn_data (outputs)     45%       50%
ct_valid, ct_last, ct_data (inputs)         40%       50%
syn_ready (input)                           40%       40%
==========================================  ========  ==========

The budgets count from the mean clock arrival at the block's registers, as
for the base. The sign-off limits of revisions B, C and D hold the two 50%
rows, so sign-off's constraint check fails any of the three whose mode file
gives these ports a smaller budget.

9.3 Drive and views
-------------------

Every stream output is driven by an sg13g2_buf_4 below its pin, which is fed
from the output register with no logic between them. A hold buffer that the
base placed on such a path stays in it. syn_ready enters through the same
cells as in the base. make eco_b writes the layout, netlist and parasitics
of revision B, and make views_b its views, which make handoff copies into
build/handoff/marcy_syn_b.

9.4 Change from the base
------------------------

Revision B is an ECO on the routed base. Sign-off compares its layout with
the base and holds the ports other than the stream, the outline, the clock
tree, the logic and the placement of every base cell. The result of that
comparison is given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Result
   * - ports, outline, clock tree, logic, placement
     - no change (all five kept)
   * - cells added
     - 54 sg13g2_buf_4, one under each stream output
   * - cells resized, moved, removed
     - 0, 0, 0
   * - nets rerouted
     - 109

10. Revision C
==============

Revision C is the third stepping of Marcy-SYN and is released as 1.1. It has
the pins, budgets, outline, supply pins and clock tree of revision B, and
differs from it in the status snapshot crossing and in a set of spare
cells. Its views are those of section 2 with the shift-mode timing models
added, and make eco_c and make views_c write them.

10.1 Change
-----------

In the base and in revision B the core reset also resets the core side of
the handshake that carries STATUS, ERR and DONE_CNT to the ring domain. In
revision C that side is reset by ring_rst_n through a reset synchronizer of
core_clk, with the same test_mode bypass as the other two, and the core
reset does not act on it. A core reset can then no longer cut a snapshot,
and the snapshot register is never written in a ring_clk cycle in which the
ring domain may capture it. Every read of the three registers returns the
value that they held together at one core_clk edge, or 0x00. The
snapshots go on during a core reset and carry the reset values, and a core
reset of the minimum 4 core_clk cycles can fall between two snapshots and
go unseen at the ring. The Marcy-SYN interface specification, section 5.2,
gives the read behaviour in full. A core reset that asserts within the
setup and hold window of the core_clk edge at which a snapshot is taken can
still mix that one snapshot, and this case is open.

For the top, ring_rst_n now also resets the two new registers
(u_status_reset) and the handshake's core side, and its minimum low time
and release are unchanged. In mode shift the new registers' reset follows
ring_rst_n directly. The new registers are not on a scan chain, so the
chains keep 747 flops each.

10.2 Change from revision B
---------------------------

Revision C is a functional ECO on the routed revision B. Sign-off compares
its layout with revision B and holds the ports, the pin order, the outline,
the placement of every revision B cell and the clock tree. The result of
that comparison is given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Result
   * - ports, pin order, outline, placement
     - no change
   * - clock tree
     - no clock buffer or gate added, removed, resized or moved. The two
       new registers are sinks of the existing leaf net
       clknet_leaf_5_clock_trunk_west_1_out, beside the registers that they
       reset, and the 40 spare flops have their clock pins tied low. Both
       are listed as exceptions of the comparison.
   * - cells added by the fix
     - 4: two sg13g2_dfrbpq_1, one sg13g2_mux2_1 (the test_mode bypass)
       and one sg13g2_tiehi
   * - spare cells added
     - 440 (section 10.3)
   * - cells resized, moved, removed
     - 0, 0, 0
   * - share of revision B's 39,882 cells added, resized or moved
     - 0.01% for the fix alone, 1.11% with the spares

10.3 Spare cells
----------------

The block holds 440 spare cells for later metal-only changes, in 40
clusters of eleven. Each cluster holds the cells below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Name
   * - sg13g2_inv_1
     - 2
     - spare_NN_inv_0, spare_NN_inv_1
   * - sg13g2_buf_1
     - 1
     - spare_NN_buf_2
   * - sg13g2_nand2_1
     - 1
     - spare_NN_nand2_3
   * - sg13g2_nor2_1
     - 1
     - spare_NN_nor2_4
   * - sg13g2_a21oi_1
     - 1
     - spare_NN_ao21_5
   * - sg13g2_xor2_1
     - 1
     - spare_NN_xor2_6
   * - sg13g2_mux2_1
     - 1
     - spare_NN_mux2_7
   * - sg13g2_sdfrbpq_1 (scan flop with reset)
     - 1
     - spare_NN_flop_8
   * - sg13g2_tielo
     - 2
     - spare_NN_tie_0, spare_NN_tie_1, driving the nets spare_NN_low_0
       and spare_NN_low_1

Every input of a spare, the flop's CLK, RESET_B, D, SCD and SCE pins
included, is tied low, and every output is open, so the spare flops hold
reset and are no sinks of the clock tree. The spares keep these names in
the netlist, the DEF and the GDS.

Clusters 0 to 23 lie on a grid of six columns and four rows over the core,
each moved onto the nearest cell row. Clusters 24 to 39 lie closer
together where a late fix is most likely, as the table below gives. The
run record of run 08 shows them on the layout.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clusters
     - Place (um from the die corner)
     - Near
   * - 0 to 5
     - y 215 to 291, x 237 to 2,520
     - grid row 1
   * - 6 to 11
     - y 680 to 847, x 245 to 2,530
     - grid row 2
   * - 12 to 17
     - y 1,100 to 1,168, x 283 to 2,522
     - grid row 3
   * - 18 to 23
     - y 1,508 to 1,599, x 372 to 2,523
     - grid row 4
   * - 24 to 29
     - x 200 to 287, y 185 to 257
     - the crossings, status and control by the ring pins
   * - 30 to 34
     - x 765 to 887, y 820 to 869
     - the pass scheduler
   * - 35 to 39
     - x 2,513 to 2,597, y 1,561 to 1,625
     - the syndrome stream stage by the stream pins

A metal-only change disconnects the spare's inputs from its tie net and
connects them and its output to the nets of the fix. A spare flop is
clocked from the leaf net of the nearest clock leaf buffer of its domain
(the clkbuf_leaf_* cells, whose output nets are named clknet_leaf_*), which
adds one sink to that net and leaves every clock buffer in place. Its reset
pin then joins the reset net of the registers beside it. The clock check
and the hold slack of the new paths must be read again after such a change,
and the flop stays off the scan chains unless the chains are stitched
again.

11. Speed grade 130
===================

Speed grade 130 is revision C at a core clock of 7.69 ns (130 MHz). It has
revision C's function, pins, outline, supply pins and spare cells, and was
synthesized and laid out afresh, so its cells, placement and clock tree
are its own. make grade_final builds it into build/marcy_syn_130, and make
views_130 and make handoff_130 write its views and its hand-off set
(section 2). Every figure below comes from run 09.

11.1 What is the same
---------------------

The items that the top shares between revision C and the grade are
listed below, with the views check's comparison.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Grade
     - Revision C
   * - die, LEF size
     - 2,736 x 1,833.3 um
     - the same
   * - signal pins (name, layer, shape, place, order)
     - 183 pins, 0 differ
     - the same
   * - supply pins on TopMetal1
     - 56 VDD and 55 VSS shapes, 0 differ
     - the same
   * - core_clk insertion, slow timing model
     - 2.678 ns
     - 2.657 ns (limit 0.05 ns apart)
   * - core_clk insertion, clock check (latest register)
     - 2.723 ns
     - 2.698 ns
   * - spare cells
     - 440 in revision C's 40 clusters, the same names and ties
     - 440

The grade's own tree came out about 0.05 ns earlier than revision C's, so
a buffer between the clock port and the first trunk buffer delays every
register alike. The spare cells were put at revision C's places before the
clock tree and then legalized: 169 of the 440 stand exactly at revision
C's place, half within 0.96 um of it, and none more than 19 um away. The flops among them have their clock tied low, as in
revision C, and stay off the scan chains.

11.2 What differs
-----------------

The period and every budget that follows it differ (design specification,
section 10.1). A top that runs the grade must use the grade's mode files,
marcy_syn_130_func.sdc and marcy_syn_130_shift.sdc, which set the period
to 7.69 ns and read revision B's. The one-period bounds of the crossings,
the hold register capture, the reset ports and the lockup paths are 7.69
ns in both modes. The differences the top sees are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Grade
     - Revision C
   * - core_clk period at slow
     - 7.69 ns
     - 8.70 ns
   * - worst port setup slack, slow func model (syn_ready at 40%)
     - +0.742 ns
     - +1.335 ns (run 08)
   * - power at the sustained workload, typical corner
     - 106.1 mW
     - 94.1 mW
   * - supply current at 1.2 V, typical
     - 88.5 mA
     - 78.5 mA (run 08)
   * - static IR drop in the block, VDD / VSS
     - 0.100% / 0.103%
     - 0.115% / 0.136% (run 08)
   * - share of the 3% left to the top's grid
     - 2.89%
     - 2.86%
   * - worst setup / hold slack inside the block (sign-off)
     - +0.137 / +0.108 ns
     - +0.931 / +0.076 ns (run 08)

The grade draws 13% more current, yet its worst drop is lower, because
its densest cluster of cells stands elsewhere than revision C's. A top
that takes either part in the same place should hold its grid to the
smaller share, 2.86%.

The timing models differ too. A top that balanced its tree to revision C
sees the grade's registers 0.021 ns later in the slow model, which is
within the 0.05 ns that the views check allows.

11.3 Read ports
---------------

The grade's limit is the SRAM read path (design specification, section
10.2). The flow puts a buffer in front of each macro read port's clock pin
and chooses its cell and place, so that the port's capture registers are
clocked 0 to +0.1 ns after the macro. These buffers, named
clock_macro_*, and the root buffer clock_trunk_root_pad are part of the
clock tree. A change of the grade by metal ECO must leave them in place
and read the clock check's local targets again.

12. Compact derivative
======================

The compact derivative is revision C at the base's core clock of 8.70 ns in
a die of 2,476.8 x 1,663.2 um (4,119,414 um^2), 17.9% smaller than the
base's. It has revision C's function, registers and spare mix, the base's
mode files and port budgets, and the base's pin edges, with the pins of
each edge in the base's order. Its layout and clock tree are its own. make
compact_final builds it into build/marcy_syn_compact, and make
views_compact and make handoff_compact write its views and its hand-off
set (section 2). The abstract, netlist and models keep the block's name,
marcy_syn. Every figure below comes from run 10.

12.1 Pins and supplies
----------------------

Every signal pin keeps the base's layer and shape, 0.20 um wide and
0.72 um deep, and each interface moves along its edge as one group. The
pin places are listed below, in um from the die's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Interface
     - Edge
     - Derivative
     - Base
   * - core_clk, core_rst_n
     - west
     - y 70.56
     - y 70.56
   * - seq_start, seq_done
     - west
     - y 341.88 to 370.44
     - the same
   * - ct_*
     - west
     - y 582.96 to 590.52
     - the same
   * - wt_*
     - north
     - x 39.84 to 81.12
     - x 348.48 to 389.76
   * - syn_*
     - east
     - y 1,561.56 to 1,603.56
     - the same
   * - ring_*
     - south
     - x 29.76 to 58.56
     - x 135.36 to 164.16
   * - test_mode, scan_*
     - south
     - x 990.72 to 1,125.12
     - x 165.12 to 299.52

Along each edge the pins stand in the base's order, and pins that share a
place in the base share it here, on Metal2 and Metal4 or on Metal3 and
Metal5 in turn. The supply pins are the vertical TopMetal1 straps of VDD
(49 shapes) and VSS (48 shapes) at the base's pitch of 50.4 um, joined from
TopMetal2 as in section 3.

12.2 Clock, current and drop
----------------------------

The figures that the top needs are given below, against revision C's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Derivative
     - Revision C
   * - core_clk insertion, clock check at slow (latest register)
     - 2.481 ns
     - 2.698 ns
   * - skew between registers, clock check at slow
     - 0.344 ns
     - 0.429 ns
   * - core_clk insertion, slow timing model
     - 2.442 ns
     - 2.657 ns
   * - core_clk late tree, typ and fast timing models
     - 1.500 ns, 1.056 ns
     - \-
   * - power at the sustained workload, typical corner
     - 93.8 mW
     - 94.1 mW
   * - supply current at 1.2 V, typical
     - 78.1 mA
     - 78.5 mA
   * - static IR drop in the block, VDD / VSS
     - 0.115% / 0.079%
     - 0.115% / 0.136%
   * - share of the 3% left to the top's grid
     - 2.88%
     - 2.86%

The derivative's tree is about 0.2 ns shorter than revision C's, because
its farthest sinks lie 0.4 mm nearer the clock pin. A top that was
balanced to revision C's insertion must be balanced again, and every
boundary path moves by the difference. The timing models give the arrival
of each port's clock, so a top that reads them needs no other change.

12.3 Fill, keep-outs and scan
-----------------------------

Fill, keep-outs and TopMetal2 are as in section 4, over the smaller die.
The eight scan chains hold revision C's flops, the two status synchronizer
registers included, and the 40 spare flops stay off them with their clock
tied low, as in revision C (section 10.3). The spare clusters lie at new
places, listed in the derivative's DEF under the names spare_*.

13. Low-power revision
======================

The low-power revision, marcy_syn_lp, is revision C's function at its
ports, cycle for cycle, in revision C's footprint at 8.70 ns, with clock
gates on the register groups that hold and a result store that is
addressed in place (design specification, section 12). It keeps revision
C's ports, pins, pin order, outline, supply pins, spare cells, port
budgets and latency, and its mode files are revision C's, so the top takes
it in revision C's place with no change. The abstract, netlist and models
keep the block's name, marcy_syn. make lp_final builds it into
build/marcy_syn_lp, and make views_lp and make handoff_lp write its views
and its hand-off set (section 2); the views check holds its abstract, its
supply pins and its slow model's insertion delay to revision C's. Every
figure below comes from run 11, the sign-off run that signed off revision
C and the low-power revision side by side.

13.1 Clock, current and drop
----------------------------

The figures that the top needs are given below, against revision C's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Low-power revision
     - Revision C
   * - core_clk insertion, clock check at slow (latest register)
     - 2.675 ns
     - 2.698 ns
   * - skew between registers, clock check at slow
     - 0.391 ns
     - 0.429 ns
   * - core_clk insertion, slow timing model
     - 2.633 ns
     - 2.657 ns
   * - power at the sustained workload, typical corner, sign-off
     - 77.4 mW
     - 94.1 mW
   * - supply current at 1.2 V, typical, sign-off
     - 64.5 mA
     - 78.5 mA
   * - static IR drop in the block, VDD / VSS
     - 0.110% / 0.255%
     - 0.115% / 0.136%
   * - share of the 3% left to the top's grid
     - 2.74%
     - 2.86%

The worst VSS point lies at the tap buffer of the array's clock gate,
which drives a branch of 624 registers from one place, so the block's own
drop is higher than revision C's although it draws 14 mA less. A top that
takes either revision in the same place should hold its grid to the
smaller share, 2.74%. The timing models' late tree is 1.589 ns at typ and
1.093 ns at fast, against revision C's 1.606 and 1.103 ns, so a top
balanced to revision C sees the revision's registers up to 0.024 ns
earlier at slow, within the 0.05 ns that the views check allows. The power
and current of the table are sign-off's, and section 13.2 gives the figures
that the top should budget with.

13.2 Power by group
-------------------

Sign-off's power on the sustained workload is given below by group, for
both revisions from the same sign-off run (run 11), as the project's power
breakdown (scripts/power_breakdown.py) reads sign-off's per-instance
table.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Revision C
     - Low-power
     - Budget
   * - SRAM macros
     - 36.2 mW
     - 36.2 mW
     - 36.2 mW
   * - registers
     - 34.0 mW
     - 17.4 mW
     - 17.5 mW
   * - clock buffers, inverters and gates
     - 9.6 mW
     - 7.9 mW
     - 8.0 mW
   * - combinational, repair and hold buffers included
     - 14.3 mW
     - 15.9 mW
     - 16.3 mW
   * - total
     - 94.1 mW
     - 77.4 mW
     - at most 80.0 mW

The saving lies in the registers, which are clocked only in a cycle that
loads them, and in the clock tree below the gates. The macros see the same
accesses in every cycle as in revision C (the lockstep check compares
every macro input pin), so their figure does not move.

Sign-off's macro figure does not follow the accesses that the design
makes. Its analysis weighs each power condition of a macro's clock pin by
the product of the duties of the pins in that condition, taken as
independent. Weighed in the same way, the 14 macros come to 35.3 mW, within
1 mW of sign-off's figure. The banks differ most, because each of a bank's
two ports is enabled in 54% of the cycles and the analysis takes those
duties as independent rather than as the accesses that happen. Run 11 also
took each macro's access count from the lockstep check and multiplied it
by the typical Liberty's energy per access (36.0 pJ for a read and 42.3 pJ
for a write at a bank port), with idle cycles and leakage added, over the
workload's 164,277 ns. The workload makes 10,240 reads and 10,240 writes
in each bank, 5,120 reads and 512 writes in each weight buffer and 2,560 of
each in each ciphertext buffer.

The low-power revision's power and supply current by both ways are given
below. Both come from run 11, the first column from its sign-off and the
second from its lockstep access counts. The total by access counts is
sign-off's total with the macros' 36.2 mW replaced by their 51.0 mW, and
each current is the total divided by 1.2 V.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Sign-off
     - Access counts
   * - banks (8)
     - 22.2 mW
     - 39.1 mW
   * - weight buffers (4)
     - 12.3 mW
     - 10.4 mW
   * - ciphertext buffers (2)
     - 1.7 mW
     - 1.5 mW
   * - SRAM macros, all 14
     - 36.2 mW
     - 51.0 mW
   * - every other group
     - 41.2 mW
     - 41.2 mW
   * - total at the sustained workload, typical corner
     - 77.4 mW
     - 92.2 mW
   * - supply current at 1.2 V, typical
     - 64.5 mA
     - 76.8 mA

A top should budget its supply and its grid with the access-count figures,
92.2 mW and 76.8 mA. They are the higher of the two, and they follow the
Liberty's own energy for each access that the design makes. Sign-off's
figure of 77.4 mW is the one that sign-off reports, and the power goal of
80.0 mW is judged on it. The block's own drop in section 13.1 was analysed
at sign-off's figure only.

Revision C's macros see the same inputs in every cycle and take the same
36.2 mW in sign-off, so by access counts its 94.1 mW and 78.5 mA would
rise by the same 14.8 mW and 12.3 mA. That figure of revision C was
inferred in this way and not computed on its own. A comparison of the
two revisions must take both figures in the same way.

13.3 Scan, clock gates and spares
---------------------------------

Every register is on the eight scan chains, as in revision C, eight chains of 781 flops against revision C's 747 and 748.
The chains take more flops because the store's row selects are new
registers; the ports, the scan enable's budget and the shift mode file are
revision C's. Each of the 94 clock gates is the kit's gate with a test
enable, driven from scan_en, so every gated register shifts whenever
scan_en is high, whatever the gate's enable; the top drives scan_en as
for revision C. In mode func the gates open only in a cycle that loads
their group, so the block's current changes more from cycle to cycle than
revision C's. Sign-off and these notes give the static drop only; no
dynamic drop was analysed. The 440 spare cells are revision C's set in
its 40 clusters, with the same names and cells: 283 stand exactly at
revision C's place and none more than 16 um away. Their flops have the
clock tied low and stay off the chains.

14. Revision D
==============

Revision D (marcy_syn-d) is the fourth stepping of Marcy-SYN and is
released as 1.5. It is revision C with one read-only register, REV, at
ring address 0x07, which returns the stepping number. The register is made
from revision C's spare cells by a metal-only change. The pins, pin order,
outline, supply pins, clock tree, port budgets, mode files and every other
port behaviour are revision C's. The tree is frozen, so the slow timing
model's core_clk insertion stays at revision C's 2.657 ns. A top takes
revision D in revision C's place.

14.1 REV register
-----------------

REV is given below in the form of the register map of the Marcy-SYN
interface specification, section 5.2.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 10 54

   * - Address
     - Name
     - Access
     - Value
     - Bits
   * - 0x07
     - REV
     - ro
     - 0x04
     - stepping number (base 1, B 2, C 3, D 4)

A write to 0x07 has no effect, and the unused addresses begin at 0x08. The
eight-macro derivative has the same register (section 15). In every other
configuration 0x07 is unused and reads 0x00.

Software reads REV to choose how it reads STATUS, ERR and DONE_CNT after a
core reset. The rule for each value is given below.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - REV
     - Configuration
     - Reads of STATUS, ERR and DONE_CNT after a core reset
   * - 0x04
     - revision D, eight-macro derivative
     - no earlier than 8 ring_clk plus 8 core_clk cycles after core_rst_n
       rises (about 470 ns with ring_clk at 50 ns and core_clk at
       8.70 ns), or twice at least that far apart until the two values
       agree
   * - 0x00
     - every other configuration
     - no earlier than 16 ring_clk cycles after core_rst_n rises
       (section 6)

REV 0x04 means revision C's snapshot crossing (section 10.1). A core reset
can no longer cut a snapshot, but one that asserts within the setup and
hold window of the core_clk edge that takes a snapshot can still mix that
one snapshot. The next snapshot is whole and crosses within 8 ring_clk plus
8 core_clk cycles. Two reads closer together than that can return the same
mixed snapshot, so they do not confirm each other. A read of 0x00 does not
tell the base and revision B from the later configurations, and software
then keeps the base's rule, which holds in all of them. The case of the
mixed snapshot stays open in revision D, as in revision C.

14.2 Change from revision C
---------------------------

The ring node gains REV from nine of revision C's spare cells (section
10.3) and metal. Four nor2 and four nand2 decode reg_addr equal to 0x07
together with the forwarding stage's replace flag into rev_select_n, which
is low in the cycle that forms a read frame's reply. One mux2 is placed at
input A of u_ring_node._107_, the NAND gate whose output is bit 2 of the
next ring byte. It passes the gate's old input on A1 while rev_select_n is
high, and its A0 input, which stays on the spare's tie-low net, while it is
low. The NAND then drives bit 2 high, and a read of 0x07 returns 0x04. No
cell is added, removed, resized or moved, so the base layers, the clock
tree and the scan chains are revision C's.

The spares used are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Spare
     - Cell
     - Inputs and output
   * - spare_27_nor2_4
     - nor2
     - reg_addr[7], reg_addr[6] to rev_addr_7_6_clear
   * - spare_28_nor2_4
     - nor2
     - reg_addr[5], reg_addr[4] to rev_addr_5_4_clear
   * - spare_26_nand2_3
     - nand2
     - rev_addr_7_6_clear, rev_addr_5_4_clear to rev_addr_7_4_any
   * - spare_26_nor2_4
     - nor2
     - rev_addr_7_4_any, reg_addr[3] to rev_addr_7_3_clear
   * - spare_27_nand2_3
     - nand2
     - reg_addr[2], reg_addr[1] to rev_addr_2_1_set_n
   * - spare_28_nand2_3
     - nand2
     - reg_addr[0], stage_replace_q to rev_addr_0_read_n
   * - spare_29_nor2_4
     - nor2
     - rev_addr_2_1_set_n, rev_addr_0_read_n to rev_addr_2_0_read
   * - spare_29_nand2_3
     - nand2
     - rev_addr_2_0_read, rev_addr_7_3_clear to rev_select_n
   * - spare_28_mux2_7
     - mux2
     - A0 on spare_28_low_0, A1 from u_ring_node._024_, S from
       rev_select_n, to input A of u_ring_node._107_

The connections are the table eco/rev_d/spare_map.tsv, which the ECO
checks against revision C's database before it changes anything.

The mask layers that differ from revision C's, as the layer comparison
reports them, are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - GDS layer
     - Name
     - Shapes in revision C
     - Shapes in revision D
   * - 8/0
     - Metal1
     - 9,213,607
     - 9,213,616
   * - 19/0
     - Via1
     - 3,905,647
     - 3,905,656
   * - 10/0
     - Metal2
     - 5,069,811
     - 5,069,900
   * - 29/0
     - Via2
     - 1,944,777
     - 1,944,819
   * - 30/0
     - Metal3
     - 1,873,091
     - 1,873,157

The other 31 layers and datatypes of the GDS, every base layer, the pin and
text datatypes of Metal1 to Metal3, and Via3 to TopMetal1 among them, equal
revision C's. A stepping from revision C to revision D therefore needs five
new masks: Metal1, Via1, Metal2, Via2 and Metal3. The Metal1 shapes are the
via enclosures at the cell pins, since no wire runs on Metal1.

14.3 Later steppings
--------------------

A later stepping changes REV in the same way and keeps the decode. Each
bit that it sets takes one spare mux2 on that bit's path, with A0 on a
spare tie-low net and its select from the same decode, and the metal to
connect it. For each bit that it clears, the gate that set the bit is taken
out of the path and its freed inputs are connected to a spare tie net, as
the inputs of every unused spare are, rather than left open.

The spares that revision D leaves in clusters 24 to 29, by the ring pins
(section 10.3), are given below by kind.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Cell
     - In revision C
     - Left in revision D
     - Clusters with one left
   * - inv
     - 12
     - 12
     - 24 to 29, two each
   * - buf
     - 6
     - 6
     - 24 to 29
   * - nand2
     - 6
     - 2
     - 24, 25
   * - nor2
     - 6
     - 2
     - 24, 25
   * - a21oi
     - 6
     - 6
     - 24 to 29
   * - xor2
     - 6
     - 6
     - 24 to 29
   * - mux2
     - 6
     - 5
     - 24, 25, 26, 27, 29
   * - scan flop
     - 6
     - 6
     - 24 to 29

Each of clusters 24 to 29 keeps its two tie-low cells, and the other 34
clusters over the core are untouched.

14.4 Sign-off
-------------

The sign-off figures of revision D are given below against revision C's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run 12)
     - Revision C
     - Revision D
   * - setup slack at slow, func and shift
     - +0.931 and +1.520 ns
     - +0.931 and +1.520 ns
   * - hold slack at fast, func and shift
     - +0.076 and +0.076 ns
     - +0.076 and +0.076 ns
   * - power on the sustained workload, typical corner
     - 94.149 mW
     - 94.149 mW
   * - supply current at 1.2 V
     - 78.5 mA
     - 78.5 mA
   * - static IR drop, VDD and VSS
     - 0.115% and 0.136%
     - 0.115% and 0.136%
   * - wire length
     - 3,562,819 um
     - 3,563,597 um
   * - cells added, removed, resized and moved
     - \-
     - 0, 0, 0 and 0
   * - nets routed again
     - \-
     - 27

Sign-off's frozen check held revision D to revision C's base layers, clock
tree, ports, pins, pin order and outline and to its wiring on Metal4, Via3,
Metal5, Via4, TopVia1 and TopMetal1, with no exception. Run record 12
gives the verdicts and the checks of the change.

The ring path that the change lengthens, into bit 2 of the ring byte
(u_ring_node.ring_o_data[2]), is given below in two timings. The ECO's
figures come from its own extraction with all corners loaded in one
session (run 12). Sign-off's come from the parasitics of each
configuration's own sign-off run, read one corner a session on the routed
database (make d_ring_paths, run 14). ring_clk runs at 50 ns in func and
40 ns in shift.

.. list-table::
   :header-rows: 1
   :widths: 22 18 15 15 15 15

   * - Check
     - Mode
     - Revision C, ECO
     - Revision D, ECO
     - Revision C, sign-off
     - Revision D, sign-off
   * - setup at slow
     - func
     - +47.12 ns
     - +46.95 ns
     - +47.081 ns
     - +46.914 ns
   * - setup at slow
     - shift
     - +37.12 ns
     - +36.95 ns
     - +37.081 ns
     - +36.914 ns
   * - hold at fast
     - func
     - +0.26 ns
     - +0.32 ns
     - +0.252 ns
     - +0.306 ns
   * - hold at fast
     - shift
     - +0.26 ns
     - +0.32 ns
     - +0.252 ns
     - +0.306 ns

Both timings agree within 0.04 ns and give the same change, -0.17 ns of
setup and +0.05 to +0.06 ns of hold. In both, the worst setup path into the
bit starts at u_cfg_regs.age_q[0], and the worst hold path starts at
u_ring_node.stage_data_q[2] in revision C and at u_status_sync.dst_data[18]
in revision D.

15. Eight-macro derivative
==========================

The eight-macro derivative, marcy_syn_1k, has revision D's function and
registers on the kit's 1,024-word macros, at two layers per pass and the
base's core clock of 8.70 ns, in a die of 2,326.56 x 1,557.36 um
(3,623,291 um^2), 28% smaller than the base's. It takes 4,096 cycles per
ciphertext against revision D's 1,536, within its ceiling of 4,200 (design
specification, section 14). make eight_final builds it into
build/marcy_syn_1k, and make views_1k and make handoff_1k write its views
and hand-off set (section 2). The abstract, netlist and models keep the
block's name, marcy_syn. Every figure below comes from run 13.

15.1 Telling it apart
---------------------

ID reads 0x5C and REV 0x04, as in revision D (section 14.1), and LAYERS
reads 0x02 where revision D reads 0x03. Firmware that must know which
block it drives reads LAYERS. The derivative's timing at the ports differs
from revision D's as listed below, and every other port behaviour is
revision D's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item, core_clk cycles
     - Derivative
     - Revision D
   * - interval between ciphertexts, back to back
     - 4,096
     - 1,536
   * - first syndrome beat after a start on an idle engine
     - 4,858
     - 2,299
   * - seq_done after a start on an idle engine
     - 4,922
     - 2,363

Cycles count as the Marcy-SYN interface specification, section 3, gives.
The buffer release, as ct_ready shows it, and the wait at the result store
are given in section 7.2 of that specification.

The key port holds wt_ready low while a start waits or its first pass
runs, as in revision D, and that first pass takes 1,024 cycles instead of
512. In the bench's key sweeps a key's first beat therefore waited up to
1,397 cycles, where revision D's waited 5.

15.2 Pins and supplies
----------------------

Every signal pin keeps the base's layer and shape, and each interface
moves along its edge as one group. The pin places are listed below, in um
from the die's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Interface
     - Edge
     - Derivative
     - Base
   * - core_clk, core_rst_n
     - west
     - y 70.56
     - y 70.56
   * - seq_start, seq_done
     - west
     - y 341.88 to 370.44
     - the same
   * - ct_*
     - west
     - y 582.96 to 590.52
     - the same
   * - wt_*
     - north
     - x 348.48 to 389.76
     - the same
   * - syn_*
     - east
     - y 1,451.52 to 1,493.52
     - y 1,561.56 to 1,603.56
   * - ring_*
     - south
     - x 29.76 to 58.56
     - x 135.36 to 164.16
   * - test_mode, scan_*
     - south
     - x 990.72 to 1,125.12
     - x 165.12 to 299.52

Along each edge the pins stand in the base's order. The supply pins are
the vertical TopMetal1 straps of VDD (46 shapes) and VSS (46 shapes) at
the base's pitch, joined from TopMetal2 as in section 3. Fill, keep-outs
and TopMetal2 are as in section 4, over the smaller die. The eight scan
chains hold 691 flops each, every flop that revision C scans, and the
spare clusters lie at new places, listed in the DEF under the names
spare_*.

15.3 Clock, current and drop
----------------------------

The figures that the top needs are given below, against revision C's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Derivative
     - Revision C
   * - core_clk insertion, clock check at slow (latest register)
     - 2.632 ns
     - 2.698 ns
   * - skew between registers, clock check at slow
     - 0.393 ns
     - 0.429 ns
   * - core_clk insertion, slow timing model
     - 2.597 ns
     - 2.657 ns
   * - core_clk late tree, typ and fast timing models
     - 1.561 ns, 1.063 ns
     - \-
   * - worst macro clock pin slew at slow
     - 0.117 ns
     - \-
   * - power at the sustained workload, typical corner
     - 74.1 mW
     - 94.1 mW
   * - supply current at 1.2 V, typical
     - 61.7 mA
     - 78.5 mA
   * - static IR drop in the block, VDD / VSS
     - 0.092% / 0.105%
     - 0.115% / 0.136%
   * - share of the 3% left to the top's grid
     - 2.89%
     - 2.86%

The read ports' capture registers are clocked 0.020 to 0.084 ns after
their macro's clock pin, so a top that adds skew at the block's clock pin
moves them all together and leaves these offsets as they are.

15.4 Power by group
-------------------

Sign-off's power of the derivative and of revision C in the same run, on
the sustained workload at the typical corner, is split by group below
(make power_1k).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Group, mW
     - Derivative
     - Revision C
   * - SRAM macros (8 and 14)
     - 31.77
     - 36.22
   * - registers
     - 22.16
     - 33.96
   * - clock buffers and gates
     - 8.25
     - 9.64
   * - combinational, repair and hold buffers included
     - 11.91
     - 14.33
   * - total
     - 74.08
     - 94.15

By unit, the folding unit falls from 17.94 to 8.18 mW, since its store
takes a group every second cycle, the weight memories and intake from
18.30 to 11.21 mW with two macros instead of four, and the array from
10.58 to 7.48 mW with two layers instead of three. The bank ports rise
from 26.57 to 27.34 mW with the larger macros. The energy per ciphertext
is the power times the interval, so the derivative takes about 2.1 times
revision C's energy for each ciphertext at the same clock.

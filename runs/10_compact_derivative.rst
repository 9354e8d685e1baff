.. ===========================================================================
.. 10_compact_derivative.rst - compact derivative, sign-off of all five
.. ===========================================================================

==========================================================================
Run 10: compact derivative and release 1.3
==========================================================================

Run 10 builds the compact derivative, revision C's RTL at the base's core
clock of 8.70 ns implemented afresh in a die of 2,476.8 x 1,663.2 um, and
signs off all five configurations. ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` ran from a fresh clone of commit 8a479da beside the project's
locked limits, with an empty build folder and an empty HOME, and took
91 min. The base, revision B, revision C and speed grade 130 were rebuilt
from their frozen inputs and repeated every recorded figure of run 09.

1. Verdicts
===========

The last lines of the five sign-off runs were::

    SIGNOFF OPEN marcy_syn (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn-b (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn-c (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn_130 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Each configuration is open on the mutant check alone, which is on the
pending list for each, and passes every other check. runs/signoff.csv came
out with the rows of the four released configurations unchanged and 14 new
rows of the derivative (commit c686168). Every own check passed::

    OWN CHECKS PASSED: model fourstate layers check-floorplan test_check_floorplan scan_shift scan_shift_bad clock_check clock_check_bad check_views check_views_bad paths paths_bad exceptions_check exceptions_bad proof_mutant14 proof_hs_sync proof_pass_sched drc_extra_bad proof_hs_sync_c
    GRADE OWN CHECKS PASSED: grade_clock_check clock_check_local_bad grade_floorplan grade_scan_shift grade_fourstate grade_equiv
    COMPACT OWN CHECKS PASSED: compact_clock_check check_floorplan_compact compact_floorplan_bad test_check_floorplan_compact compact_scan_shift compact_fourstate compact_equiv

The derivative's views, its hand-off set (19 files, manifest of commit
8a479da with a clean work tree) and its eleven bad sets passed in the same
run, as did the sets of the four released configurations.

The derivative's slack at each corner and mode, from sign-off, is given
below. Setup counts recovery and output checks, hold counts removal.

=========  ===========  ============  ============
Mode       Corner       Setup (ns)    Hold (ns)
=========  ===========  ============  ============
func       slow         +1.168        +0.246
func       typ          +2.789        +0.156
func       fast         +3.518        +0.109
shift      slow         +2.994        +0.246
shift      typ          +5.118        +0.156
shift      fast         +6.257        +0.109
=========  ===========  ============  ============

The main figures of the derivative against revision C are given below.

======================================  ===============  ===============
Figure                                  Revision C       Derivative
======================================  ===============  ===============
die (um)                                2,736 x 1,833.3  2,476.8 x 1,663.2
die area (um^2)                         5,015,909        4,119,414
core rows x sites                       479 x 5,658      434 x 5,118
setup slack, slow, func (ns)            +0.931           +1.168
hold slack, fast (ns)                   +0.076           +0.109
cells at synthesis                      30,274           30,274
placed cells                            40,312           40,447
cell area (um^2)                        718,564          719,916
utilization                             53.2%            64.9%
wire length (um)                        3,562,819        3,552,140
power, sustained workload (mW)          94.1             93.8
IR drop, worst rail                     0.136%           0.115%
bench cycles per ciphertext             1,536            1,536
mutants, all and control                24/30, 18/20     24/30, 18/20
======================================  ===============  ===============

The derivative's mutant draw is revision C's, with the same survivors (0,
1, 8, 14, 21 and 28, and 91 and 102 in the control draw), since its RTL
and bench are revision C's.

2. Outline
==========

The outline follows from revision C's cell area (design specification,
section 11.1). At 65% utilization, 718,564 um^2 of cells and 1,896,229
um^2 of macros need 4,023,000 um^2 of core. At 1.5 to 1 that is 433 rows
of 3.78 um (1,636.74 um) by 2,458 um. The macro stack, snapped so that
each facing pair's upper macro starts on a whole row, needs 1,635.30 um,
which 433 rows hold with 1.4 um to spare. The outline takes 434 rows
(1,640.52 um) and 5,118 sites (2,456.64 um), the widest core whose die
stays under 4,120,000 um^2 with the flow's inset of 10.08 and 11.34 um:
a die of 2,476.80 x 1,663.20 um, 4,119,414 um^2, at an aspect of 1.489.
The settings are in compact/settings.tcl, which the layout scripts read
after the base's, and the floorplan check confirms every figure on the
routed layout (make check_floorplan_compact)::

    pass die area 4,119,414 um2
    pass die aspect 1.489
    pass utilization 64.9 %
    pass bank channel at x 120, y 235 82.63 um, pins facing
    pass weight channel at x 377, y 1340 103.50 um, pins facing
    pass ciphertext pair in the weight rows, 12.32 um west of the weight block
    pass weight gap 120.32 um at x 1162 to 1282
    pass 183 signal pins on their edges and in the windows of the settings
    pass pin order: 4652 pin pairs on 4 edges as in the base
    pass no pin over any of 14 macros
    FLOORPLAN CHECK PASSED

The pins and spares come from compact/footprint.txt, written by
scripts/compact_plan.py from the base's final DEF and revision C's spare
set. Each interface keeps its pins and moves along its edge as one group
by a whole number of tracks: the weights by -308.64 um to stand above the
west strip, the ring by -105.60 um and the test pins by +825.60 um. The
east and north pins follow the die edge. The 40 spare clusters are laid
out again over the regions (specification, section 11.6).

3. Placement and global route
=============================

The first placement was judged against its density and congestion maps
before anything else ran. The local densities of the regions, cell area
over free area, are given below at placement and after routing.

================  =========  =======
Region            Placed     Final
================  =========  =======
array column      40.0%      40.7%
east region       38.9%      40.7%
weight channel    32.1%      38.7%
band              17.0%      17.9%
west strip         9.6%      11.2%
================  =========  =======

No region came near the placer's target of 60%. The array column, widened
to 504.91 um for its 60 um less height, holds 40.7% after routing (review
row CD-2). The placement stage's congestion
estimate showed 57 gcells over capacity by up to 6 tracks, all at the
band's west corner (x 806 to 835 um, y 1,080 to 1,160 um of the die),
where the read crossbar's cells in the band drive its gates at the top of
the array column.

The global route of the tree stage's database ended its main passes with
117 tracks of overflow on 85 gcell edges, all with free tracks nearby, and
the later passes cleared them. Its final congestion report per layer was:

=======  ==========  ========  =======  ========================
Layer    Resource    Demand    Usage    Overflow (H / V / total)
=======  ==========  ========  =======  ========================
Metal2   353,439     97,431    27.6%    0 / 3 / 7
Metal3   465,824     128,192   27.5%    3 / 0 / 56
Metal4   465,950     127,816   27.4%    0 / 2 / 8
Metal5   916,441     145,652   15.9%    3 / 0 / 46
=======  ==========  ========  =======  ========================

The stage then reported ``global route overflow: 0 tracks`` and
``Tightest area (806.4, 1108.8) (835.2, 1137.6) um: 117% of what detailed
routing can fill; 0.9% of the die is above 100%``, against 131% over 1.4%
of the die in the base. The tightest spot was the one that the review
budgeted (row CD-3), and it routed with no violation, so no region
adjustment and no change of the floorplan was made. The nets across the
band and channel cuts of the routed layout are given below, against the
tracks that global routing leaves (make compact_use).

========================  ======  ======  ========  ====
Cut                       Layer   Tracks  Adjusted  Nets
========================  ======  ======  ========  ====
band, west corner         Metal3  187     130       112
band, west corner         Metal5  187     158       31
band, at the weight gap   Metal3  187     130       46
band, at the weight gap   Metal5  187     158       11
bank channel mouths (4)   Metal3  196     137       43 to 77
bank channel mouths (4)   Metal5  196     166       8 to 17
weight channel, ct end    Metal3  246     172       81
weight channel, ct end    Metal5  246     209       10
weight channel, weights   Metal3  246     172       57
weight channel, weights   Metal5  246     209       1
weight gap                Metal2  250     150       26
weight gap                Metal4  250     212       6
========================  ======  ======  ========  ====

The band's west corner carries 86% of its adjusted Metal3, the fullest
cut, and Metal5 there is a fifth used. The weight write bus runs along the
ciphertext end of the weight channel (81 nets on Metal3 there against 57
further east), as the specification states.

4. Closure
==========

The table below gives the worst slack at slow in mode func and at fast for
hold, stage by stage. The flow's figures are on its own estimates and
nominal extraction, the routed repair's on the extraction scaled as
sign-off scales it (1.12 times the capacitance at slow, 0.88 at fast), and
sign-off's on its own extraction.

=================================  ==============  ==============
Stage                              Setup (ns)      Hold (ns)
=================================  ==============  ==============
placement                          +1.195          \-
clock tree                         +1.183          +0.100
global route                       +1.268          +0.100
route, before repair (scaled)      +0.463          +0.099
routed repair (scaled)             +0.847          +0.103
final (nominal)                    +1.103          +0.104
sign-off                           +1.168          +0.109
=================================  ==============  ==============

Detailed routing started at +1.268 ns, well above the floor of +0.10 ns
(review row CD-5). On the routed layout the scaled extraction showed 12
slew and 56 capacitance misses, the worst on read crossbar nets from
a21oi_1 cells in the band over the west bank column to nand3 gates at the
top of the array column, about 350 um through the band's west corner
(slew 3.05 ns against 2.51 ns). Those slews took setup down to +0.463 ns.
The routed repair resized 47 cells, added 24 buffers and 66 hold buffers,
and rerouted 248 nets with no router violation, which brought setup on the
scaled extraction to +0.847 ns. The first layout closed, so no RTL,
constraint or floorplan change was made.

5. Worst paths
==============

The five worst endpoint families of setup at slow and hold at fast in each
mode, from sign-off's reports (``make compact_paths``), are given below
with their cause.

Func, setup at slow_1p08V_125C:

================================================  =====  ======  ======================================
Family (endpoints)                                Check  Slack   Cause
================================================  =====  ======  ======================================
u_bfly_array.stage_lanes[*][*] (624)              setup  +1.168  pass select, clock skew -0.31 ns
u_fold_unit.g_bank[*].u_bank.u_gate (2)           setup  +1.261  syn_ready's 40% input budget
g_bank[*].u_bank_port.rd_data[*] (208)            setup  +1.289  macro clock-to-output, 6.93 ns
u_wt_intake.capture_q[*][*] (208)                 setup  +1.314  macro clock-to-output, 6.77 ns
u_fold_unit.g_bank[*].u_bank.row_data (3,328)     setup  +1.510  logic, 10 levels
================================================  =====  ======  ======================================

Shift, setup at slow_1p08V_125C:

================================================  ========  ======  ===================================
Family (endpoints)                                Check     Slack   Cause
================================================  ========  ======  ===================================
g_bank[*].u_bank_port.rd_en_q (8)                 recovery  +2.994  core_rst_n through 43 repeaters
u_wt_intake.pin_en_q[*] (4)                       recovery  +3.006  the same
u_wt_intake.pin_write_q[*] (4)                    recovery  +3.006  the same
u_fold_unit.use_half (1)                          recovery  +3.109  the same
u_fold_unit.pos_sweep[*] (2)                      recovery  +3.378  the same
================================================  ========  ======  ===================================

Func and shift, hold at fast_1p32V_m40C (the same families in both modes):

================================================  =====  ======  ===================================
Family (endpoints)                                Check  Slack   Cause
================================================  =====  ======  ===================================
g_bank[*] macro B_DIN[*] (208)                    hold   +0.109  macro hold time
g_bank[*] macro A_ADDR[*] (72)                    hold   +0.112  macro hold time
g_bank[*] macro B_ADDR[*] (72)                    hold   +0.115  macro hold time
u_wt_ram0 macro A_DIN[*] (64)                     hold   +0.119  macro hold time
u_wt_ram3 macro A_DIN[*] (64)                     hold   +0.120  macro hold time
================================================  =====  ======  ===================================

The other eight cases, from sign-off's reports of each corner (the same
``make compact_paths``), are given below. At typ and fast, func setup is
led by paths from the input ports, whose budgets do not scale with the
corner, shift setup by the same reset recovery families and hold by the
same macro input families, each with more margin than in the tables
above. Only sign-off's slack is read for these cases; their leading
endpoints are not timed again.

====================  =======================================  ========  ======
Case                  Family (endpoints)                       Check     Slack
====================  =======================================  ========  ======
func, setup at typ    u_fold_unit.g_bank[*].u_bank.u_gate (2)  setup     +2.789
                      u_pass_sched.open_starts[*] (3)          setup     +2.969
                      u_fold_unit.beat[*] (7)                  setup     +2.992
                      u_fold_unit.u_syn_out.syn_last (1)       setup     +3.033
                      u_pass_sched.entry_buf[*] (2)            setup     +3.050
func, setup at fast   u_pass_sched.open_starts[*] (3)          setup     +3.518
                      u_fold_unit.g_bank[*].u_bank.u_gate (2)  setup     +3.575
                      u_pass_sched.entry_buf[*] (2)            setup     +3.576
                      u_pass_sched.entry_valid[*] (2)          setup     +3.674
                      u_fold_unit.beat[*] (7)                  setup     +3.737
func, hold at slow    g_bank[*] macro B_DIN[*] (208)           hold      +0.246
                      u_wt_ram0 macro A_DIN[*] (64)            hold      +0.273
                      u_wt_ram2 macro A_DIN[*] (64)            hold      +0.281
                      u_wt_ram3 macro A_DIN[*] (64)            hold      +0.298
                      u_wt_ram1 macro A_DIN[*] (64)            hold      +0.302
func, hold at typ     g_bank[*] macro B_DIN[*] (208)           hold      +0.156
                      u_wt_ram0 macro A_DIN[*] (64)            hold      +0.174
                      g_bank[*] macro A_ADDR[*] (72)           hold      +0.175
                      u_wt_ram2 macro A_DIN[*] (64)            hold      +0.179
                      g_bank[*] macro B_ADDR[*] (72)           hold      +0.182
shift, setup at typ   g_bank[*].u_bank_port.rd_en_q (8)        recovery  +5.118
                      u_wt_intake.pin_en_q[*] (4)              recovery  +5.187
                      u_wt_intake.pin_write_q[*] (4)           recovery  +5.187
                      u_fold_unit.use_half (1)                 recovery  +5.207
                      u_fold_unit.beat[*] (7)                  recovery  +5.368
shift, setup at fast  g_bank[*].u_bank_port.rd_en_q (8)        recovery  +6.257
                      u_fold_unit.use_half (1)                 recovery  +6.334
                      u_wt_intake.pin_en_q[*] (4)              recovery  +6.368
                      u_wt_intake.pin_write_q[*] (4)           recovery  +6.368
                      u_fold_unit.beat[*] (7)                  recovery  +6.449
shift, hold at slow   g_bank[*] macro B_DIN[*] (208)           hold      +0.246
                      u_wt_ram0 macro A_DIN[*] (64)            hold      +0.273
                      u_wt_ram2 macro A_DIN[*] (64)            hold      +0.281
                      u_wt_ram3 macro A_DIN[*] (64)            hold      +0.298
                      u_wt_ram1 macro A_DIN[*] (64)            hold      +0.302
shift, hold at typ    g_bank[*] macro B_DIN[*] (208)           hold      +0.156
                      u_wt_ram0 macro A_DIN[*] (64)            hold      +0.174
                      g_bank[*] macro A_ADDR[*] (72)           hold      +0.175
                      u_wt_ram2 macro A_DIN[*] (64)            hold      +0.179
                      g_bank[*] macro B_ADDR[*] (72)           hold      +0.182
====================  =======================================  ========  ======

Families outside sign-off's five reported paths a group are timed again on
the routed database with sign-off's parasitics. That rerun reads some
families lower than sign-off: the weight capture registers at +1.263 ns,
the fold bank rows at +1.284 ns, and the bank B_ADDR and weight A_DIN hold
families 0.009 to 0.016 ns lower, down to +0.103 ns. All stay positive,
and the tables give sign-off's figures.

6. Clock
========

The trunk was built by the base's script over the new regions, with legs
of 1,284.7 um from the pin to the array column (three sg13g2_buf_16),
447.7 um into the column, 967.2 um along the band (two) and 2,219.4 um to
the east region (four). The clock check on the extracted layout gave::

    func slow: 5918 clock pins of core_clk
      insertion 2.481 ns at u_xbar_rd.pair_bank_q[6]$_DFF_PP0_/CLK (limit 3.000)
      earliest  2.137 ns at g_bank[6].u_bank_port.u_ram.u_macro/A_CLK
      skew      0.344 ns (limit 0.600)
    clock check passed

The slow timing model gives 2.442 ns of insertion, and the typ and fast
models a late tree of 1.500 and 1.056 ns. Sign-off's clock slew is 55.7 ps
at typ (limit 150) and its port skew 0.110 ns (limit 0.5). The tree is
0.22 ns shorter than revision C's, since the farthest sinks are 0.4 mm
nearer the pin.

7. Power and IR drop
====================

Sign-off's power on the sustained workload (test=workload, typical corner)
is 93.75 mW, 78.1 mA at 1.2 V, against revision C's 94.1 mW: internal
72.6 mW, switching 21.1 mW and leakage 0.013 mW, of which the macros take
36.2 mW and the clock network 9.4 mW. The static drop from the block's
TopMetal1 pins is 0.115% on VDD (1.38 mV at port_buffer_wt_data_46_, near
the north edge) and 0.079% on VSS, against the limit of 3%, which leaves
2.88% to the top's grid (integration notes, section 12).

8. Release run
==============

The release run of the derivative, ``signoff run
signoff/marcy_syn_compact.toml --release``, ran in the same clone moved to
commit c686168, which adds the recorded rows and changes no build input.
Nothing may stay pending in a release run, and it ended::

    SIGNOFF FAIL marcy_syn_compact (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The lock and record checks passed. The derivative therefore goes out in
release 1.3 as not signed off, on the mutant bar alone, as revision C and
the grade did.

9. Continuous integration
=========================

CI now runs the derivative's outline bad case, its lock, design file and
bench, its layout through placement with the early sign-off and its
floorplan check on the placed layout. A fresh clone of commit 6581d20 with
an empty HOME ran ``.ci/run`` in 14.0 min and ended ``22 passed, 0
failed``, exit 0.

10. Not checked and open
========================

Open, in every configuration: the mutant bar (pending row of each). Open
in the derivative as in revision C: a core reset that asserts within the
setup and hold window of the core_clk edge that takes a status snapshot
can still mix that one snapshot (run record 08, section 10), and the
formal proofs are revision C's, which hold test_mode at 0. Like the grade,
the derivative has the two registers of u_status_reset on its scan chains
(5,978 flops against revision C's 5,976).

Outside sign-off, which leaves them out at this size, the kit's extra DRC
rules ran on the derivative's GDS (``make drc_extra
BUILD=build/marcy_syn_compact``, 4 threads, 1 h 27 min): 4,612 markers
(4,608 metal1_pin_Offgrid and 4 M2.c1), all inside the 14 SRAM macros and
none outside, PASS. The GDS was streamed from the same DEF as run 10's,
byte for byte, and differs from run 10's GDS only in its date records.
Not run: metal density, since the block carries no fill.
The band and channel use is counted on the routed DEF by its own script
(scripts/cut_use.py), which counts a net once per layer and cut however
many wires it has there. The views check holds the derivative's abstract
to its own layout and edges, with no reference revision, so nothing
compares the abstract's pin places with the pin plan; the floorplan check
does that on the DEF. The over-macro rule of the floorplan check counts a
macro within 50 um in front of a pin, a bound chosen for this floorplan
(the nearest macro in front of any pin is 130 um away).

.. image:: img/10_compact_units.png
   :width: 480

The picture shows the derivative's routed layout by unit, with its regions
outlined, the spare cells marked and the pins on the die edge (``make
compact_picture``).

.. ===========================================================================
.. 09_speed_grade_130.rst - speed grade 130, sign-off of all four
.. ===========================================================================

==========================================================================
Run 09: speed grade 130 and release 1.2
==========================================================================

Run 09 builds speed grade 130, revision C's RTL at a core clock of 7.69 ns
implemented afresh in revision C's footprint, and signs off all four
configurations. ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran
from a fresh clone of commit 8022f95 beside the project's locked limits,
with an empty build folder and an empty HOME, and took 78 min. The base,
revision B and revision C were rebuilt from the frozen RTL, bench and
scripts and repeated every recorded figure of run 08.

1. Verdicts
===========

The last lines of the four sign-off runs were::

    SIGNOFF OPEN marcy_syn (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn-b (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn-c (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn_130 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Each configuration is open on the mutant check alone, which is on the
pending list for each, and passes every other check. runs/signoff.csv came
out with the rows of the base, revision B and revision C unchanged and 14
new rows of the grade. Every own check passed, of the base and of the
grade::

    OWN CHECKS PASSED: model fourstate layers check-floorplan test_check_floorplan scan_shift scan_shift_bad clock_check clock_check_bad check_views check_views_bad paths paths_bad exceptions_check exceptions_bad proof_mutant14 proof_hs_sync proof_pass_sched drc_extra_bad proof_hs_sync_c
    GRADE OWN CHECKS PASSED: grade_clock_check clock_check_local_bad grade_floorplan grade_scan_shift grade_fourstate grade_equiv

The grade's views, hand-off set (manifest: 20 files, clean work tree) and
its three bad sets passed in the same run.

A first run of the same command from commit b82358c ended with the same
four verdicts and the same figures, but its own exceptions check failed:
the bounds of one core period now read the variable core_clk_period, which
the exceptions table script took for an unread argument. The script now
shows such a bound with the value that its mode file sets, the generated
table in the specification was written again (the same bounds and
endpoint counts at lines that moved), and the run was repeated.

The grade's slack at each corner and mode, from sign-off, is given below.

=========  ===========  ============  ============
Mode       Corner       Setup (ns)    Hold (ns)
=========  ===========  ============  ============
func       slow         +0.137        +0.235
func       typ          +2.175        +0.153
func       fast         +2.904        +0.108
shift      slow         +2.202        +0.235
shift      typ          +4.293        +0.153
shift      fast         +5.510        +0.108
=========  ===========  ============  ============

The main figures of the grade against revision C are given below.

======================================  ============  ============
Figure                                  Revision C    Grade
======================================  ============  ============
core_clk period (ns)                    8.70          7.69
setup slack, slow, func (ns)            +0.931        +0.137
hold slack, fast (ns)                   +0.076        +0.108
cells at synthesis                      30,274        30,438
placed cells                            40,312        40,669
cell area (um^2)                        718,564       723,730
utilization                             53.2%         53.3%
wire length (um)                        3,562,819     3,386,716
power, sustained workload (mW)          94.1          106.1
IR drop, worst rail                     0.136%        0.103%
excepted endpoints                      1,052         1,052
bench cycles per ciphertext             1,536         1,536
mutants, all and control                24/30, 18/20  24/30, 18/20
======================================  ============  ============

The grade's mutant draw is revision C's, with the same survivors (0, 1,
8, 14, 21 and 28, and 91 and 102 in the control draw), since the RTL and
the bench are revision C's.

2. The grade
============

The grade is built by the base's synthesis and layout scripts in
build/marcy_syn_130, with four settings of its own: the period (in its
mode files, constraints/marcy_syn_130_*.sdc), the RTL copy (revision C's
patches on the frozen RTL), the pin plan and the spare set. The last two
are revision C's, written from its final DEF of run 08 by
scripts/footprint_plan.py into grade_130/footprint_c.txt. The pins stage
places every signal pin from the plan, and placement adds the 440 spare
cells at their planned places before the clock tree. After legalization
169 of them stand exactly at revision C's place, half within 0.96 um of
it, and none more than 19 um away. Three steps serve
the grade alone and are switched on by its make include: the local clock
targets of the read ports, a root pad of the clock tree, and a repair on
the routed database (sections 3 and 4).

No RTL change was made. Synthesis at 7.69 ns gave 30,438 cells with a
slack of -1.02 ns on its own estimates, against -0.64 ns for the base at
8.70 ns, and placement met +0.187 ns at slow.

3. Closure
==========

The table below gives the worst slack at slow in mode func and at fast
for hold, stage by stage, for the first layout (the flow at 7.69 ns with
no step of its own) and the final one. The flow's figures are on its own
estimates and nominal extraction, sign-off's on its extraction with 1.12
times the capacitance at slow.

=================================  ======================  ======================
Stage (slack, ns)                  First layout            Final layout
=================================  ======================  ======================
placement, setup                   +0.187                  +0.187
clock tree, setup                  +0.247                  +0.105
global route, setup                +0.245                  +0.132
global route, hold                 +0.100                  +0.100
route, setup (nominal)             +0.259                  +0.121
routed repair, setup (scaled)      --                      -0.141 to +0.117
final, setup / hold (nominal)      +0.259 / +0.096         +0.122 / +0.106
sign-off, setup / hold             -0.038 / --             +0.137 / +0.108
local targets (read ports)         fail, +0.16 to +0.22    pass, +0.006 to +0.093
=================================  ======================  ======================

Three causes were found and fixed in turn.

The read ports first. On the first layout every SRAM read port's capture
registers were clocked 0.16 to 0.22 ns after their macro at slow, which
breaks the local target of 0 to +0.1 ns (design specification, section
10.2). The tree builder clocks a macro's pin like any register, at a leaf.
The tree stage now puts a buffer in front of each late read port's clock
pin beside its registers (14 ports, 0.132 ns a buffer on a global route),
then tries six cells in its place and keeps the one that brings the
registers' offsets nearest the aim. A buffer moved the port by more than
the window is wide, and the cells' delays at a macro pin did not follow
their drive (sg13g2_buf_4 was the slowest of buf_1 to buf_16), so a port
still off the aim gets its buffer moved up to 120 um from the macro,
which adds wire between it and the clock pin. Four ports took a move
(45 to 120 um). The clock check on the extracted layout then read every
port within the window, and the setup slack at slow fell by the 0.13 ns
that the capture registers no longer gain.

Then the insertion delay. The grade's tree came out at 2.647 ns at the
clock check, against revision C's 2.698 ns, which would have put its slow
model 0.05 ns early for a top balanced to revision C. A buffer between the
clock port and the first trunk buffer (sg13g2_buf_8; an sg13g2_buf_16
behind that buffer added 0.092 ns, this one 0.076 ns) delays every
register alike, and the slow model came out at 2.678 ns against 2.657 ns.

Last the routed database. Sign-off read -0.038 ns on one path from the
array to a bank's write data register (u_bfly_array.stage_lanes[2][156] to
g_bank[1].u_bank_port.wr_data_q[0]), with two slew and two capacitance
misses on the same nets. The flow's nominal extraction read +0.48 ns on
that path: it runs through weak cells (sg13g2_buf_1, sg13g2_inv_1) into
150 to 250 fF, so 12% more capacitance adds about 0.5 ns. A repair stage
on the routed database (flow/eco.tcl, ROUTED_ECO = 1) now times each
corner on its own copy of the extraction, scaled as sign-off scales it
(scripts/scale_spef.py), repairs slew, capacitance, setup and hold with
every old cell held in place, and reroutes only the touched nets. A first
version timed on the nominal extraction and missed the path again, and a
second timed the shift scenes on estimates and added hold buffers for
misses that the extraction does not have. The final version added 73
cells and rerouted 224 nets with 0 router violations.

The plan's other items were judged against the paths and were not needed
on this layout, so they were not built. The table below gives each.

==========================================  ========  ========  ==========================
Plan item (slack at slow, ns)               Plan      Run 09    Action
==========================================  ========  ========  ==========================
pass select to u_bfly_array.stage_lanes     -0.08     +0.570    none; the array's gated
(624 endpoints)                                                 branch lies -0.07 to -0.04
                                                                ns from pass_sched's leaf
SRAM A_DOUT to bank read registers (208)    +0.30     +0.137    local targets, the wall
syn_ready to the fold bank clock gates      +0.52     +0.758    none
reset recovery in shift from core_rst_n     +0.51     +2.202    none
func recovery from the core synchronizer    +0.60     +1.659    none
==========================================  ========  ========  ==========================

4. Worst paths
==============

The five worst endpoint families of each case, from sign-off's reports
(``make paths`` on the grade), are given below with their cause and the
next step.

Func, setup at slow_1p08V_125C:

==========================================  =====  ======  ==================================  ==============================
Family (endpoints)                          Check  Slack   Cause                               Next step
==========================================  =====  ======  ==================================  ==============================
g_bank[*].u_bank_port.rd_data[*] (208)      setup  +0.137  macro clock-to-output, 6.93 ns      the wall; none at 130 MHz
u_wt_intake.capture_q[*][*] (208)           setup  +0.282  macro clock-to-output, 6.79 ns      none
u_ct_intake.capture_q[*][*] (32)            setup  +0.487  macro clock-to-output, 6.60 ns      none
u_bfly_array.stage_lanes[*][*] (624)        setup  +0.570  pass select, clock skew -0.38 ns    the plan's select tree if a
                                                                                               later layout loses 0.5 ns
u_fold_unit.g_bank[*].u_bank.u_gate (2)     setup  +0.758  syn_ready's 40% input budget        none
==========================================  =====  ======  ==================================  ==============================

Shift, setup at slow_1p08V_125C:

==========================================  ========  ======  ==================================  ==========================
Family (endpoints)                          Check     Slack   Cause                               Next step
==========================================  ========  ======  ==================================  ==========================
u_pass_sched.stage_group[*] (72)            recovery  +2.202  core_rst_n through 16 repeaters     a balanced reset tree if
                                                                                                  the bound tightens
u_pass_sched.writer_group_q[*] (9)          recovery  +2.202  the same                            the same
u_pass_sched.run_pass[*] (3)                recovery  +2.206  the same                            the same
u_pass_sched.run_group[*] (9)               recovery  +2.206  the same                            the same
u_bfly_array.stage_group[*][*] (18)         recovery  +2.408  core_rst_n through 15 repeaters     the same
==========================================  ========  ======  ==================================  ==========================

Func and shift, hold at fast_1p32V_m40C (the same families in both modes):

==========================================  =====  ======  ==================================  ==========================
Family (endpoints)                          Check  Slack   Cause                               Next step
==========================================  =====  ======  ==================================  ==========================
g_bank[*] macro B_DIN[*] (208)              hold   +0.108  macro hold time, 0.373 ns           none
g_bank[*] macro B_ADDR[*] (72)              hold   +0.114  macro hold time, 0.339 ns           none
u_wt_ram2 macro A_DIN[*] (64)               hold   +0.119  macro hold time, 0.396 ns           none
g_bank[*] macro A_ADDR[*] (72)              hold   +0.119  macro hold time, 0.310 ns           none
u_ct_ram0 macro A_DIN[*] (16)               hold   +0.120  macro hold time, 0.278 ns           none
==========================================  =====  ======  ==================================  ==========================

The read ports' clock buffers make each macro later than before, which
costs the macro input pins hold margin. Hold is still set by those pins,
and revision C's worst hold path, the status synchronizer at +0.076 ns,
does not appear in the grade, whose tree places that stage differently.

The func reports begin with the timer's warning STA-1010: core_clk at
7.69 ns and ring_clk at 50 ns have no common period within the timer's
search (at 8.70 ns it is 870 ns). Every func path between the two clocks
is bounded by a set_max_delay of one core period and cut for hold, and
sign-off's crossings, exceptions and constrained checks passed, so no
path between them is timed by the clocks' edges. path_summary.py now
passes such warnings on as notes.

5. Clock
========

The clock check of the final layout (``make grade_clock_check``) read the
figures below at slow in mode func.

========================================  ==================  ==================
Figure                                    Grade, run 09       Revision C, run 08
========================================  ==================  ==================
clock pins of core_clk                    5,918               5,918
insertion, latest register (limit 3.0)    2.723 ns            2.698 ns
earliest pin                              2.413 ns            2.269 ns
skew (limit 0.6)                          0.310 ns            0.429 ns
slow model insertion (views check)        2.678 ns            2.657 ns
read ports, registers after the macro     +0.006 to +0.093    +0.15 to +0.22 (*)
array gated branch against pass_sched     -0.067 to -0.039    --
clock slew limit                          none set            none set
========================================  ==================  ==================

(*) on the base, whose tree revision C keeps; ``make
clock_check_local_bad`` runs the local targets on the base and fails
them on all 16 read ports.

The offsets of each read port, capture registers against the macro's
clock pin, were:

=======================  ===========  =================  ====================
Read port                Clock pin    Offsets (ns)       Buffer
=======================  ===========  =================  ====================
g_bank[0] to g_bank[7]   2.54-2.61    +0.021 to +0.089   one each, two moved
u_ct_ram0, u_ct_ram1     2.470        +0.030 to +0.048   one each
u_wt_ram0 to u_wt_ram3   2.63-2.67    +0.006 to +0.088   one each, two moved
=======================  ===========  =================  ====================

The lowest margin is u_wt_ram1's, whose 52 registers spread over 0.045
ns and start 0.006 ns after the macro. The buffers are placed on global
routes, and the extracted layout read the offsets up to 0.03 ns later,
so the tree stage aims 0.02 ns below the window's middle.

Sign-off's own clock figures for the grade: mean arrival at the
registers 2.419 ns at slow, port skew 0.111 ns (limit 0.5), clock slew
61.7 ps at typ (limit 150).

6. Power and IR drop
====================

Sign-off took the power at the sustained workload at 7.69 ns (the design
file gives the period, and every bench run printed it) and the static
drop from the block's TopMetal1 pins.

=====================================  ============  ============
Figure (typical corner)                Grade         Revision C
=====================================  ============  ============
period                                 7.69 ns       8.70 ns
total power                            106.1 mW      94.1 mW
internal / switching                   82.7 / 23.4   72.9 / 21.2
clock network                          11.5 mW       9.6 mW
macros                                 40.7 mW       36.2 mW
supply current at 1.2 V                88.5 mA       78.5 mA
IR drop, VDD                           0.100%        0.115%
IR drop, VSS                           0.103%        0.136%
=====================================  ============  ============

The power rose by 12.7%, close to the ratio of the clocks (13.1%). The
plan's estimate of the drop, 0.154%, scaled revision C's worst spot by the
current. The grade's worst drop is lower, 1.23 mV at
g_bank[1].u_bank_port, because its densest cells stand elsewhere.

7. Footprint and views
======================

Sign-off's frozen check against revision C's final DEF::

    PASS  frozen       4 of 4 items passed
        ports      0 changes
        pins       0 changes
        pin_order  0 changes
        outline    0 changes

The views check compared the grade's hand-off set with revision C's::

    size against revision C: 2736 x 1833.3 against 2736 x 1833.3 um
    signal pins against revision C: 183 against 183 with 183 against 183 shapes, 0 differ
    supply pins against revision C: 2 against 2 with 111 against 111 shapes, 0 differ
    insertion against revision C: 2.678 against 2.657 ns, tolerance 0.050 ns

Three bad sets fail it, each with its one line: a pin moved by 2 um, a
supply shape moved by 2 um, and a slow model whose insertion is 0.22 ns
late. Port budgets of the func models at slow keep at least +0.742 ns
(syn_ready at 40%), and of the shift models more. The grade's GDS holds
390,988 shapes in 378 cells and none on TopMetal2, and the floorplan check
found no wire there, so the TopMetal2 spacing rule for wide lines (TM2.bR)
has nothing to act on, as in the released revisions.

8. Release run
==============

The release run of the grade, ``signoff run signoff/marcy_syn_130.toml
--release``, ran in the same clone moved to commit 7ee7be7, which adds the
recorded rows and changes no build input. Nothing may stay pending in a
release run, and it ended::

    SIGNOFF FAIL marcy_syn_130 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The lock and record checks passed. The grade
therefore goes out in release 1.2 as not signed off, on the mutant bar
alone, as revision C did in release 1.1.

9. Not checked and open
=======================

Open, in every configuration: the mutant bar (pending row of each). Open
in the grade as in revision C: a core reset that asserts within the setup
and hold window of the core_clk edge that takes a status snapshot can
still mix that one snapshot (run record 08, section 10), and the grade's
formal proofs are revision C's, which hold test_mode at 0. Unlike revision
C, the grade has the two registers of u_status_reset on its scan chains,
since it was synthesized and stitched afresh (5,978 flops on the chains
against revision C's 5,976).

Outside sign-off, which leaves them out at this size, the kit's extra DRC
rules ran on the grade's GDS of run 09 (``make drc_extra
BUILD=build/marcy_syn_130``, 2 h 1 min): 4,614 markers (4,608
metal1_pin_Offgrid and 6 M2.c1), all inside the 14 SRAM macros and none
outside, PASS, as on the base and on revision C. The layout was the one
that run 09 rebuilt, byte for byte (the same DEF). Not run: metal density,
since the block carries no fill. The routed repair and the
local targets were judged on the flow's extraction scaled as sign-off
scales it and on the clock check's, not on sign-off's own parasitics.
The lowest local margin is u_wt_ram1's +0.006 ns, so a later change of
the grade's tree must run the clock check again.

The plan's select tree for the pass select path, the larger syn_ready
driver and fold bank NAND3, and a balanced reset tree were not built,
since the paths that they serve kept +0.570, +0.758 and +1.659 ns or more
(section 3). The spare flops are off the scan chains as in revision C;
the floorplan and scan checks now let a flop whose name starts with
``spare_`` and whose clock a tie cell drives stay off the chains. The
exception was tested only by running both checks without it, which then
fail on the 40 spares; no bad case with a clocked spare flop off the
chains was made.

.. image:: img/09_grade_130_units.png
   :width: 480

The picture shows the grade's routed layout by unit, with the spare cells
and the read ports' clock buffers marked (``make grade_picture``).

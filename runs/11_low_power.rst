.. ===========================================================================
.. 11_low_power.rst - low-power revision, sign-off of all six
.. ===========================================================================

==========================================================================
Run 11: low-power revision and release 1.4
==========================================================================

Run 11 builds the low-power revision, marcy_syn_lp: revision C's function,
cycle for cycle, in revision C's footprint at 8.70 ns, with clock gates on
the register groups that hold and a result store addressed in place
(design specification, section 12). It signs off all six configurations.
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a fresh clone
of commit 3649622 beside the project's locked limits, with an empty build
folder and an empty HOME, and took 2 h 13 min. The base, revision B,
revision C, speed grade 130 and the compact derivative were rebuilt from
their frozen inputs and repeated every recorded figure of run 10, so
runs/signoff.csv kept their rows and gained 14 rows of the new revision.

1. Verdicts
===========

The last lines of the six sign-off runs were::

    SIGNOFF OPEN marcy_syn (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn-b (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn-c (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn_130 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL marcy_syn_lp (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record

The five released configurations are open on the mutant check alone, which
is on the pending list for each, with 24 of 30 mutants caught as in run
10. The low-power revision passed every check but the mutant check, on
which it caught 25 of 30 mutants of its own draw (83.3%, bar 85%). It had
no pending row, so the item failed. Its five survivors are revision C's
(section 3.4), and commit baae139 gave them a pending row with their proofs
and trace, and two own checks (make lp_proved_files and make
proof_hs_sync_lp). The revision's sign-off then ran again alone on the
same layout and build folder, in the same clone moved to commit baae139,
which changes no build input, ``signoff run signoff/marcy_syn_lp.toml
--record``, and ended::

    SIGNOFF OPEN marcy_syn_lp (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

It drew the same mutants, caught the same 25 of 30 and gave the same
figures, so the revision is open on its mutant row alone, with its power
within its goal.

Every own check passed in the run::

    OWN CHECKS PASSED: model fourstate layers check-floorplan test_check_floorplan scan_shift scan_shift_bad clock_check clock_check_bad check_views check_views_bad paths paths_bad exceptions_check exceptions_bad proof_mutant14 proof_hs_sync proof_pass_sched drc_extra_bad proof_hs_sync_c
    GRADE OWN CHECKS PASSED: grade_clock_check clock_check_local_bad grade_floorplan grade_scan_shift grade_fourstate grade_equiv
    COMPACT OWN CHECKS PASSED: compact_clock_check check_floorplan_compact compact_floorplan_bad test_check_floorplan_compact compact_scan_shift compact_fourstate compact_equiv
    LP OWN CHECKS PASSED: lp_clock_check lp_floorplan_check lp_scan_shift lp_fourstate lp_equiv lockstep lockstep_bad power_breakdown_bad

The two checks that commit baae139 added ran in the same clone on run 11's
build: lp_proved_files found the six files that the proofs read unchanged
and rejected its planted copy, and proof_hs_sync_lp ended ``formal
hs_sync_c: 8 passed, 0 failed`` on the revision's own top. The revision's
views, its hand-off set (18 files, manifest of commit 3649622 with a clean
work tree) and its three bad sets passed in the run, as did the sets of
the five released configurations.

The revision's slack at each corner and mode, from sign-off, is given
below. Setup counts recovery and output checks, hold counts removal.

=========  ===========  ============  ============
Mode       Corner       Setup (ns)    Hold (ns)
=========  ===========  ============  ============
func       slow         +0.825        +0.244
func       typ          +2.797        +0.160
func       fast         +3.412        +0.108
shift      slow         +3.025        +0.244
shift      typ          +5.223        +0.160
shift      fast         +6.438        +0.108
=========  ===========  ============  ============

The main figures against revision C, both from this run's sign-off, are
given below.

======================================  ===============  ===============
Figure                                  Revision C       Low-power
======================================  ===============  ===============
power, sustained workload (mW)          94.149           77.400
energy over the workload run (nJ)       15,466           12,715
setup slack, slow, func (ns)            +0.931           +0.825
hold slack, fast (ns)                   +0.076           +0.108
cells at synthesis                      30,274           36,040
logic cells, buffers and ties aside     28,113           33,001
placed cells                            40,312           53,193
registers                               5,978            6,248
cell area (um^2)                        718,564          868,069
utilization                             53.2%            56.2%
wire length (um)                        3,562,819        3,812,538
clock gates                             3                94
IR drop, worst rail                     0.136%           0.255%
bench cycles per ciphertext             1,536            1,536
lines and branches covered              94.0%, 98.6%     94.2%, 98.6%
mutants, all and control                24/30, 18/20     25/30, 18/20
======================================  ===============  ===============

The power goal of 80.0 mW holds with 2.6 mW in hand, 17.8% below revision
C. Sign-off's goals item read ``power_mw: 77.4 (at most 80)``,
``die_area_um2: 5.0159e+06 (at most 5.02e+06)`` and
``bench_ciphertext_cycles: 1536 (at most 3300)``, and its frozen check
against revision C's final DEF found 0 changes of ports, pins, pin order
and outline.

2. Power before and after
=========================

Both breakdowns read sign-off's per-instance power of this run
(``make power_breakdown``, scripts/power_breakdown.py), whose instances add
up to each run's power_mw. By class:

==============================================  =========  =========  =======
Class                                           Rev. C mW  Low-power  Change
==============================================  =========  =========  =======
SRAM macros (14)                                36.220     36.220     0.000
registers                                       33.957     17.356     -16.601
clock gates (3 and 94)                          0.012      0.228      +0.216
clock buffers and inverters                     9.626      7.662      -1.964
combinational                                   14.333     15.935     +1.602
  of which repair buffers                       5.513      6.352      +0.839
  of which hold buffers                         0.741      0.871      +0.130
total                                           94.149     77.400     -16.749
==============================================  =========  =========  =======

By unit, with each unit's macros (the rows below the units are cells of the
layout flow without a unit prefix):

================  =========  =========  =======
Unit              Rev. C mW  Low-power  Change
================  =========  =========  =======
bfly_array        10.575     9.559      -1.016
xbars             2.766      2.625      -0.141
bank_ports        26.565     26.353     -0.212
loader_intakes    18.302     15.895     -2.407
pass_sched        1.161      1.151      -0.010
fold_unit         17.940     5.540      -12.400
syn_out           0.258      0.263      +0.005
ring_cfg          0.114      0.113      -0.001
top_and_sync      0.272      0.305      +0.033
clock_tree        9.626      7.662      -1.964
repair            6.334      7.839      +1.505
ports             0.230      0.089      -0.141
scan              0.006      0.006      0.000
================  =========  =========  =======

The saving lies where the specification's budget put it (section 12.3).
The fold store's rows took 16.216 mW in revision C, clocked in every cycle
in which their bank turned; their 3,328 registers take 2.187 mW here, and
the one-hot row selects that the addressed store adds take 0.879 mW (256
registers). The weight intake's write data registers fell from 1.307 to
0.157 mW, its capture registers from 1.386 to 0.868 mW and its input data
register from 0.668 to 0.199 mW; the bank read capture registers fell from
1.573 to 1.374 mW. The clock tree is 1.96 mW lighter because the gated
branches stop below their gates. The combinational cells rose by 1.60 mW,
of which 0.84 mW are repair buffers and 0.62 mW fold_unit's own
combinational cells, the store's multiplexers and write data gating among
them. The array's gated registers (stage_lanes, 624) fell from 5.473 to
4.753 mW with no change to their RTL or gate; their clock tree is the new
layout's.

The macros took 36.220 mW in both revisions, as they must: the lockstep
check counted the same accesses in every macro (section 3.2). The two
macro figures are given below for the low-power revision; revision C's are
the same to the last digit shown in sign-off's column.

========================  ============  ============  ============
Macros                    Sign-off mW   Access mW     Duty mW
========================  ============  ============  ============
banks (8)                 22.234        39.064        21.381
weight buffers (4)        12.304        10.417        12.230
ciphertext buffers (2)    1.682         1.539         1.668
all 14                    36.220        51.021        35.279
========================  ============  ============  ============

Access mW is the lockstep's access count of each macro times the typical
Liberty's energy per read (36.0 pJ a bank port) and per write (42.3 pJ),
plus idle cycles and leakage, over the workload's 164,277 ns. Duty mW
weighs each of the clock pin's power conditions by the product of its
pins' duties, taken as independent, which is how sign-off's analysis
weighs them; it lies within 1 mW of sign-off's figure, which also holds
the data and address pins and the outputs. The banks are 16.8 mW apart
between the two ways: a bank's two ports are each enabled in 54% of the
cycles, and the analysis takes the pins' duties as independent rather
than as the accesses that happen. The macro figure is therefore the analysis's, and the
accesses, 10,240 reads and 10,240 writes a bank, 5,120 reads and 512
writes a weight buffer and 2,560 of each a ciphertext buffer over the
workload's ten ciphertexts and one key, equal the need in every macro.

The flow's own power report at each stage (``make stage_power``, the
workload's activity simulated on the stage's netlist and read in OpenROAD)
is in the stage table of section 4.

3. Function
===========

3.1 Bench and equivalence
-------------------------

The locked bench passed all twelve runs on the revision's RTL in
sign-off, and on the gate netlist (gatesim, 24 items). Sign-off's
equivalence check passed, as did the project's own checks of synthesis
and placement (make lp_equiv).
The four-state run left no unknown control output after reset.

3.2 Lockstep
------------

``make lockstep`` runs revision C's RTL and the new RTL side by side,
renamed into one wrapper, and compares every output bit and every input
pin of the 14 macros (up to 310 bits a macro) at every clock edge, valid
or not. Its 14 runs, the bench's twelve and two of its own with random
traffic, backpressure, a 2,000-cycle syndrome stall, a key change between
queued ciphertexts, ring accesses and each reset in mid-traffic, ran
958,864 core cycles with no difference::

    LOCKSTEP PASSED lockstep: 14 runs with no difference, 958864 core cycles, 20.5 s

Its two planted one-bit differences, one in the syndrome output and one in
a bank address, were both caught (make lockstep_bad), at the outputs and
at macro pin A_ADDR of bank 5.

3.3 Coverage
------------

Lines 94.2% and branches 98.6% against a bar of 90%.

3.4 Mutants
-----------

The revision's draw is its own. Every mutant that it placed in the code the
low-power patch changed or added was caught (the store's tap and entry
logic, a row clock gate, the intake address and write data registers, the
bank read enables) or set aside by sign-off's rule (mutants 18 and 30,
and 102 of the control draw, which change only a macro's idle pins). The
survivors are:

.. list-table::
   :header-rows: 1
   :widths: 8 10 40 42

   * - Mutant
     - Draw
     - Change
     - Why no test catches it
   * - 0
     - all
     - u_ctrl_sync.settled stuck at 1
     - proved to change no output once both resets are applied (make proof_hs_sync)
   * - 2
     - all
     - 'run_pass == 0' stuck at 0 in grant_hold
     - revision C's 1; proved by k-induction (make proof_pass_sched)
   * - 15
     - all
     - a constant bit of u_mul's reduction tree
     - revision C's 14; proved, and mapped to zero at all 256 syndromes (make proof_mutant14)
   * - 21
     - all
     - ciphertext macro 1 enable stuck at 1
     - idle writes rewrite the last written word, and a frame rewrites every word before a read
   * - 28
     - all
     - stage_valid[3] stuck at 1 in the buffer release
     - proved by k-induction (make proof_pass_sched)
   * - 90
     - control
     - u_status_reset.sync_q1 stuck at 1
     - revision C's 91; proved on the revision's own top (make proof_hs_sync_lp)
   * - 103
     - control
     - bank 4 read enable register stuck at 1
     - revision C's 102; adds reads whose data no stage takes (by reasoning, not proved)

The all draw catches 25 of 30 against the bar of 26, and the control draw
passes with 18 of 20. The proofs of 0, 2, 15 and 28 read the base's copies
of hs_sync.sv, pass_sched.sv and gf_mul13.sv, which the low-power patch
leaves as they are (make lp_proved_files). Mutant 21 acts on the
ciphertext macro's enable pin alone, and every other input pin of that
macro equals revision C's in every cycle of the lockstep runs, so it adds
the same idle writes as revision C's mutant 21. The locked bench holds the
twelve runs that sign-off allows, so no extra run could be added, and none
of the five can be caught by any legal stimulus that the sweeps and proofs
found. The revision's pending row gives the same.

4. Layout
=========

4.1 Footprint and cells
-----------------------

The revision keeps revision C's die, core, pins, pin order, supply pins,
spare set and macro places (of the 440 spare cells, 283 stand exactly at
revision C's place and none more than 16 um away), and was synthesized and laid out afresh by the
base's scripts with lp/settings.tcl. Synthesis gave 36,040 cells against
revision C's 30,274; placement repair and the tree took the layout to
53,193 placed cells and 868,069 um^2 of cells, a utilization of 56.2%
(cells and macros over core) against the floorplan check's 56 +- 3%. The
94 clock gates stand among their registers (make lp_picture, the picture
at the end). All 6,248 registers are on the eight chains of 781 flops
each, the 40 spare flops stay off them with their clock tied, and the
shift simulation passed all eight (make lp_scan_shift).

4.2 Placement and global route
------------------------------

Placement is not timing-driven in this revision. Its repair inserted 4,868
buffers for slew and capacitance, and timing repair removed 1,901 and
inserted 3,040, for +0.974 ns of setup at slow. The tree added 2,139 hold
buffers. Global routing ended with no overflow (``global route overflow: 0
tracks``), its tightest spot at (979.2, 1,180.8) um, the read crossbar's
nets at the band's west corner, at 124% of what detailed routing can fill,
with 0.7% of the die above 100%. The repair before detailed routing took
50% of slew and capacitance margin and added 547 hold buffers, and
detailed routing started at +1.060 ns, above the floor of +0.10 ns.

4.3 Stage table
---------------

Setup at slow in func and hold at fast, stage by stage, with the flow's
power estimate on the workload's activity (``make stage_power``). Setup
and hold are on the flow's own estimates at placement, the tree and global
route, on the routed extraction scaled as sign-off scales it (1.12 times
the capacitance at slow, 0.88 at fast) before and after the routed
repair, and on the nominal extraction at the final stage.

=================================  ===========  ==========  ===========  =========
Stage                              Setup (ns)   Hold (ns)   Power (mW)   Margin
=================================  ===========  ==========  ===========  =========
placement                          +0.974       \-          69.366       10.634
clock tree                         +1.043       +0.100      77.882       2.118
global route                       +1.060       +0.100      78.046       1.954
route, before repair (scaled)      +0.595       +0.097      77.619       2.381
routed repair (scaled)             +0.595       +0.102      77.685       2.315
final (nominal)                    +0.874       +0.100      77.951       2.049
sign-off                           +0.825       +0.108      77.400       2.600
=================================  ===========  ==========  ===========  =========

The placed netlist showed 10.6 mW of margin, above the 2 mW that the
specification asks before routing, but it has an ideal clock. From the
tree on, the estimate sat between 77.6 and 78.1 mW: it left 2.118 mW at
the tree and 1.954 mW at global route, 0.05 mW short of 2 mW, and it lies
0.55 mW above sign-off's figure at the final stage. The stage power is annotated from the
activity file on 98% of the pins at every stage.

The routed repair found 2 slew and 13 capacitance misses on the scaled
extraction, where the compact derivative had 12 and 56 (run 10), resized
14 cells and added 8 buffers, and padded 634 narrow hold endpoints with 435
hold buffers and 84 resized cells; no setup miss was left to repair.

4.4 The store's read path
-------------------------

The worst setup path at slow in func from the store's registers through the
head or partner multiplexer back into a row (``make lp_store_path``), at
each stage on that stage's parasitics:

==============================  ===========  =====  ===============================
Stage                           Slack (ns)   Cells  Parasitics
==============================  ===========  =====  ===============================
placement                       +1.459       32     placement estimate
clock tree                      +1.328       28     placement estimate
global route                    +2.058       31     global routes
route, before repair            +0.848       31     extraction, scaled to slow
routed repair                   +0.849       31     extraction, scaled to slow
final                           +1.104       31     nominal extraction
==============================  ===========  =====  ===============================

The path from a head select through the multiplexer to the syndrome
output register is timed by sign-off at +0.870 ns, the second family of
the table below, with 8 repeaters on 4.31 ns of wire from the store in the
east region to the output stage.

5. Worst paths
==============

The five worst endpoint families of setup at slow and hold at fast in each
mode, from sign-off's reports (``make lp_paths``):

Func, setup at slow_1p08V_125C:

=======================================================  ========  ======  ==================================
Family (endpoints)                                       Check     Slack   Cause
=======================================================  ========  ======  ==================================
u_xbar_rd.lane_data[*] (208)                             setup     +0.825  clock skew -0.33 ns
u_fold_unit.u_syn_out.syn_data[*] (52)                   setup     +0.870  wire, 8 repeaters (4.31 ns)
u_bfly_array.stage_lanes[*][*] (624)                     setup     +0.874  logic, 13 levels
u_fold_unit...g_row[*].g_half[*].data[*] (3,328)         setup     +1.040  clock skew -0.51 ns
g_bank[*].u_bank_port.rd_data[*] (208)                   setup     +1.098  macro clock-to-output, 6.92 ns
=======================================================  ========  ======  ==================================

Shift, setup at slow_1p08V_125C:

=======================================================  ========  ======  ==================================
Family (endpoints)                                       Check     Slack   Cause
=======================================================  ========  ======  ==================================
u_fold_unit.beat[*] (7)                                  recovery  +3.025  core_rst_n through 32 repeaters
u_fold_unit.u_syn_out.syn_data[*] (52)                   recovery  +3.026  the same
u_fold_unit.u_syn_out.syn_last (1)                       recovery  +3.027  the same
u_wt_intake.pin_en_q[*] (4)                              recovery  +3.236  core_rst_n through 30 repeaters
u_wt_intake.pin_write_q[*] (4)                           recovery  +3.236  the same
=======================================================  ========  ======  ==================================

Func and shift, hold at fast_1p32V_m40C (the same families in both modes):

=======================================================  ========  ======  ==================================
Family (endpoints)                                       Check     Slack   Cause
=======================================================  ========  ======  ==================================
g_bank[*] macro B_ADDR[*] (72)                           hold      +0.108  macro hold time
g_bank[*] macro B_DIN[*] (208)                           hold      +0.109  macro hold time
g_bank[*] macro B_MEN (8)                                hold      +0.111  macro hold time
g_bank[*] macro A_ADDR[*] (72)                           hold      +0.113  macro hold time
g_bank[*] macro B_WEN (8)                                hold      +0.113  macro hold time
=======================================================  ========  ======  ==================================

The other eight cases, from the same reports, lead with these families:

====================  ===============================================  ======
Case                  Worst family (endpoints)                         Slack
====================  ===============================================  ======
func, setup at typ    u_pass_sched.entry_buf[*] from wt_valid (2)      +2.797
func, setup at fast   u_pass_sched.entry_buf[*] from wt_valid (2)      +3.412
func, hold at slow    g_bank[*] macro B_DIN[*] (208)                   +0.244
func, hold at typ     g_bank[*] macro B_DIN[*] (208)                   +0.160
shift, setup at typ   u_fold_unit.beat[*] recovery (7)                 +5.223
shift, setup at fast  u_fold_unit.beat[*] recovery (7)                 +6.438
shift, hold at slow   g_bank[*] macro B_DIN[*] (208)                   +0.244
shift, hold at typ    g_bank[*] macro B_DIN[*] (208)                   +0.160
====================  ===============================================  ======

At typ and fast, func setup is led by paths from the input ports, whose
budgets do not scale with the corner; the store's row selects from
syn_ready (+2.886 ns) and the row gates' enables (+2.925 ns) are the
fourth and fifth families at typ. Families outside sign-off's five
reported paths a group were timed again on the routed database with
sign-off's parasitics. That rerun read the fold store rows at +0.805 ns,
0.02 ns below sign-off's worst path, and the bank read capture at +1.058
ns; the hold families it reran read 0.007 to 0.010 ns lower, down to
+0.103 ns. All stay positive, and the tables give sign-off's figures.

6. Clock
========

The tree keeps the base's trunk, with legs of 1,468.4 um (three
buffers), 117.6 um west, 422.8 um into the array column, 1,057.9 um along
the band (two) and 2,557.6 um east (five). The array's gate has a tap
buffer of its own, and the 93 other gates are fed in 13 clusters of at
most eight from the nearest leg buffer (6 west, 8 in the array column, 13
on the band, 66 east), and the taps were balanced in four rounds with 101
pads. The clock check on the extracted layout gave::

    func slow: 6188 clock pins of core_clk
      insertion 2.675 ns at u_fold_unit.g_bank[0].u_bank.g_row[1].g_half[1].data[6]$_SDFF_PP0_/CLK (limit 3.000)
      earliest  2.284 ns at g_bank[4].u_bank_port.u_ram.u_macro/A_CLK
      skew      0.391 ns (limit 0.600)
    clock check passed

The slow timing model gives 2.633 ns of insertion (driver 0.127 ns and
tree 2.506 ns), 0.024 ns below revision C's 2.657 ns and within the 0.05
ns that the views check allows; the typ and fast models give a late tree
of 1.589 and 1.093 ns against revision C's 1.606 and 1.103 ns. Sign-off's
clock slew is 65.5 ps at typ (limit 150), its port skew 0.146 ns (limit
0.5), and its clock network power 7.89 mW against revision C's 9.64 mW.

7. IR drop and current
======================

Sign-off's static drop from the block's TopMetal1 pins is 0.110% on VDD
(1.32 mV at fanout9238, (1,613.3, 839.3) um) and 0.255% on VSS (3.06 mV at
clkbuf_1_3__f_clock_trunk_array_gates_0_out, (1,455.2, 600.6) um), against
the limit of 3%. Revision C's, in the same run, were 0.115% and 0.136%.
The worst VSS point is the array gate's tap buffer, which drives the
branch of 624 registers from one place. The block draws 64.5 mA at 1.2 V
on the workload at typ, against revision C's 78.5 mA, and leaves 2.745% of
the drop to the top's grid (integration notes, section 13).

8. Layouts before this run
==========================

The revision's settings come from layouts made while its flow was built,
which the commits of its configuration record. With revision C's
timing-driven placement, placement left 7,063 repair buffers; without it,
2,904 at +0.94 ns at global route. Without the revision's three tree
settings, the 94 gates put the extracted insertion at 3.007 ns, over the
limit of 3.0 ns; gates with many registers on a tap of their own,
clusters of small gates fed from the nearest leg buffer and taps balanced
by their latest sink brought it to 2.684 ns and the slow model to 2.643
ns. The first closed layout with those settings gave 77.1 mW in
sign-off. A layout of the revision ended its run of ring_clk flops on the
first stage of a synchronizer, and the crossing check failed until the
stitch kept such a flop off the run's end (commit 06c0e2e). The power
goal was met on the first closed layout, so no second attempt at it was
needed.

9. Measurement notes
====================

The flow's stage power runs in OpenROAD with sign-off's power engine and
the workload's activity simulated on the stage's own netlist. The router's
built-in report weighs a flop's unconditioned clock-pin power by the
probability of its conditioned entries, and read 84.6 mW against 94.3 mW
in OpenROAD on the compact derivative's final layout and activity, so the
stage table does not use it. At the final stage the flow's figure is 0.55
mW above sign-off's, which extracts its own parasitics. Sign-off's macro
figure weighs the macro's conditions by independent pin duties (section
2), so a saving in a macro's figure would count only as fewer accesses,
and the revision removes none. The activity comes from a run without cell
delays, so glitch power is left out of every figure, as sign-off's power
item notes.

10. Release run and continuous integration
==========================================

The release run of the revision, ``signoff run signoff/marcy_syn_lp.toml
--release``, ran in the same clone at commit 04f17e8, which adds the
recorded rows and changes no build input. Nothing may stay pending in a
release run, and it ended::

    SIGNOFF FAIL marcy_syn_lp (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The lock and record checks passed, the record check with its 16 items.
The low-power revision therefore goes out in release 1.4 as not signed
off, on the mutant bar alone, as the five released configurations did.

CI now runs the revision's lock, design file and bench, its layout through
placement with the early sign-off, a short lockstep run and the lockstep's
two planted differences. A fresh clone of commit 04f17e8 with an empty
HOME ran ``.ci/run`` in 19.7 min and ended ``26 passed, 0 failed``, exit 0.
It ran on 7 of the 15 cores beside the release run. A second fresh clone,
of commit 509b508 with the records of this run, ran it alone on the whole
machine (8 threads) in 19.3 min, ``26 passed, 0 failed``, exit 0; the same
steps from a fresh clone of commit 06c0e2e had taken 13.8 min, and run
10's CI 14.0 min. CI thus stays under 20 minutes, with 0.7 min in hand in
the last run; the cause of the 5.5 min between the two runs of the same
steps was not looked into.

11. Not checked and open
========================

Open in every configuration: the mutant bar (pending row of each). Open
in the low-power revision as in revision C: a core reset that asserts
within the setup and hold window of the core_clk edge that takes a status
snapshot can still mix that one snapshot (run record 08, section 10), and
control mutant 103 is explained by reasoning, not by a proof. The lockstep
check compares the two RTLs on its 14 runs only; it is no proof of
equivalence between revision C and the new RTL. Sign-off's power is
static analysis on a zero-delay activity; no dynamic IR drop was analysed.
The global route's power margin was 1.954 mW, 0.05 mW under 2 mW, while
the tree's and sign-off's were above it. Outside sign-off, which leaves
them out at this size, the kit's extra DRC rules ran on the revision's
GDS of this run after the release run (``make drc_extra
BUILD=build/marcy_syn_lp THREADS=8`` with the GDS held as built, 1 h 11
min): 4,608 markers, all metal1_pin_Offgrid inside the 14 SRAM macros and
none outside, PASS. Not run: metal density, since the block carries no
fill.

.. image:: img/11_lp_gated.png
   :width: 480

The picture shows the revision's routed layout by unit, with the fold store
rows in blue, the other gated register groups in black and the 94 clock
gates in red (``make lp_picture``).

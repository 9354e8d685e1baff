.. ===========================================================================
.. 13_eight_macro.rst - eight-macro derivative, sign-off of all eight
.. ===========================================================================

==========================================================================
Run 13: eight-macro derivative and release 1.6
==========================================================================

Run 13 builds the eight-macro derivative, revision D's function at two
layers per pass on the kit's 1,024-word macros, in a die of 2,326.56 x
1,557.36 um, and signs off all eight configurations. ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` ran from a fresh clone of commit
93145eb beside the project's locked limits, with an empty build folder
and an empty HOME, and took 2 h 31 min. The seven released configurations were
rebuilt from their inputs and repeated every recorded figure of run 12.

1. Verdicts
===========

The last lines of the eight sign-off runs were::

    SIGNOFF OPEN marcy_syn (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn-b (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn-c (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn-d (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn_130 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL marcy_syn_lp (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL marcy_syn_1k (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

The base, revisions B, C and D, the grade and the compact derivative are
open on the mutant check alone, which is on the pending list for each, and
pass every other check. The low-power revision and the eight-macro
derivative failed the mutant check for the opposite reason: each of their
draws met the bar of 26 of 30 in this run, so their pending rows held no
failure, and sign-off fails a pending row with nothing under it ("nothing
fails under the pending row ...: remove the row"). Both pass every other
check. In the derivative, sign-off proved the mutant that had survived an
earlier sign-off of the same RTL (survivor 2, the pass 0 term of the
scheduler's weight grant hold stuck at 0) equivalent and drew another,
which the bench caught: 26 of 30 (86.7%) and 19 of 20 in control logic.
That proof had not ended within its time in the earlier run, taken while
the machine carried other runs. In the low-power revision, sign-off set
the same mutant aside by its rule for logic that changes no used output,
where in run 12 that analysis had not finished, and caught the redrawn
one: 26 of 30. Both pending rows were removed after the run (commit
6da50f0). runs/signoff.csv came out with the rows of the seven released
configurations unchanged and 14 new rows of the derivative (same commit).
Every own check passed::

    OWN CHECKS PASSED: model fourstate layers check-floorplan test_check_floorplan scan_shift scan_shift_bad clock_check clock_check_bad check_views check_views_bad paths paths_bad exceptions_check exceptions_bad proof_mutant14 proof_hs_sync proof_pass_sched drc_extra_bad proof_hs_sync_c
    D OWN CHECKS PASSED: eco_d_start_bad eco_d_equiv eco_d_scan_shift eco_d_scan_shift_bad eco_d_fourstate d_clock_check lockstep_d lockstep_d_bad
    GRADE OWN CHECKS PASSED: grade_clock_check clock_check_local_bad grade_floorplan grade_scan_shift grade_fourstate grade_equiv
    COMPACT OWN CHECKS PASSED: compact_clock_check check_floorplan_compact compact_floorplan_bad test_check_floorplan_compact compact_scan_shift compact_fourstate compact_equiv
    LP OWN CHECKS PASSED: lp_clock_check lp_floorplan_check lp_scan_shift lp_fourstate lp_equiv lockstep lockstep_bad power_breakdown_bad lp_proved_files proof_hs_sync_lp
    EIGHT-MACRO OWN CHECKS PASSED: eight_clock_check clock_check_bad_1k check_floorplan_1k test_check_floorplan_1k eight_scan_shift eight_fourstate eight_equiv check_bench_patch check_bench_patch_bad check_unchanged_1k check_unchanged_1k_bad model_1k model_1k_selftest proof_pass_sched_1k proof_mutant14_1k

The derivative's views, its hand-off set (16 files, manifest of commit
93145eb with a clean work tree) and its ten bad sets passed in the same
run, as did the sets of the seven released configurations.

The derivative's slack at each corner and mode, from sign-off, is given
below. Setup counts recovery and output checks, hold counts removal.

=========  ===========  ============  ============
Mode       Corner       Setup (ns)    Hold (ns)
=========  ===========  ============  ============
func       slow         +0.303        +0.251
func       typ          +2.502        +0.164
func       fast         +3.358        +0.114
shift      slow         +1.894        +0.251
shift      typ          +4.556        +0.164
shift      fast         +6.066        +0.114
=========  ===========  ============  ============

The main figures of the derivative against revision D are given below.

======================================  ===============  ===============
Figure                                  Revision D       Derivative
======================================  ===============  ===============
macros                                  14               8
macro area (um^2)                       1,896,229        1,675,180
die (um)                                2,736 x 1,833.3  2,326.56 x 1,557.36
die area (um^2)                         5,015,909        3,623,291
core rows x sites                       479 x 5,658      406 x 4,805
layers per pass                         3                2
setup slack, slow, func (ns)            +0.931           +0.303
hold slack, fast (ns)                   +0.076           +0.114
cells at synthesis                      30,322           25,508
cells, buffers and ties aside           \-               23,838
cell area (um^2)                        718,564          628,501
utilization                             53.2%            65.1%
wire length (um)                        3,563,597        3,254,620
power, sustained workload (mW)          94.1             74.1
IR drop, worst rail                     0.136%           0.105%
bench cycles per ciphertext             1,536            4,096
first beat after an idle start          2,299            4,858
mutants, all and control                24/30, 18/20     26/30, 19/20
======================================  ===============  ===============

2. Function
===========

The derivative's RTL is revision D's with eight_macro/rtl.patch, which
changes the package, group_map, bank_port, xbar_rd, xbar_wr, loader,
wt_intake, pass_sched and the top, and adds the two 1,024-word wrappers.
The array, its clock gate and twiddles, the folding unit and syn_out are
revision C's files, byte for byte (make check_unchanged_1k, which fails on
a copy with one constant of twiddle_gen.sv changed). The bench is revision
D's with eight_macro/tb.patch, 26 lines of integer literals alone, which
make check_bench_patch confirms; its four bad cases (a comparison changed,
GOAL_CYCLES left at 3,300, the exact first-beat check left at layers == 3,
a line added) each fail with their expected line. Sign-off's bench on the
RTL and its gate-level runs on the synthesized and final netlists passed
all 12 runs, and the bench measured::

    figures: bench_ciphertext_cycles=4096
    single ciphertext: first beat 4858 and seq_done 4922 core cycles after the start

The interval is exactly the 4 x 1,024 cycles of the specification (section
14.4) with no stall, 104 cycles under the ceiling of 4,200, and the first
beat comes exactly at the stated 4,858 cycles, which the bench checks at
L = 2. The buffer release comes 1,028 cycles after an idle start, 511
later than revision D's. No scheduler assertion fired in any run, and no
read-after-write hold applied, so the interlock was seen to act only on
the planted faults with which its assertions were tried. The reference
model's derivative checks (python3 -m model check --design eight_macro)
passed: four different banks in every read and write cycle of every pass,
no stall at any pass boundary (the nearest read after write is 969
cycles), the loader and key addresses, and the six cases through four
banks of 1,024 words equal to the direct sums. Its selftest caught each of
five planted faults.

The mutant draw is the derivative's own. In run 13 it caught 26 of 30
over all modules and 19 of 20 in control logic, both over their bars.
Sign-off proved one drawn mutant equivalent and drew another in its place,
survivor 2 of an earlier sign-off of the same RTL, in which it had stayed
undecided (the pass 0 term of the weight grant hold stuck at 0, in the
changed scheduler). The project's own proof shows the same: a proof by
k-induction on the derivative's scheduler and weight intake that the grant
is high whenever the counters are active in pass 0, so the hold never
applies (make proof_pass_sched_1k, 66 s, with a bad copy that fails on the
same assertion). The four survivors are revision C's in files that the
patch leaves unchanged: 0 (the settle counter of the ring-to-core
handshake, make proof_hs_sync), 14 (the multiplier constant, whose added
constant the injection model maps to zero at all 256 syndromes at L = 2
too, make proof_mutant14_1k), and 10 and 22 (the ciphertext macro enables,
revision C's 8 and 21, answered by traces). The control survivor 90 is
revision C's 91 (make proof_hs_sync_c).

3. Outline
==========

The first synthesis gave 25,516 cells and 470,558 um^2 of cells. The
outline was set from the cell area after the clock tree and repair, which
global route measured at 625,464 um^2 on a provisional outline. With the
macros' 1,675,180 um^2, 65% asks for 3,539,452 um^2 of core. At 1.5 to 1
that is about 406 rows of 3.78 um, so the core takes 406 rows (1,534.68 um)
and 4,805 sites (2,306.40 um), 3,539,586 um^2, and with the flow's inset of
10.08 and 11.34 um the die is 2,326.56 x 1,557.36 um, 3,623,291 um^2, at an
aspect of 1.494 and 4.6% under the goal of 3,800,000 um^2. The final
layout holds 628,501 um^2 of cells, 65.1% of the core with the macros. The
floorplan check confirms every figure on the routed layout (make
check_floorplan_1k)::

    settings: core 2306.40 x 1534.68 um, 406 rows of 4805 sites
    settings: die 2326.56 x 1557.36 um, 3,623,291 um2, aspect 1.494
    pass settings: die area 3,623,291 um2
    pass settings: die aspect 1.494
    pass settings: signal layers Metal2 to Metal5
    pass settings: macro_masters as the derivative's macros
    pass settings: 7 pin windows on the edges of their ports
    die 2326.56 x 1557.36 um, 3,623,291 um2, aspect 1.494
    pass die area 3,623,291 um2
    pass die aspect 1.494
    utilization 65.08 % (2,303,681 of 3,539,586 um2, cell and macro area over the core, fill, decap and antenna cells left out)
    pass utilization 65.1 %
    pass 8 macros FIXED, 4 bank, 2 weight, 2 cipher
    pass 183 signal pins on their edges and in the windows of the settings
    pass pin order: 4652 pin pairs on 4 edges as in the base
    pass no pin over any of 8 macros
    pass layers: signals on ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5'], supplies on ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1']
    pass 32 spare scan flops with a tied clock left off the chains
    pass 8 chains within 0.0 % (691 to 691 flops)
    FLOORPLAN CHECK PASSED

The pins and spares come from eight_macro/footprint.txt, written by
scripts/compact_plan.py from the base's final DEF and revision C's spare
set. Each interface keeps its pins and order and moves along its edge as
one group: the ring by -105.60 um and the test pins by +825.60 um as in
the compact derivative, and the syndromes by -110.04 um, down the east
edge into the output stage's square. 32 of revision C's 40 spare clusters,
352 cells, make about 1% of the instances.

4. Floorplan, placement and global route
========================================

Three floorplans were judged at placement. Run A took the first placement
of the specification on a provisional outline of 410 rows: the ciphertext
pair side by side at the north row's west end and the weight memories east
of it up to x 2,219. Setup on placement estimates was +0.304 ns, but the
router's estimate put 17% of the die over capacity, up to 564% in the
88 um column east of the second weight memory, the only way between the
folding unit's east and north parts, and next at the weight gap. Run B
stacked the ciphertext pair as a facing pair at x 120 with a 73 um
channel, which moves the weight memories 237 um west and leaves a corner
of 324 um beside them, and gave the folding unit's store bank 1 the north
strip east of x 1,200 and that corner, its other parts the east region.
The summed overflow estimate fell from 36,885 to 9,082 tracks, and each
part of the folding unit kept its gated clock branch over one area. Run C
is run B on the final outline, and it is the layout that sign-off read.
Rebuilt from the floorplan stage it gives the same final DEF, byte for
byte.

Run B's first clock trees missed the local targets: capture registers
spread over up to 0.11 ns, some read ports had registers clocked before
their macro, and the array's gated branch lay 0.148 ns before
pass_sched's leaf. The tree stage now gives each read port a tap of its
own, with its macro's clock pin at the root of that small tree, and gives
pass_sched's leaf a tap balanced against the gated branch. The pads aim at
+0.05 ns inside the window, and the port tree's buffers are resized last.
Those settings (local_target_taps, local_target_aim) act only where a
configuration sets them, and the base, grade, compact and low-power tree
stages write the same databases as before.

The local densities of the regions, cell area over free area, are given
below at placement and after routing (make eight_density).

====================================  =========  =======
Region                                Placed     Final
====================================  =========  =======
array column                          38.7%      39.2%
band                                  41.4%      46.9%
east region                           43.0%      43.6%
corner beside the weight memories     42.9%      43.6%
north strip, folding unit             36.1%      36.8%
north strip, weight part              2.7%       2.9%
west strip                            14.2%      16.2%
ciphertext channel                    54.7%      67.0%
west bank channel                     57.4%      66.3%
east bank channel                     35.5%      43.1%
====================================  =========  =======

The north strip's weight part stays nearly empty, because the weight
intake's registers settled in the band by the memories' pins. Global route
on the tree stage's database ended with no overflow. Its congestion
report per layer was:

=======  ==========  ========  =======  ========================
Layer    Resource    Demand    Usage    Over adjusted capacity
=======  ==========  ========  =======  ========================
Metal2   306,545     82,294    26.9%    366
Metal3   408,364     115,769   28.4%    1,905
Metal4   483,567     124,111   25.7%    153
Metal5   802,124     135,205   16.9%    1,228
=======  ==========  ========  =======  ========================

Every gcell edge over its adjusted capacity had free tracks nearby, and
the router's fullest area was 137% of what detailed routing can fill at
the east bank channel's mouth (x 1,282 to 1,310, y 446 to 475 um of the
die), with 2.4% of the die above 100%. The busiest cuts of the routed
layout were Metal2 at the foot of the corner (94.8%, 383 nets), Metal2 in
the weight gap (84%) and Metal3 at the east bank channel's mouth (78.5%),
and all routed with no violation.

5. Closure
==========

The table below gives the worst slack at slow in mode func and at fast for
hold, stage by stage. The flow's figures are on its own estimates and
nominal extraction, the routed repair's on the extraction scaled as
sign-off scales it, and sign-off's on its own extraction.

=================================  ==============  ==============  ============
Stage                              Setup (ns)      Hold (ns)       Time (s)
=================================  ==============  ==============  ============
floorplan to placement             +0.307          \-              25
clock tree                         +0.296          +0.100          60
global route                       +0.304          +0.100          19
route, before repair (scaled)      -0.741          +0.096          48
routed repair (scaled)             +0.128          +0.109          38
final (nominal)                    +0.300          +0.108          5
sign-off                           +0.303          +0.114          \-
=================================  ==============  ==============  ============

Detailed routing started at +0.304 ns on global-route parasitics, above
the floor of +0.10 ns, with no overflow. On the routed layout the scaled
extraction showed 29 slew and 106 capacitance misses on read crossbar and
fold bank nets, which took setup to -0.741 ns. The scripted repair on the
routed database resized 82 cells, added 54 buffers and rerouted 546 nets
with no router violation, which brought setup to +0.128 ns on the scaled
extraction, and sign-off read +0.303 ns.

6. Worst paths
==============

The five worst endpoint families of setup at slow and hold at fast in each
mode, from sign-off's reports (``make eight_paths``), are given below
with their cause.

Func, setup at slow_1p08V_125C:

===================================================  ========  ======  =====================================
Family (endpoints)                                   Check     Slack   Cause
===================================================  ========  ======  =====================================
g_bank[*].u_bank_port.rd_data[*] (104)               setup     +0.303  bank clock to output, 7.82 ns
u_fold_unit.g_bank[*].u_bank.row_data[*][*] (3,328)  setup     +0.414  wire, 9 repeaters (5.59 ns)
u_wt_intake.capture_q[*][*] (104)                    setup     +0.441  weight clock to output, 7.70 ns
u_ct_intake.pin_addr_q[*][*] (18)                    setup     +0.581  logic, 6 levels
u_bfly_array.stage_lanes[*][*] (416)                 setup     +0.600  clock skew -0.33 ns
===================================================  ========  ======  =====================================

Shift, setup at slow_1p08V_125C:

===================================================  ========  ======  =====================================
Family (endpoints)                                   Check     Slack   Cause
===================================================  ========  ======  =====================================
u_fold_unit.u_syn_out.syn_data[*] (52)               recovery  +1.894  core_rst_n through 29 repeaters
u_fold_unit.u_syn_out.syn_last (1)                   recovery  +2.772  the same, 27 repeaters
u_fold_unit.u_syn_out.syn_valid (1)                  recovery  +2.774  the same, 27 repeaters
u_fold_unit.pos_row[*] (4)                           recovery  +3.034  the same, 25 repeaters
u_fold_unit.use_tap (1)                              recovery  +3.035  the same, 25 repeaters
===================================================  ========  ======  =====================================

Func and shift, hold at fast_1p32V_m40C (the same families in both modes):

===================================================  ========  ======  =====================================
Family (endpoints)                                   Check     Slack   Cause
===================================================  ========  ======  =====================================
g_bank[*] macro B_DIN[*] (104)                       hold      +0.114  macro hold time, 0.374 ns
g_bank[*] macro B_ADDR[*] (40)                       hold      +0.114  macro hold time, 0.339 ns
u_ct_intake.capture_q[*][*] scan input (32)          hold      +0.121  clock skew +0.143 ns
scan_lockup_1 (1)                                    hold      +0.125  short data path, 0.127 ns
u_ct_intake.u_ct_ram0 macro A_WEN (1)                hold      +0.127  short data path, 0.383 ns
===================================================  ========  ======  =====================================

The other eight cases, from sign-off's reports of each corner (the same
``make eight_paths``), are given below. At typ and fast, func setup is led
by paths from the input ports, whose budgets do not scale with the
corner, shift setup by the same reset recovery families and hold by the
same bank write families, each with more margin than in the tables above.

====================  ===================================================  ========  ======
Case                  Family (endpoints)                                   Check     Slack
====================  ===================================================  ========  ======
func, setup at typ    u_fold_unit.g_bank[*].u_bank.u_gate (2)              setup     +2.502
                      u_fold_unit.u_syn_out.syn_data[*] (52)               setup     +2.697
                      u_pass_sched.open_starts[*] (3)                      setup     +2.708
                      u_fold_unit.beat[*] (7)                              setup     +2.926
                      u_pass_sched.entry_buf[*] (2)                        setup     +2.960
func, setup at fast   u_pass_sched.open_starts[*] (3)                      setup     +3.358
                      u_fold_unit.g_bank[*].u_bank.u_gate (2)              setup     +3.422
                      u_pass_sched.entry_buf[*] (2)                        setup     +3.519
                      u_fold_unit.u_syn_out.syn_data[*] (52)               setup     +3.526
                      u_pass_sched.entry_valid[*] (2)                      setup     +3.545
func, hold at slow    g_bank[*] macro B_DIN[*] (104)                       hold      +0.251
                      g_bank[*] macro B_ADDR[*] (40)                       hold      +0.307
                      u_ct_intake.count_q[*] scan input (9)                hold      +0.365
                      u_ct_intake.pin_wdata_q[*][*] scan input (32)        hold      +0.370
                      scan_lockup_1 (1)                                    hold      +0.374
func, hold at typ     g_bank[*] macro B_DIN[*] (104)                       hold      +0.164
                      g_bank[*] macro B_ADDR[*] (40)                       hold      +0.179
                      scan_lockup_1 (1)                                    hold      +0.213
                      u_ct_intake.count_q[*] scan input (9)                hold      +0.218
                      u_ct_intake.pin_wdata_q[*][*] scan input (32)        hold      +0.221
shift, setup at typ   u_fold_unit.u_syn_out.syn_data[*] (52)               recovery  +4.556
                      u_fold_unit.u_syn_out.syn_last (1)                   recovery  +5.101
                      u_fold_unit.u_syn_out.syn_valid (1)                  recovery  +5.102
                      u_fold_unit.pos_row[*] (4)                           recovery  +5.252
                      u_fold_unit.use_tap (1)                              recovery  +5.253
shift, setup at fast  u_fold_unit.u_syn_out.syn_data[*] (52)               recovery  +6.066
                      u_fold_unit.u_syn_out.syn_valid (1)                  recovery  +6.416
                      u_fold_unit.u_syn_out.syn_last (1)                   recovery  +6.416
                      u_fold_unit.use_tap (1)                              recovery  +6.508
                      u_fold_unit.pos_row[*] (4)                           recovery  +6.508
shift, hold at slow   the five families of func, hold at slow              hold      +0.251
shift, hold at typ    the five families of func, hold at typ               hold      +0.164
====================  ===================================================  ========  ======

Families outside sign-off's five reported paths a group are timed again on
the routed database with sign-off's parasitics, here those of a sign-off
of the same layout (the same DEF, byte for byte) taken before run 13,
whose families and slacks run 13's reports repeat. That rerun reads some
families lower than sign-off: the butterfly lanes at +0.226 ns, the fold
bank rows at +0.297 ns, the ciphertext address registers at +0.430 ns and
the weight capture registers at +0.434 ns, and for hold at fast the
ciphertext capture registers' scan inputs at +0.102 ns and the ciphertext
macro's A_WEN at +0.109 ns. All stay positive, and the tables give
sign-off's figures. The butterfly lanes' rerun figure is the lowest setup
slack that any timing of the derivative has read.

7. Read paths and clock
=======================

The read paths from the new macros are the wall, as the specification
expects (section 14.5). Sign-off's worst setup path runs from
g_bank[2]'s A_DOUT[21] to its capture register, +0.303 ns, with 7.82 ns
of macro clock to output at slow. The weight read paths lead their family
at +0.441 ns with 7.70 ns of clock to output, and the ciphertext reads
keep about +1.5 ns. The clock check on the extracted layout gave::

    func slow: 5458 clock pins of core_clk
      insertion 2.632 ns at u_wt_intake.capture_q[0][26]$_DFF_P_/CLK (limit 3.000)
      earliest  2.239 ns at g_bank[3].u_bank_port.u_ram.u_macro/B_CLK
      skew      0.393 ns (limit 0.600)
    func slow: local targets (read ports 0 to +0.100 ns after their macro, array gated branch within 0.100 ns of pass_sched's leaf)
      read port g_bank\[0\].u_bank_port.u_ram.u_macro/A_CLK: clock pin 2.355 ns, 26 capture registers +0.065 to +0.084 ns
      read port g_bank\[1\].u_bank_port.u_ram.u_macro/A_CLK: clock pin 2.365 ns, 26 capture registers +0.071 to +0.083 ns
      read port g_bank\[2\].u_bank_port.u_ram.u_macro/A_CLK: clock pin 2.405 ns, 26 capture registers +0.020 to +0.035 ns
      read port g_bank\[3\].u_bank_port.u_ram.u_macro/A_CLK: clock pin 2.406 ns, 26 capture registers +0.028 to +0.035 ns
      read port u_ct_intake.u_ct_ram0.u_macro/A_CLK: clock pin 2.346 ns, 16 capture registers +0.043 to +0.049 ns
      read port u_ct_intake.u_ct_ram1.u_macro/A_CLK: clock pin 2.340 ns, 16 capture registers +0.045 to +0.053 ns
      read port u_wt_intake.u_wt_ram0.u_macro/A_CLK: clock pin 2.571 ns, 52 capture registers +0.048 to +0.061 ns
      read port u_wt_intake.u_wt_ram1.u_macro/A_CLK: clock pin 2.486 ns, 52 capture registers +0.053 to +0.056 ns
      array gated branch: 416 clock pins -0.070 to -0.053 ns from pass_sched's leaf (27 pins, mean 2.416 ns)
    func slow: macro clock slew 0.117 ns at g_bank[1].u_bank_port.u_ram.u_macro/B_CLK (limit 0.200), 12 macro clock pins
    shift slow: macro clock slew 0.117 ns at g_bank[1].u_bank_port.u_ram.u_macro/B_CLK (limit 0.200), 12 macro clock pins
    clock check passed

Every read port's capture registers are clocked 0.020 to 0.084 ns after
their macro's clock pin, inside the window of 0 to +0.1 ns, and the worst
macro clock pin slew is 0.117 ns against 0.200 ns. The clock check fails
on its bad case (a slew bound of 10 ps and a window before the macro's
edge) with the expected lines. The slow timing model gives 2.597 ns of
insertion, and the typ and fast models a late tree of 1.561 and 1.063 ns.
Sign-off's clock slew is 62.0 ps at typ (limit 150) and its port skew
0.065 ns (limit 0.5).

8. Power and IR drop
====================

Sign-off's power on the sustained workload (test=workload, typical corner)
is 74.08 mW, 61.7 mA at 1.2 V, against revision C's 94.15 mW in the same
run. The split by group is given below (make power_1k).

==================================  ==========  ==========
Group (mW)                          Derivative  Revision C
==================================  ==========  ==========
SRAM macros                         31.77       36.22
registers                           22.16       33.96
clock buffers and gates             8.25        9.64
combinational                       11.91       14.33
total                               74.08       94.15
==================================  ==========  ==========

The folding unit takes 8.18 mW against 17.94 mW, since its store takes a
group every second cycle, the weight memories and intake 11.21 against
18.30 mW with two macros instead of four, and the array 7.48 against
10.58 mW with two layers instead of three. The bank ports take 27.34
against 26.57 mW. Per ciphertext the derivative uses about 2.1 times
revision C's energy, since it runs 4,096 cycles where revision C runs
1,536. The static drop from the block's TopMetal1 pins is 0.092% on VDD
and 0.105% on VSS (1.26 mV), against the limit of 3%, which leaves 2.89% to
the top's grid (integration notes, section 15).

9. Release run
==============

The release run of the derivative, ``signoff run
signoff/marcy_syn_1k.toml --release``, ran in the same clone moved to
commit 6da50f0, which adds the recorded rows and removes the two stale
pending rows and changes no build input, alone on the machine. Nothing may
stay pending in a release run, and it ended::

    PASS  mutants      2 of 2 items passed, 545 s
    SIGNOFF PASS marcy_syn_1k: 30 passed; not applicable: frozen, rebuilt, levels, faults

The derivative is signed off. Its mutant figure rests on sign-off proving
the grant hold mutant equivalent within its time, which it did here and in
the whole run, and did not in the earlier run on a loaded machine. If a
later run leaves it undecided, the draw falls to 25 of 30 and the project's
proof (make proof_pass_sched_1k) answers it.

The low-power revision's sign-off ran again alone in the same clone at
commit 6da50f0, on the layout of run 13, without its pending row::

    PASS  mutants      2 of 2 items passed, 758 s
    SIGNOFF PASS marcy_syn_lp: 31 passed; not applicable: rebuilt, levels, faults

Its mutant figure rests on sign-off's rule setting the grant hold mutant
aside within its time, as here and in the whole run, where run 12's
analysis did not finish. Its release run at the same commit, alone on
the machine, ended::

    SIGNOFF PASS marcy_syn_lp: 31 passed; not applicable: rebuilt, levels, faults

so the low-power revision, released in 1.4 as not signed off, is signed
off on its released layout, rebuilt in run 13 with every recorded figure
of runs 11 and 12.

10. Continuous integration
==========================

CI now runs the derivative's lock, design file and bench, the bench
patch's scope check and its bad cases, the unchanged-unit check, the
floorplan's outline bad case, its layout through placement with the early
sign-off and the floorplan check on the placed layout, and in the proof
lane the model's bank map check and the derivative's scheduler proof.
Nothing was left out. A fresh clone of commit badac0b with an empty HOME,
alone on the machine, ran ``.ci/run`` in 16.0 min and ended ``38 passed,
0 failed``, exit 0, under the 20-minute aim. A fresh clone of commit
a701b17, which holds this record, first stopped at the derivative's
placement when the disk filled with the build folders of earlier runs.
After those folders were removed, the same clone's run ended ``38 passed,
0 failed``, exit 0, in 11.2 min, alone on the machine.

11. Not checked and open
========================

- Open, in the base, revisions B, C and D, the grade and the compact
  derivative: the mutant bar (pending row of each).
- The interlock never held a read in any bench run at L = 2, so its
  hazard assertions were seen to fire only on planted faults.
- The ring-node snapshot case of revision C (a core reset within the
  setup and hold window of a snapshot edge) carries over, as in
  revision D.
- Metal density was not run, since the block carries no fill. The kit's extra DRC rules, which
  sign-off leaves out at this size, ran outside sign-off on the
  derivative's GDS (``make drc_extra BUILD=build/marcy_syn_1k``, 4 threads,
  81 min), streamed from the same DEF as run 13's: 1,536 markers, all
  metal1_pin_Offgrid inside the 8 macros and none outside, PASS.
- The floorplan check's layout bad case (pins off edge, a pin over a
  macro) is the compact derivative's; the derivative has only its outline
  bad case.
- The north strip's weight part holds 2.9% of cells, since the weight
  intake's registers settled in the band by the memories' pins. The
  utilization target holds over the core as a whole.

.. image:: img/13_1k_units.png
   :width: 480

The picture shows the derivative's routed layout by unit, with its regions
outlined, the spare cells and the read ports' clock pads marked and the
pins on the die edge (``make eight_picture``, from the same DEF as run
13's).

.. ===========================================================================
.. 08_revision_c.rst - revision C by functional ECO, sign-off of all three
.. ===========================================================================

==========================================================================
Run 08: revision C by functional ECO, and release 1.1
==========================================================================

Run 08 builds revision C, the third stepping, by a functional ECO on the
routed revision B, and signs off all three revisions. Revision C fixes the
status snapshot crossing that the handshake proof of run 06 found open
(run record 06, section 8). ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` ran from a fresh clone of commit 2fd2340 beside the project's
locked limits, with an empty build folder and an empty HOME, and took
47 min. The base and revision B were rebuilt from the frozen RTL, bench
and scripts and repeated every recorded figure of runs 06 and 07.

1. Verdicts
===========

The last lines of the three sign-off runs were::

    SIGNOFF OPEN marcy_syn (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn-b (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn-c (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Revision C is open on the mutant check alone, which the base also has
open, and passes every other check: lock, design, bench, coverage,
gatesim, size, equiv, rtl, structure, crossings, frozen, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions and goals. The
record check is not applicable with ``--record``. runs/signoff.csv came out
with the rows of the base and of revision B unchanged and fifteen new rows
of revision C. Every own check passed::

    OWN CHECKS PASSED: model fourstate layers check-floorplan test_check_floorplan scan_shift scan_shift_bad clock_check clock_check_bad check_views check_views_bad paths paths_bad exceptions_check exceptions_bad proof_mutant14 proof_hs_sync proof_pass_sched drc_extra_bad proof_hs_sync_c

The table below gives the main figures of revision C against revision B.

======================================  ============  ============
Figure                                  Revision B    Revision C
======================================  ============  ============
setup slack, slow, func (ns)            +0.931        +0.931
hold slack, fast (ns)                   +0.109        +0.076
cell area (um^2)                        712,344       718,564
wire length (um)                        3,556,330     3,562,820
power, sustained workload (mW)          94.1          94.1
excepted endpoints                      1,042         1,052
bench cycles per ciphertext             1,536         1,536
======================================  ============  ============

The worst hold path of revision C is the new synchronizer's own stage, from
u_status_reset.sync_q1 to sync_q2 at the fast corner (section 4). The ten
new excepted endpoints all lie under the reset ports' bound and its hold
cut: three more endpoints in func (9 against 6) and two more in shift (481
against 479), each counted for both exceptions. ``make exception_counts``
on the revision C layout with revision B's mode files gave these counts,
against those of the base's layout. The 14 exceptions are the base's.

2. The change
=============

The RTL change is one reset synchronizer in the top's wiring
(eco/rev_c/rtl.patch). The core side of u_status_sync is reset by
ring_rst_n through u_status_reset, a reset_sync of core_clk with the same
test_mode bypass as the other two, and core_rst_n no longer reaches it. A
comment of cfg_regs is updated to match. The frozen RTL stays as it was,
and the patch is applied to a copy in build/marcy_syn/eco_c/src.

The comparison of the two syntheses (eco/cone_diff.py) found the changed
inputs below. 1,958 other register inputs had different structure after
synthesis of the changed RTL but the same values on 4,096 random vectors,
and were left as they are. The equivalence checks below prove the result::

    added register u_status_reset.sync_q1$_DFF_PN0_
    added register u_status_reset.sync_q2$_DFF_PN0_
    changed input u_status_sync.req_q$_DFFE_PP0P_/RESET_B
    changed input u_status_sync.settle_q[0]$_DFFE_PP0P_/RESET_B
    changed input u_status_sync.settle_q[1]$_DFFE_PP0P_/RESET_B
    changed input u_status_sync.u_ack_sync.sync_q1$_DFF_PP1_/RESET_B
    changed input u_status_sync.u_ack_sync.sync_q2$_DFF_PP1_/RESET_B
    restructured inputs with the same values 1958
    cone cells to copy 1

3. The ECO
==========

eco/rev_c.tcl made the patch on revision B's routed database in 14 s. The
new registers joined the leaf net of the registers that they reset::

    patch existing u_status_sync.req_q$_DFFE_PP0P_/RESET_B -> eco_c_net_n3
    patch clock u_status_reset.sync_q1$_DFF_PN0_/CLK -> clknet_leaf_5_clock_trunk_west_1_out, 5.4 um from its nearest sink
    patch clock u_status_reset.sync_q2$_DFF_PN0_/CLK -> clknet_leaf_5_clock_trunk_west_1_out, 5.4 um from its nearest sink
    patch cells added: 4, removed: 0
    spare cells: 440 in 40 clusters
    nets to route: 90
    router violations: 0
    antenna nets: 0

No cell went dead, so none was removed. Legalization moved five spare
cells more than 12 rows from their targets, the farthest spare_34_flop_8
by 77 um, in the crowded area beside the pass scheduler. The counting
script gave::

    revision B cells        39882
    added by the fix            4
    added spares              440
    resized                     0
    moved                       0
    removed                     0
    fix share                0.01 %   (limit 1.00 %)
    changed share            1.11 %   (limit 4.00 %, spares included)
    clock cells              1116
    clock nets               1118
    new clock sinks             2
    clock changes               0
    PASS clock tree unchanged but for the new registers, and both shares within their limits

``make eco_c_count_bad`` failed on its three bad records with::

    FAIL the fix changed 447 cells, 1.12 % of 39882, over 1.00 %
    FAIL clock cell u_bfly_array.u_clock_gate.u_cell changed from sg13g2_slgcp_1 1300800 805140 R0 to sg13g2_slgcp_1_resized 1300800 805140 R0
    FAIL clock net u_bfly_array._00001_ gained the load spare_00_flop_8/CLK, which is no new register

The equivalence of the ECO netlist with revision C's RTL passed (``equiv
eco_c: PASS``), as did sign-off's equiv check against revision C's own
synthesis and its rtl check against revision C's RTL. Sign-off's frozen
check compared the layout with revision B's routed DEF::

    pass ports 0 changes
    pass pin_order 0 changes
    pass outline 0 changes
    pass placement 0 changes
    pass clock_tree 0 changes
    pass listed 0 frozen.except names that match no change
    note: clock_tree: frozen.except allows 42 changes
    figures: cells_added 444, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 195

The 42 allowed changes are the two new registers on the leaf net and the
40 spare flops. Sign-off counts 195 rerouted nets, against the 90 whose
wires the script destroyed, because the router also moves neighbouring
wires. The goal eco_changed_pct, revision B's formula, came to 1.1137 of
at most 4.

The picture below marks the fix's four cells in red and the spares in
blue (``make eco_c_picture``).

.. image:: img/08_rev_c_units.png
   :width: 480

4. Paths through the changed cones
==================================

The paths from and to the new registers and through the rewired reset
pins, from the ECO's own timing on extracted wires
(build/marcy_syn/eco_c/reports/eco_c_paths.rpt), are given below. The five
worst of each kind are listed.

=====  ======  ==========  ====================  =====================================
Check  Corner  Slack (ns)  From                  To
=====  ======  ==========  ====================  =====================================
max    slow    +7.57       u_status_reset.sync_q2  u_status_sync.settle_q[0] (recovery)
max    slow    +7.57       u_status_reset.sync_q2  u_status_sync.settle_q[1] (recovery)
max    slow    +7.57       u_status_reset.sync_q2  u_status_sync.u_ack_sync.sync_q1 (recovery)
max    slow    +7.57       u_status_reset.sync_q2  u_status_sync.u_ack_sync.sync_q2 (recovery)
max    slow    +7.59       u_status_reset.sync_q2  u_status_sync.req_q (recovery)
min    fast    +0.08       u_status_reset.sync_q1  u_status_reset.sync_q2 (hold, func)
min    fast    +0.08       u_status_reset.sync_q1  u_status_reset.sync_q2 (hold, shift)
min    fast    +0.25       u_status_reset.sync_q2  u_status_sync.req_q (removal)
min    fast    +0.25       u_status_reset.sync_q2  u_status_sync.settle_q[0] (removal)
min    fast    +0.25       u_status_reset.sync_q2  u_status_sync.settle_q[1] (removal)
=====  ======  ==========  ====================  =====================================

Each recovery path runs through the bypass multiplexer alone (0.29 ns).
The synchronizer's own hold path has no logic between its stages and sets
the block's worst hold slack, +0.076 ns in sign-off, which meets the limit
without repair. No repair ran.

5. Proofs and bench
===================

The frozen proof (``make proof_hs_sync``) was left as it is, and its core
reset task still fails, as expected, on the frozen RTL::

    PASS status_core_reset: FAIL, expected FAIL
         failed assertion hs_sync_transfer_proof.no_write_at_capture at hs_sync_proof.sv:224.7-224.45 step 58

``make proof_hs_sync_c`` reads the wiring of u_status_sync from the top it
is pointed at, with both resets free and the minimum core reset of 4
edges. At the commit of this sign-off it ran five tasks. Revision C
passed, and the same harness failed on the frozen RTL::

    PASS wiring_bad: error, expected error
    PASS status_c: PASS, expected PASS
    PASS status_c_cover: PASS, expected PASS
    PASS status_frozen: FAIL, expected FAIL
         failed assertion hs_sync_c_proof.load_not_pending at hs_sync_c_proof.sv:148.7-148.46 step 72
    PASS status_frozen_capture: FAIL, expected FAIL
         failed assertion hs_sync_c_proof.no_write_at_capture at hs_sync_c_proof.sv:151.7-151.45 step 76
    formal hs_sync_c: 5 passed, 0 failed

In both frozen traces a core reset cuts a request that the ring side has
already sampled, and after release the core launches again while that
request is still pending. At step 76 the snapshot register is written in
the step of the ring's capture edge. The proof, not the bench, shows the
defect: the bench runs without delays, so a capture that the frozen RTL
cuts still takes one whole value there.

Revision C's bench adds a sweep to both core reset runs. After each core
reset alone of 10 and of 4 core cycles, five read frames take the data
byte of STATUS, ERR or DONE_CNT at ring edges 1 to 20 after release, so
that over four resets each register is read at each edge once. Every value
must be 0x00 or one that the prediction held at a core edge within 8 ring
plus 8 core cycles, with ERR at 0x06, DONE_CNT at 0x03 and STATUS at 0x0D
before each reset. The twelve runs passed in sign-off and took 10.8 s of
simulation together (limit 40 s). The sweep also passed on the frozen RTL,
as expected, and it failed on a scratch copy of revision C whose capture
mixes in the live core value on odd bits::

    BENCH FAIL: 10-cycle core reset, data byte at ring edge 1: register 0x03 reads 0x04, allowed 0x06 or 0x00

6. Mutants
==========

Revision C's mutant draw holds the six survivors of the base in its main
draw (24 of 30, bar 26), so revision C is open on the same item as the
base. Its control draw caught 18 of 20 (bar 14), with two survivors.
Survivor 102 is the base's control survivor 101 under another number
(g_bank[4].u_bank_port.rd_en_q stuck at 1). Survivor 91 is new::

    91,control,survived,,build/marcy_syn/eco_c/src/rtl/reset_sync.sv:15: u_status_reset.sync_q1 stuck at 1

It lets the core side of the status handshake leave a ring reset one
core_clk edge early. No port can see this, because that side resets its
acknowledge synchronizer to 1 and cannot launch before the ring side lowers
its acknowledge, several ring_clk edges after release. A formal proof,
added after this sign-off as the task mutant91 of ``make proof_hs_sync_c``,
shows the same dst_valid, dst_data and src_load as revision C in every step
once both resets have been applied, at 5 or more core_clk edges per ring_clk
edge, with the hold registers free. Its cover reaches a word delivered after
a second ring reset, and the same harness fails with sync_q1 stuck at 0.
In the clone of the release run (commit 5dcd5a5) the target gave::

    PASS mutant91: PASS, expected PASS
    PASS mutant91_cover: PASS, expected PASS
    PASS mutant91_bad: FAIL, expected FAIL
         failed assertion hs_sync_c_mutant91_proof.same_valid at hs_sync_c_proof.sv:306.5-306.58 step 75
    formal hs_sync_c: 8 passed, 0 failed

With no bound on the clock ratio the mutant is visible, so the proof rests
on the ratio of the specification. No bench test can catch it.

7. Hand-off and views
=====================

The sign-off run built the three hand-off sets from commit 2fd2340 with a
clean work tree, and the views check passed on each. Revision C's set holds
a func and a shift timing model at each corner::

    # marcy_syn revision C hand-off
    # commit 2fd2340b0561292657b0cd6f8ae846e86f4705f3
    # work tree clean
    corners shift fast against typ: late tree core_clk 1.103/1.606 ns ring_clk 0.176/0.256 ns, clock-to-output ratio 0.65 to 0.68 over 74 outputs
    corners shift typ against slow: late tree core_clk 1.606/2.530 ns ring_clk 0.256/0.402 ns, clock-to-output ratio 0.61 to 0.63 over 74 outputs

The seven bad sets of the base and revision B and the four bad sets of
revision C's shift models failed with their expected lines, among them::

    check_views rejects the bad set shift_budget: FAIL marcy_syn_shift_slow.lib: output scan_out[0] misses its setup budget of 16.000 ns by 7.169 ns
    check_views rejects the bad set shift_func: FAIL marcy_syn_shift_slow.lib: every arc equals the slow func model's

8. Release run
==============

``signoff run --release`` ran on revision C's configuration in the clone
of the sign-off run, moved on to commit 5dcd5a5, whose later commits
change no input of the build (the proof of mutant 91, the pending row's
text and the recorded figures). In a release run nothing may stay pending,
and the record check compares the figures with runs/signoff.csv. The last
line was::

    SIGNOFF FAIL marcy_syn-c (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The lock and record checks passed, and the mutant check fails because a
release does not accept the pending row. This is the verdict of revision C
in release 1.1. The base and revision B keep their release runs of run 07,
since their build and figures are unchanged.

9. Extra DRC rules
==================

``make drc_extra BUILD=build/marcy_syn/eco_c THREADS=4`` ran the kit's full
deck with its extra rules on revision C's GDS of this run, outside sign-off,
in 1 h 53 min. Every marker lies inside the kit's SRAM macros, as on the
base in runs 06 and 07, so the fix cells and the spares add none::

    rule                      in macros  outside
    M2.c1                             6        0
    metal1_pin_Offgrid             4608        0
    markers: 4614 inside 14 macros, 0 outside
    PASS

10. Not checked and open
========================

- A core reset that asserts within the setup and hold window of the
  core_clk edge at which a snapshot is taken can still mix that one
  snapshot, because the reset clears the status registers at any time and
  the snapshot register has no reset. This was found by reasoning; neither
  the proof, whose status data is free, nor the bench, which has no
  delays, can show it. It is stated as open in the interface
  specification, section 5.2.
- The two new registers are not on a scan chain. They are bypassed in
  mode shift, where the reset follows ring_rst_n.
- The proofs of revision C hold test_mode at 0, and order clock edges
  without delays.
- The bench reads the three registers in separate frames, so it checks
  each read against its own prediction and not that the three came from
  one core edge.
- Metal density was not checked, and the SRAM macros are black boxes to
  DRC and LVS, as for the base.
- The views of revision B are taken from its layout as built, so make does
  not rewrite them when that layout changes in an existing build folder;
  a clean build, as in this run, writes them afresh. Revision C's views
  compare the layout's sums and are written again on a change.

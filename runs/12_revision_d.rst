.. ===========================================================================
.. 12_revision_d.rst - revision D, sign-off of all seven
.. ===========================================================================

==========================================================================
Run 12: revision D and release 1.5
==========================================================================

Run 12 builds revision D, marcy_syn-d: revision C with a read-only REV
register at ring address 0x07 that reads 0x04, the stepping number, made as
a metal-only ECO on revision C's routed database with revision C's spare
cells (design specification, section 13). Firmware could not tell the
steppings apart, since ID reads 0x5C in all of them, while the base and
revision B can return a mixed STATUS, ERR or DONE_CNT in the first 16
ring_clk cycles after a core reset and revision C only in the narrow case
of a reset inside a snapshot edge's window (Marcy-SYN interface
specification, section 5.2). The run signs off all seven configurations.
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a fresh clone
of commit 30af285 beside the project's locked limits, with an empty build
folder and an empty HOME, and took 2 h 31 min. The six released
configurations were rebuilt from their frozen inputs and repeated every
recorded figure of run 11, so runs/signoff.csv kept their rows and gained
the rows of revision D.

1. Verdicts
===========

The last lines of the seven sign-off runs were::

    SIGNOFF OPEN marcy_syn (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn-b (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn-c (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn-d (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn_130 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn_lp (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Revision D is open on its mutant row alone. Its draw is revision C's, with
the same 50 mutants, verdicts and catching runs: 24 of 30 in the draw of
all modules and 18 of 20 in the control draw. The REV patch changes only
cfg_regs, and the one mutant of the draw there (2, a write data bit of
CTRL stuck at 0) is caught as in revision C. Its pending row (commit
30af285) gives revision C's proofs and traces of the six survivors, and
a trace of control survivor 102 (section 4).

Every own check passed in the run::

    OWN CHECKS PASSED: model fourstate layers check-floorplan test_check_floorplan scan_shift scan_shift_bad clock_check clock_check_bad check_views check_views_bad paths paths_bad exceptions_check exceptions_bad proof_mutant14 proof_hs_sync proof_pass_sched drc_extra_bad proof_hs_sync_c
    D OWN CHECKS PASSED: eco_d_start_bad eco_d_equiv eco_d_scan_shift eco_d_scan_shift_bad eco_d_fourstate d_clock_check lockstep_d lockstep_d_bad
    GRADE OWN CHECKS PASSED: grade_clock_check clock_check_local_bad grade_floorplan grade_scan_shift grade_fourstate grade_equiv
    COMPACT OWN CHECKS PASSED: compact_clock_check check_floorplan_compact compact_floorplan_bad test_check_floorplan_compact compact_scan_shift compact_fourstate compact_equiv
    LP OWN CHECKS PASSED: lp_clock_check lp_floorplan_check lp_scan_shift lp_fourstate lp_equiv lockstep lockstep_bad power_breakdown_bad lp_proved_files proof_hs_sync_lp

make signoff itself ended with an error, on revision D's views alone. The
views step stopped before writing anything, because it held the stream to
the database, as the low-power revision's does, while revision D makes
both from the spliced DEF, so the stream is the older file::

    views_d: build/marcy_syn/eco_c/eco_d/12_final.gds is older than build/marcy_syn/eco_c/eco_d/12_final.odb

Commit 1d71223 holds the stream to the DEF and the clock report to the
database, and the commits up to ecd5d06 change no input of the layouts. In
the same clone, moved to commit ecd5d06 and on the same build folder,
``make views_d handoff_d check_handoff_d check_handoff_bad_d`` then wrote
the views, whose slow model's insertion is revision C's 2.657 ns, built the
hand-off set (18 files, manifest of commit ecd5d06 with a clean work tree),
passed the views check against revision C's pins, outline and slow
insertion, and rejected the three bad sets::

    insertion against revision C: 2.657 against 2.657 ns, tolerance 0.050 ns
    check_views rejects the bad set d_reference_pin: FAIL marcy_syn.lef: pin syn_data[10] differs from revision C's in shapes: ...
    check_views rejects the bad set d_reference_supply: FAIL marcy_syn.lef: supply VDD differs from revision C's in shapes: ...
    check_views rejects the bad set d_reference_insertion: FAIL marcy_syn_slow.lib: core_clk insertion differs from revision C's by 0.200 ns (2.857 against 2.657 ns)

The hand-off sets of the six released configurations were built and
checked in the run itself.

Revision D's release run, in which nothing may stay pending, ran in the
same clone at commit ecd5d06 on the same build (``signoff run
signoff/marcy_syn_d.toml --release``) and ended::

    SIGNOFF FAIL marcy_syn-d (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Its record item found revision D's figures within 2% of the rows that run
12 added to runs/signoff.csv. The six released configurations keep their
release runs of runs 07 to 11.

2. The change
=============

2.1 Start check
---------------

The ECO starts only from the released revision C. eco/rev_d holds the
sha256 sums of revision C's final netlist and DEF and a digest of each GDS
layer below Metal1, taken from the build of run 11 (a clean clone of
commit 3649622, whose figures repeated runs 08 to 10). The rebuilt
revision C of this run matched them all before any edit::

    PASS sha256 netlist         fd95d216c264b4f7251201cafab9b2dbef93f97678ae14a55aee4947c7a53a84
    PASS sha256 def             2aa6a50b0764e86024fb098a21f859afa90a0beaf0608882140d7c01b9fad8d5
    PASS layer 1/0              Activ.drawing 6538488 shapes
    ...
    PASS layer 189/4            prBoundary.boundary 203170 shapes
    start check: 15 items, 0 failed, 5.9 s

The base layers are every layer and datatype outside GDS layers 8, 10, 19,
29, 30, 49, 50, 66, 67, 125, 126, 133 and 134 (Metal1 to TopMetal2 and
their vias): Activ, GatPoly, Cont, pSD, DigiBnd, SRAM, NWell, TEXT, the
diode recognition layer and prBoundary, ten in all. The digest of a layer
is taken cell by cell over sorted shapes and placements, so it does not
depend on the GDS header's dates. The whole file's sum does: run 11's
stream and this run's differ in sha256 while every layer digest agrees.
make eco_d_start_bad altered a copy of the digest file three ways, and the
check failed on each with the one expected line::

    layer_digest: FAIL layer 1/0              Activ.drawing digest 8a76037c107bf6f5, expected 0000000000000000 (6538488 shapes, expected 6538488)
    netlist_sum: FAIL sha256 netlist         fd95d216...a53a84 in build/marcy_syn/eco_c/12_final.v, expected 0000...0000
    unlisted_layer: FAIL layer 189/4            prBoundary.boundary not listed in the digest file

2.2 Spares and connections
--------------------------

The spare map, eco/rev_d/spare_map.tsv, lists 39 pins: the eleven drivers
of the functional nets that the change reads, the 27 spare pins and the
one load that moves. The ECO checked every row against revision C's
database and found the nine spares free (dont_touch, every input on its
cluster's tie net, output open) before it changed anything. The spares used
are given below.

==================  ======  ==============================================
Spare               Cell    Inputs and output
==================  ======  ==============================================
spare_27_nor2_4     nor2    reg_addr[7], reg_addr[6] to rev_addr_7_6_clear
spare_28_nor2_4     nor2    reg_addr[5], reg_addr[4] to rev_addr_5_4_clear
spare_26_nand2_3    nand2   rev_addr_7_6_clear, rev_addr_5_4_clear to rev_addr_7_4_any
spare_26_nor2_4     nor2    rev_addr_7_4_any, reg_addr[3] to rev_addr_7_3_clear
spare_27_nand2_3    nand2   reg_addr[2], reg_addr[1] to rev_addr_2_1_set_n
spare_28_nand2_3    nand2   reg_addr[0], stage_replace_q to rev_addr_0_read_n
spare_29_nor2_4     nor2    rev_addr_2_1_set_n, rev_addr_0_read_n to rev_addr_2_0_read
spare_29_nand2_3    nand2   rev_addr_2_0_read, rev_addr_7_3_clear to rev_select_n
spare_28_mux2_7     mux2    A0 tie-low, A1 u_ring_node._024_, S rev_select_n to rev_rdata_2
==================  ======  ==============================================

Synthesis merged the ring node's output multiplexer into the logic of each
output bit, so the RTL's reg_rdata[2] has no net of its own. Bit 2 of the
next ring byte is the output of a NAND gate (u_ring_node._107_), so the
mux2 sits at its input A. While rev_select_n is high the mux passes the
gate's old input; in the cycle that forms the reply to a read of 0x07 it
passes A0, which stays on the cluster's tie-low net, and the NAND drives
the bit high. No tie-high is needed. The 27 spare pins came off tie nets
or were open outputs, the used spares lost their dont_touch, and the input
of u_ring_node._107_ moved from u_ring_node._024_ to rev_rdata_2.

2.3 Routing and splice
----------------------

The 27 nets that gained or lost a pin were routed again: the eight
reg_addr nets, stage_replace_q, u_ring_node._024_, the nine new nets and
eight tie nets of clusters 26 to 29. They were routed in a scratch copy of
the database in which the other 40,842 nets were made special, with their
669,039 routed shapes as special wiring, so that the router took them as
fixed metal. Global and detailed routing ran on Metal2 and Metal3::

    router violations: 0
    route layer Metal2             248 shapes
    route layer Metal3             138 shapes
    route layer Via2_YX            175 shapes
    route layer Via1_YY             76 shapes
    route layer Via1_XY             69 shapes
    antenna nets: 0

No net needed a higher layer. splice_def.py put the 27 nets' wiring into
the patched DEF and checked that the other 40,842 nets and the components,
pins, special nets, regions and groups are revision C's text for text::

    splice: 27 nets routed again (9 new), 40842 nets as in revision C

2.4 Frozen check and masks
--------------------------

Sign-off's frozen check against revision C's final DEF kept base_layers,
clock_tree, ports, pins, pin_order and outline, and held Metal4, Via3,
Metal5, Via4, TopVia1 and TopMetal1, with no except. All 12 items passed
with 0 changes, and its figures were:

==================  =====
Figure              Value
==================  =====
cells_added         0
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       27
==================  =====

The layer comparison (make eco_d_layers) of the two streams found five
layers changed and 31 unchanged, no base layer among the changed:

==========  ==============  ===========  ===========
GDS layer   Name            Revision C   Revision D
==========  ==============  ===========  ===========
8/0         Metal1          9,213,607    9,213,616
19/0        Via1            3,905,647    3,905,656
10/0        Metal2          5,069,811    5,069,900
29/0        Via2            1,944,777    1,944,819
30/0        Metal3          1,873,091    1,873,157
==========  ==============  ===========  ===========

The Metal1 shapes are the enclosures of Via1 at the cell pins, since no
wire runs on Metal1. A stepping from revision C's masks needs five new
masks, Metal1 to Metal3 and Via1 and Via2. The wire length grew by 777 um,
from 3,562,819 to 3,563,597 um, and the vias by 51.

.. image:: img/12_rev_d_wiring.png
   :width: 640

The picture (make eco_d_picture) shows the window around the ring node's
registers and the nine spares: wiring added in red and removed in blue on
Metal1 to Metal3, the used spares in dark green, the spares left in light
green and the registers and gates that the change reads in orange, over
revision C's cells and Metal2 and Metal3 wiring in grey.

3. Timing
=========

The ring path into bit 2 of the ring byte (u_ring_node.ring_o_data[2]) in
the ECO's own timing, extracted with the same rules as sign-off, is given
below before and after. ring_clk runs at 50 ns in func and 40 ns in shift.

======  ===========  ===============  ===============  =========
Mode    Check        Revision C (ns)  Revision D (ns)  Change
======  ===========  ===============  ===============  =========
func    setup, slow  +47.12           +46.95           -0.17
func    hold, fast   +0.26            +0.32            +0.06
shift   setup, slow  +37.12           +36.95           -0.17
shift   hold, fast   +0.26            +0.32            +0.06
======  ===========  ===============  ===============  =========

In revision C the worst hold path into the bit starts at
u_ring_node.stage_data_q[2]. It now passes the mux2 in front of the NAND,
so the worst hold path into the bit starts at u_status_sync.dst_data[18].
The worst setup path into the bit starts at u_cfg_regs.age_q[0] in both.

The design's worst paths from sign-off are given below. Every figure
equals revision C's of the same run to the last digit shown, because no
other net's wire moved.

=========  ===========  ============  ============  =============================================
Mode       Corner       Setup (ns)    Hold (ns)     Worst hold path
=========  ===========  ============  ============  =============================================
func       slow         +0.931        +0.252        u_status_reset.sync_q1 to sync_q2
func       typ          +2.788        +0.141        u_status_reset.sync_q1 to sync_q2
func       fast         +3.421        +0.076        u_status_reset.sync_q1 to sync_q2
shift      slow         +1.520        +0.252        u_status_reset.sync_q1 to sync_q2
shift      typ          +4.326        +0.141        u_status_reset.sync_q1 to sync_q2
shift      fast         +5.853        +0.076        u_status_reset.sync_q1 to sync_q2
=========  ===========  ============  ============  =============================================

Hold was read over the whole design at fast in both modes. The worst path
is revision C's, between the two stages of its status reset synchronizer,
which the change does not touch. No hold path failed, so no spare buffer
or inverter pair was used for hold. The worst setup path at slow in func is
u_pass_sched.stage_pass[14] to u_bfly_array.stage_lanes[0][195], as in
revision C. The slow timing model's core_clk insertion is revision C's
2.657 ns, and the clock check read 2.698 ns of insertion and 0.429 ns of
skew, as for revision C.

4. Function
===========

The bench of revision D (eco/rev_d/tb.patch) reads REV and expects 0x04,
writes 0x00 to 0x07 and reads REV and CTRL back unchanged, and starts its
unused-address sweep at 0x08. Its 12 runs passed on the RTL in the bench
check, and on the synthesized and the final netlist from three random
starts and from all ones in the gate-level check. On revision C's RTL the
same bench fails in its ring run::

    BENCH FAIL: REV: register 0x07 reads 0x00, expected 0x04 (core cycle 423, 3677000)

The lockstep check ran revision C's RTL against revision D's and expected
one difference, 0x00 against 0x04 in the data byte of each read frame
addressed to the node at 0x07, with every other output and macro input pin
equal in every cycle::

    LOCKSTEP PASSED lockstep_d: 14 runs with only the expected reply, in 786 reads of 07, 958830 core cycles
    LOCKSTEP PASSED lockstep_d_bad: all 2 planted differences caught

Of the 14 runs, the locked bench's ring run reads 0x07 once and the
lockstep's own bench, at two seeds of six ciphertexts, reads it 785 times
among writes to 0x07, frames for other nodes at 0x07, short frames and
ring resets, one of which cut a read before its reply. The two bad cases,
both on a stimulus that reads 0x07, were a planted difference at the
syndrome outputs and a revision D whose REV reads 0x00, and each failed
for its own reason.

Sign-off's equivalence proved the ECO netlist equal to revision D's own
synthesis with scan held off, and its rtl check matched it to revision
D's RTL. The project's own equivalence run (make eco_d_equiv) ended
EQUIVALENT. Scan shift passed through all eight chains of 747 flops of the
ECO netlist. Revision C's two u_status_reset flops, which its ECO added
off the chains and which shift mode bypasses, are named to the check, and
its bad case, which names one of them only, fails on the other. The
four-state run of revision D's RTL left no unknown control output after
reset.

The mutant check caught 24 of 30 in the draw of all modules and 18 of 20
in the control draw, revision C's result mutant for mutant. Control
survivor 102, g_bank[4].u_bank_port.rd_en_q stuck at 1, also survives in
revision C, whose row names only 91. It reads the bank in cycles that
issue no read. The scheduler's stages advance in every cycle, so the
extra data reach only the lanes of empty stages or of pass 0, which takes
the loader's data. This rests on a trace of pass_sched, bank_port and
xbar_rd, not on a proof.

5. Layout and decks
===================

Sign-off's DRC and LVS passed on revision D's GDS, the router's check
found no violation, antenna found none and the IR drop was 0.115% on VDD
and 0.136% on VSS, as for revision C. Power on the sustained workload was
94.149 mW against revision C's 94.149 mW (0.0004 mW more, from the
changed nets and the nine gates). The views check passed on revision D's
hand-off set, with revision C's pins, outline and supply shapes and a slow
insertion of 2.657 ns against revision C's 2.657 ns, and rejected its
three bad sets.

6. Continuous integration
=========================

Run record 11 gave 19.3 min for CI on a fresh clone alone on the machine
and 13.8 min for the same steps from a fresh clone of commit 06c0e2e, with
the cause not looked into. The 13.8 min could not be repeated. Fresh
clones with an empty HOME ran the 26 steps in 19.6 min at 06c0e2e and in
19.2 min at d7d969c, each at 8 threads beside other runs, and run 11's own
runs took 19.3 min alone and 19.7 min on 7 threads beside the release run.
The steps did not change between 06c0e2e and 509b508, and neither the
thread count nor the load accounts for 5.5 min. No warm cache does either:
sign-off builds its benches with no object cache, no compiler cache is
installed, the simulator keeps work only in a cache folder that no script
names, and after every run HOME held only an empty history file of
Yosys, with nothing of the run in /tmp or /var/tmp. The
06c0e2e run kept no log. This machine was started at 00:52, two hours
after that commit, so that run most likely ran on the machine before it,
which also ran run 10's 22 steps in 14.0 min against 16.7 min here. That
last point could not be checked.

CI is bound by its serial steps, not by threads. The 26 steps used 2,900 s
of CPU in 1,151 s, 2.5 cores on average, and the longest, revision C's
handshake proofs, ran on one core for 226 s, 163 s of it in one cover
task. Revision D's design file and bench (53 s), its short lockstep run
(4 s) and its two planted differences, built once (4 s), add 62 s, which
took CI run one step at a time to 20.2 min and past the 20-minute aim.
The model and the formal proofs now run in a lane of their own on one
thread beside the other steps on seven (commit 5f80d13), and no step was
dropped. The times of fresh clones with an empty HOME are given below.

==============================  ========  =====  =========  ==================  ========
Run                             Commit    Steps  Threads    Load                Time
==============================  ========  =====  =========  ==================  ========
run 11, beside the release run  04f17e8   26     7          release run         19.7 min
run 11, alone                   509b508   26     8          none                19.3 min
one step at a time              06c0e2e   26     8          other runs          19.6 min
one step at a time              d7d969c   26     8          other runs          19.2 min
with revision D, one at a time  30af285   29     8          other runs          20.2 min
with revision D, two lanes      0b738e8   29     7 and 1    other runs          15.0 min
release, two lanes              ecd5d06   29     7 and 1    none                12.3 min
==============================  ========  =====  =========  ==================  ========

The last row is ``.ci/run`` on a fresh clone of commit ecd5d06 beside the
locked limits, with an empty HOME, alone on the machine. It ended
``29 passed, 0 failed``, exit 0. Had the lanes not fitted, the proofs
would have run as separate solver tasks side by side, which was estimated
at about 19.3 min and too close to the aim to rely on.

7. Not checked
==============

- The kit's extra DRC rules and metal density were not run on revision D,
  as sign-off leaves them out at this size. Revision D's base layers are
  revision C's, whose extra rules found markers only inside the SRAM
  macros (run 08).
- The ring path table comes from the ECO's own extraction and timing, not
  from sign-off, which reports the worst path of each check only.
- Control survivor 102 rests on a trace, not a proof.
- A core reset that asserts within the setup and hold window of a
  snapshot edge can still mix that one snapshot in revision D, as in
  revision C. REV 0x04 tells firmware to wait or read twice.
- The lockstep's frame model assumes test_mode low.

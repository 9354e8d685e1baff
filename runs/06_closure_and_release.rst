.. ===========================================================================
.. 06_closure_and_release.rst - mutant closure, sign-off and release 1.0
.. ===========================================================================

======================================================
Run 06: mutant closure, sign-off and release 1.0
======================================================

Run 06 repeats the whole sign-off of both revisions after the testbench
gained the start, reset and crossing sweeps aimed at the six surviving
mutants, and after the review points on run 05 were answered. The RTL, the
layout scripts and the mutant draw are those of run 05. ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` ran from a fresh clone of commit f910a71
with an empty build folder and an empty HOME, and took 25 min 11 s.

.. image:: img/06_readme.png
   :width: 600

The picture shows the routed base by unit, without the power grid, with
the syndrome stream wired from the folding unit to its east pins. The
full-layer picture of the GDS is img/06_final.png, and revision B by unit
is img/06_rev_b.png.

1. Verdicts
===========

Both revisions stay open on the mutant check alone. The last lines of the
two sign-off runs were::

    SIGNOFF OPEN marcy_syn (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn-b (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record

The lock check needs the locked limits beside the checkout, which this
clone did not have, and passed in the release runs of section 6. The
record check is not applicable with ``--record``, which wrote
runs/signoff.csv. The file came out identical to the one committed
after run 05, so every recorded figure repeated. Every own check passed::

    OWN CHECKS PASSED: model fourstate layers check-floorplan test_check_floorplan scan_shift scan_shift_bad clock_check clock_check_bad check_views check_views_bad paths paths_bad exceptions_check exceptions_bad proof_mutant14

The revision B ECO, its change count and bad records, its equivalence
proof, its views and both hand-off sets with their six bad sets passed in
the same run. The release runs of section 6 followed on the same build. The commits
after f910a71 change documents, the model's cross-check setting, the
pending text and the run records, and add the formal proofs of section 8
and the extra DRC check of section 9 with their make lines. None changes
the RTL, the bench, the constraints or the layout scripts, and the
hand-off run of section 7 at 1807724 rebuilt both layouts byte for byte.

The main figures of both revisions are listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Revision B
   * - setup slack, func, slow
     - +0.931 ns
     - +0.931 ns
   * - setup slack (recovery), shift, slow
     - +1.522 ns
     - +1.522 ns
   * - hold slack, fast (func and shift)
     - +0.109 ns
     - +0.109 ns
   * - cycles per ciphertext (limit 3,300)
     - 1,536
     - 1,536
   * - die area (limit 5,020,000 um^2)
     - 5,015,909 um^2
     - 5,015,909 um^2
   * - power, sustained workload, typical
     - 94.13 mW
     - 94.13 mW
   * - IR drop, VDD and VSS
     - 0.116%, 0.136%
     - 0.116%, 0.136%
   * - insertion and skew (clock check, slow)
     - 2.698 ns, 0.429 ns
     - clock tree unchanged
   * - DRC, LVS, antenna, router
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - cells added, resized, moved
     - \-
     - 54, 0, 0

The clock check's figures moved from 2.682 ns and 0.417 ns in run 05 to
2.698 ns and 0.429 ns, because the check now extracts the layout in the
place-and-route tool instead of OpenROAD (section 5.4). On the same
parasitics the two timers agree within 1 ps, and the tool's extraction
gives the clock nets 7.1% more capacitance.

2. Mutants
==========

The bench gained these scenarios, inside its twelve runs: a start at each
edge from 8 before to 8 after the last key beat and the last ciphertext
beat, starts at every other core cycle across a CTRL write, CTRL cleared
three times while a second start waits, a ring reset in each of 10 ring
cycles after a CTRL write followed by the earliest write allowed, a second
start in each cycle from 512 to 530 after a start on an idle engine, and a
check that wt_ready stays low while a key is valid. The interface
specification (section 3.4) now states the outcome of a start at each
edge after a buffer or key completes, and the window in which a CTRL write
gives either outcome.

The figures before and after are compared below.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 05
     - Run 06
   * - mutants, all (bar 26 of 30)
     - 24 of 30
     - 24 of 30
   * - mutants, control (bar 14 of 20)
     - 19 of 20
     - 19 of 20
   * - line coverage
     - 93.6% (704 of 752)
     - 94.0% (707 of 752)
   * - branch coverage
     - 97.9% (281 of 287)
     - 98.6% (283 of 287)
   * - simulation time of the twelve runs
     - 3.3 s (run 05's bench, at 6072208)
     - 5.9 s (run 06's bench, at bb3af6a)

The surviving lines of mutants/mutants.csv are the same in both runs::

    0,all,survived,,rtl/hs_sync.sv:57: u_ctrl_sync.settled stuck at 1
    1,all,survived,,"rtl/pass_sched.sv:229: 'run_pass == 3'd0' stuck at 0, in the logic of u_pass_sched.grant_hold"
    8,all,survived,,rtl/ct_intake.sv:164: u_ct_intake.pin_en_q is never reset
    14,all,survived,,"rtl/gf_mul13.sv:56: bit 11 of a constant inverted in '^taps', in the logic of u_bfly_array.g_slot[1].u_layer.g_unit[0].u_unit.u_mul.product (Yosys's $reduce_xor, pin A, bit 11 of 25)"
    21,all,survived,,rtl/sram_1p_512x16.sv:17: u_ct_intake.pin_en_q[1] stuck at 1 at pin A_MEN of u_ct_intake.u_ct_ram1.u_macro
    28,all,survived,,"rtl/pass_sched.sv:374: u_pass_sched.stage_valid[3] stuck at 1 in 'stage_valid[3] & (stage_pass[3] == 3'd0)', in the logic of u_ct_intake.release_valid"
    101,control,survived,,rtl/bank_port.sv:26: g_bank[4].u_bank_port.rd_en_q stuck at 1

Each survivor was run against all twelve runs on a scratch copy of the RTL
with a print at the exact condition under which the mutant differs from
the design. The copy was not committed. No run reached any of the
conditions. The sequences tried and the reason each condition cannot
occur are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Sequences tried
     - Why no legal input sequence reaches it
   * - 0
     - ring reset in each of 10 cycles of a CTRL write in flight, the
       earliest write after release, starts across CTRL writes
     - The acknowledge synchronizer is reset to 1 by the same ring reset
       and needs the same two ring edges as the settle counter before a
       launch, so the launch cycle is the same from every reset.
   * - 1
     - starts from 8 edges before to 8 after the last key beat, back-to-back
       starts, the release sweep
     - An accepted start raises hold_first, so wt_ready is low in the next
       cycle and the grant is high from the first active cycle of pass 0
       until the start leaves the queue at the end of pass 0.
   * - 8
     - core resets at random points and at 24 offsets of a read in flight,
       resets with beats offered through them
     - A reset that arrives with an enable high only turns the access it
       cuts into a read during reset, and nothing uses that read's data.
   * - 14
     - every case (every group of every pass excites it)
     - The mutant inverts product bit 0 of u_bfly_array.g_slot[1].u_layer.
       g_unit[0].u_unit.u_mul for every operand pair (formal proof), so
       it adds the constant 1 to one lane in all 512 groups of each pass.
       Everything after it is GF(2)-linear, so the syndromes change by the
       image of that constant alone, which the reference model computes
       as zero for all 13 bits, every pass, and every unit of every slot
       (Marcy-SYN reference model, section 7.3). An injection into group
       0 alone or a random half of the groups changes 254 and 244 of the
       256 syndromes, and the check fails on it as it must.
   * - 21
     - the buffer and release sweeps, a core reset during a fill
     - Its idle writes only rewrite the last written word at its own
       address, or word 511 with beat 512 after a first-pass read. First
       pass reads come every cycle, and a full frame rewrites all 512 words
       before the next read.
   * - 28
     - the release sweep, the start sweeps, starts while a run is queued
     - The run counters hold pass 0, group 511 for exactly one cycle per
       run, because no hold applies in the first pass. When idle they rest
       at pass 2, group 511 after a run and pass 0, group 0 after reset.

``make proof_mutant14`` runs the model check, its bad case and the four
formal tasks (54 s). Its closing lines were::

    model inject: 5 passed, 0 failed
    model inject rejects an injection into a random half of the groups
    formal mutant14: 4 passed, 0 failed

The mutant bar is therefore missed by two. Under this draw, four
survivors are proved to change no output (section 8 and the proofs above),
and for the other two no legal input sequence that reaches them was
found. The RTL and the draw stay as they are, so the
mutant check stays in signoff/pending with the figure of 24 of 30 and the
cause above, for both revisions, and the design is not signed off.

The sweeps also fixed what the bench expects near a completing buffer or
key. A buffer or key counts for a start from the second rising edge after
its last beat. Counting from the first or the third edge makes the key
and protocol runs fail at offsets 1 and 2, so the rule is tight.

3. Worst paths
==============

The five worst endpoint families at each corner and mode are given below,
from ``make paths`` on the sign-off reports of this run. Families are
registers or pins with the bit indices removed. The report's own five
worst core_clk paths are all one bus (``u_bfly_array.stage_lanes[0][195]``
to ``[201]``).

3.1 Setup, func, slow
---------------------

.. list-table::
   :header-rows: 1
   :widths: 32 14 8 46

   * - Endpoint family (endpoints)
     - Start
     - Slack (ns)
     - Dominant delay and next step
   * - ``u_bfly_array.stage_lanes`` (624)
     - ``u_pass_sched.stage_pass[14]``
     - 0.931
     - 14 logic levels and 12 repeaters (data path 6.82 ns), with the
       capture clock 0.39 ns early behind the array clock gate. Next:
       upsize the buf_1 and buf_2 repeaters of the pass-select tree (0.62
       ns), then delay the gate branch by about 0.3 ns.
   * - fold bank clock gates, GATE pin (2)
     - ``syn_ready``
     - 1.129
     - input budget of 3.48 ns, the gate's clock 1.2 ns early, a
       sg13g2_nand3_1 driving 85 fF. Next: upsize that gate and the
       syn_ready port buffer.
   * - ``u_syn_out.syn_last`` (1)
     - ``syn_ready``
     - 1.230
     - input budget, 3 levels. Next: as above.
   * - ``u_fold_unit.beat`` (7)
     - ``syn_ready``
     - 1.236
     - input budget, 3 levels. Next: as above.
   * - ``g_bank[*].u_bank_port.rd_data`` (208)
     - SRAM ``A_DOUT``
     - 1.312
     - the macro's clock-to-output of 6.93 ns, capture register beside the
       pin. Nothing left to take in the layout.

3.2 Setup, shift, slow
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 8 40

   * - Endpoint family (endpoints), reset pin
     - Start
     - Slack (ns)
     - Dominant delay
   * - ``g_bank[*].u_bank_port.rd_en_q`` (8)
     - ``core_rst_n``
     - 1.522
     - wire, 45 repeaters, 6.60 ns
   * - ``g_bank[*].u_bank_port.wr_en_q`` (8)
     - ``core_rst_n``
     - 1.774
     - wire, 33 repeaters
   * - ``u_syn_out.seq_done`` (1)
     - ``core_rst_n``
     - 1.794
     - wire, 41 repeaters
   * - ``u_syn_out.syn_data`` (52)
     - ``core_rst_n``
     - 1.794
     - wire, 41 repeaters
   * - ``u_syn_out.syn_valid`` (1)
     - ``core_rst_n``
     - 2.032
     - wire, 39 repeaters

The +1.52 ns of shift does not come from the 40 ns period. In shift,
test_mode is 1, so core_rst_n reaches the reset pins through the reset
multiplexer without the synchronizer, and the path is bounded by the
common ``set_max_delay 8.70`` from the reset ports, which is the same in
both modes. The repaired reset net is a chain of 45 buffers across the die
to the bank ports and the stream stage, 6.6 ns of the 6.95 ns arrival::

    core_rst_n (in)                                      0.0318
    _1690_/X (sg13g2_mux2_2)                             0.9111
    load_slew13282/X (sg13g2_buf_2)                      6.9437
    g_bank[6].u_bank_port.rd_en_q$_DFF_PP0_/RESET_B     6.9471   data arrival time
    max_delay                                            8.7000
    library recovery time                     -0.2310    8.4690   data required time
                                                         1.5219   slack (MET)

The same chain sets the func recovery check from the synchronizer
(+1.61 ns). The next step would be a balanced reset tree from the
multiplexer, built like the clock trunk. The clocked shift paths have far
more in hand: 18.88 ns on the worst input and 16.86 ns on the worst
register path (``scan_lockup_0`` to ``u_ring_node.ring_o_data[6]`` SCD).

3.3 Hold, fast
--------------

Hold is the same in func and shift (+0.1086 ns). The five worst families
are SRAM input pins.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Endpoint family (endpoints)
     - Slack (ns)
     - Dominant
   * - ``g_bank[*]`` macro ``B_ADDR`` (72)
     - 0.109
     - macro hold time 0.327 ns
   * - ``g_bank[*]`` macro ``A_ADDR`` (72)
     - 0.111
     - macro hold time 0.330 ns
   * - ``g_bank[*]`` macro ``B_DIN`` (208)
     - 0.111
     - macro hold time 0.376 ns
   * - ``u_wt_intake.u_wt_ram2`` macro ``A_DIN`` (64)
     - 0.116
     - macro hold time 0.389 ns
   * - ``u_wt_intake.u_wt_ram3`` macro ``A_DIN`` (64)
     - 0.118
     - macro hold time 0.388 ns

Each is a port register, an sg13g2_dlygate4sd3_1 and a buffer added by the
hold repair, 0.42 to 0.49 ns against the macro's hold time. The margin is
the repair's 0.10 ns. More margin would come from a larger hold margin on
the macro pins alone.

4. Exceptions
=============

``make exceptions`` counts each exception's endpoints on the routed
database with the place-and-route tool, and the table of the design
specification (section 5.1) is generated from those counts. They equal
sign-off's 14 exceptions and 1,042 excepted endpoints: 84 in func and 958
in shift, each endpoint counted once by its bound and once by its hold
cut. ``make exceptions_check`` held the table to this run's database. No
exception has its launch and capture on one clock.

5. Review points on run 05
==========================

5.1 Testbench notes
-------------------

The testbench notes now give the per-run core cycles, the workload figure
of 1,536 and the layer bench as measured on the design at three layers per
pass (seq_done 4,921 cycles after the start at one layer per pass and
2,363 at three; with wrong expected values, a failure at beat 0 at core
cycle 7,534 and 4,976). The interval of 2,100 at two layers and the limit
of 4,200 are gone. The workload is checked against the ceiling of 3,300.

5.2 Paths
---------

Section 3 gives the five worst paths of each mode and corner with their
start, end, dominant delay and next step, and explains the shift slack.

5.3 Exceptions table
--------------------

The design specification, section 5.1, lists each exception with its
mode, what it covers, its endpoint count and its reason (section 4).

5.4 Team tools
--------------

The clock check now extracts and times in the place-and-route tool, and
the scan shift check takes its cell models from synthesis, both through
the tools include. The router has no adjust_rc, so the clock check scales
the extracted parasitics itself (tools/README.rst, section 8). No open
tool stands in for either step now.

5.5 Continuous integration
--------------------------

The landing of run 05 ran its checks, but its output ended on make's
directory lines and the last check's message, with no count of the steps,
so it read as a run with no test. ``make ci`` now counts its steps and ends
with one line, and .ci/run keeps it last. A fresh clone of f910a71 ran
``make ci THREADS=4`` in 6 min 0 s and ended with::

    ci: 12 passed, 0 failed

A step that does not exist gave ``ci: 1 passed, 1 failed`` and exit 2.

5.6 README picture
------------------

The README picture is now drawn from the routed DEF by unit, with no
power grid, the macros labelled and the syndrome stream's wires and pins
drawn (``make readme_picture``). The full-layer picture stays in runs/img.

6. Release runs
===============

``signoff run --release`` ran on both configurations at commit f910a71,
on the build of the sign-off run above, in a clone beside the project's
locked limits, so the lock check ran too. In a release run nothing may stay
pending, and the record check compares the figures with runs/signoff.csv.
The last lines were::

    SIGNOFF FAIL marcy_syn (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL marcy_syn-b (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Both runs passed the lock and record checks. The mutant check gave the same
24 of 30, with the same six survivors (and control survivor 101), and fails here because a release
does not accept the pending row. Release 1.0 goes out from these routed
databases as not signed off.

7. Hand-off
===========

``make handoff THREADS=8`` ran from a fresh clone of commit 1807724 with an
empty build folder and an empty HOME, and took 3 min 28 s to rebuild both
revisions, write their views, copy the two sets, check them and run the six
bad sets. Its routed DEF files of both revisions, its LEF, slow timing
model and netlist are byte-identical to those of the sign-off run above.
The heads of the two manifests were::

    # marcy_syn revision A hand-off
    # commit 18077245f61041cbc635dcf0da8f93af37cec8e0
    # work tree clean

    # marcy_syn revision B hand-off
    # commit 18077245f61041cbc635dcf0da8f93af37cec8e0
    # work tree clean

The files of each set and the first digits of their sha256 sums are given
below.

.. list-table::
   :header-rows: 1

   * - File
     - Base
     - Revision B
   * - marcy_syn.gds
     - 6f4b9e9a22c9
     - 55143dd222e2
   * - marcy_syn.lef
     - 16783b3ecb68
     - 517f71a488fd
   * - marcy_syn.v
     - d5bb2e9c56d1
     - e6d85308782f
   * - marcy_syn_pg.v
     - a6c9342b9bdf
     - 35ae58b73637
   * - marcy_syn_slow.lib
     - 698e1e12138d
     - fe9dd824af21
   * - marcy_syn_typ.lib
     - ddb5f872bac2
     - be2a740733f9
   * - marcy_syn_fast.lib
     - 95936cadab5d
     - f199a57777be
   * - marcy_syn_slow.spef
     - 7f244eb3b137
     - a3c0a3398606
   * - marcy_syn_typ.spef
     - ef573bec20f9
     - 93c6a5d7f6ff
   * - marcy_syn_fast.spef
     - 38bba484d484
     - 404185341f3a
   * - marcy_syn_func.sdc
     - 5689d6b956e7
     - 5689d6b956e7
   * - marcy_syn_shift.sdc
     - 3ca4d0e3059a
     - 3ca4d0e3059a
   * - marcy_syn_common.sdc
     - 5b3339af95bd
     - 5b3339af95bd
   * - marcy_syn_b_func.sdc
     - \-
     - 3259e0d66e46
   * - marcy_syn_b_shift.sdc
     - \-
     - f49e883db793

The views check passed on both sets. Its closing lines on revision B
were::

    insertion slow: model 2.657 ns (driver 0.127 + tree 2.530), clock check 2.698 ns, tolerance 0.050 ns
    pin order: 55 pins on the north edge, syn_valid to syn_data[51]
    stream: 378 cells, 395098 shapes, 0 on TopMetal2 (layer 134)
    manifest: 15 files, clean work tree
    marcy_syn: die 2736 x 1833.3 um, 183 signal ports, 2 supplies, clocks core_clk ring_clk, 3 timing models, 3 parasitics files
    views: checks passed

The worst port budget slack that the check read from the slow timing
models was +1.123 ns (syn_ready, base) and +1.335 ns (syn_ready, revision
B). Each bad set failed with its
own line, for example::

    check_views rejects the bad set order: FAIL marcy_syn.lef: pin order on the north edge breaks at position 5: syn_data[1] at 2185.44 is not past syn_data[0] at 2194.08
    check_views rejects the bad set topmetal2: FAIL marcy_syn.gds: cell RM_IHPSG13_1P_512x64_c2_bm_bist holds 1 shape on TopMetal2
    check_views rejects the bad set budget: FAIL marcy_syn_slow.lib: input ct_valid misses its setup budget of 3.480 ns by 0.457 ns

A fresh clone of the same commit also ran .ci/run with an empty
environment and HOME, and ended with ``ci: 12 passed, 0 failed`` after
4 min 39 s.

8. Formal proofs of the survivors
=================================

After the sign-off run, formal proofs were added for the survivors that a
proof can reach, and run in the own checks and in continuous integration.
They change no input of the sign-off run.

``make proof_hs_sync`` (17 s) proves by property-directed reachability
that mutant 0 has the same src_load, dst_valid and dst_data as the design
at every step once both resets have been applied, for any clock ratio and
any later resets. The acknowledge synchronizer is reset to 1 and needs two
source edges to fall, the same two edges that the settle counter counts.
A copy with a settle count of 3, and one with the synchronizer reset to 0,
each fail the proof. The same target proves that each hold register is
loaded only where the destination cannot capture and gives exactly one
word per launch, which backs the bound with no hold relation on the 30
handshake endpoints (design specification, section 5.1).

The proof also found a case that the bench could not show: a core reset
alone can cut a status snapshot that the ring domain has already sampled,
and the core reloads the hold register two edges after release, in the
same step as the ring's capture. The task of that case fails as expected
on ``no_write_at_capture``. The interface specification (section 5.2) now
gives the read window that it affects (16 ring_clk cycles after
core_rst_n rises, about twice the handshake's round trip of some 8 ring
cycles after the cut capture, derived and not measured), and the README and the integration notes list it as a known
limitation of release 1.0. The RTL of the frozen base is not changed.

``make proof_pass_sched`` (28 s) joins the scheduler and the weight
intake as at the top level, with every other input free and the weight
macros replaced by a stub, and proves by k-induction at depth 8 that the
weight grant is high whenever the run counters are active in pass 0
(mutant 1), and that stage 3 holds pass 0, group 511 only with its valid
flag (mutant 28), together with six supporting invariants. A weight intake
whose grant comes one cycle late fails the first proof at cycle 9. A
scheduler whose store hold can stop pass 0 fails the induction step of the
second, and a bounded search from reset (``make proof_pass_sched_deep``,
17 min, run once) finds the violation at cycle 524.

With these, four of the six survivors (0, 1, 14 and 28) are proved to
change no output, and 8 and 21, which need the macro's behaviour and the
loader's read order, stand on the traces of section 2. The pending rows of
both revisions say so.

9. Extra DRC rules
==================

The kit's full DRC deck with its extra rules, which sign-off leaves out at
this size, was run by hand on the final GDS of run 06 with the command that
``make drc_extra`` now holds (4 parts, density left out, 95 min). The deck
reported 4,614 markers, and all of them lie inside the kit's SRAM macros::

    rule                      in macros  outside
    M2.c1                             6        0
    metal1_pin_Offgrid             4608        0
    markers: 4614 inside 14 macros, 0 outside

The off-grid markers are the Metal1 pin shapes of the macros' bit-line
drivers (cell RM_IHPSG13_1P_BLDRV, a box starting at x = 0.001 um), and
the six M2.c1 markers lie in the row decoder of the two-port macro
(RM_IHPSG13_2P_ROWDEC7). None lies in the block's own cells or wiring. The
make target itself ran end to end in run 07, with the same markers.

10. Not checked
===============

Metal density was not checked, since the block carries no fill. The
kit's extra DRC rules were run outside sign-off only (section 9). The SRAM macros are black boxes to
DRC and LVS. The timing models hold mode func only, so shift-mode budgets
are not checked against them. The stability of the handshake data is
proved in section 8 except through a core reset alone, and the proofs
order clock edges without delays. The CTRL crossing window of the
interface specification is checked by the ring run at the phases it
happens to give, not at every phase.

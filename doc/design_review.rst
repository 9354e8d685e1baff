.. ===========================================================================
.. design_review.rst - faults of the plan and their fixes
.. ===========================================================================

===========================
Marcy-SYN design review
===========================

1. Design
=========

Marcy-SYN computes the 256 syndromes of a mceliece6688128 ciphertext by a
transposed additive FFT over all 8,192 elements of GF(2^13). A loader
gates the key's weights with the ciphertext bits, a butterfly array of L
layers per pass works on a vector held in eight two-port banks, a pass
scheduler issues addresses and interlocks, and a folding unit forms the
coset sums, the radix conversion and the 52-bit output stream. The plan
was examined against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Every fault that a
case could show is listed below with the change made to the specification.
No requirement was eased.

Severity is high where the fault gives wrong results or misses a target,
and medium where it fails in a corner case or puts a budget at risk. The
covering test is a testbench run (test=NAME), a design assertion in the
scheduler, a check of the reference model (``python3 -m model check``) by
name, or a stage of the layout flow.

2. Review of the plan
=====================

The faults found in the architecture plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A key takes 2,048 beats, but the weight memories are free for less
       than 1,600 cycles between two first passes at the plan's L = 2
       (1,100 at L = 3). A key written during traffic spans a first pass,
       which then reads new weights at low addresses and old ones above,
       and nothing flags it.
     - high
     - The key is one unit. It is invalid from its first beat until
       wt_last on beat 2,048, no first pass starts on an invalid key, and
       a start that finds no valid key is dropped with ERR.NO_KEY.
     - test=keychange, test=protocol (wt_last early and missing)
   * - DR-2
     - The loader delivers 16 consecutive indices per cycle, but in the
       natural point order the first transposed layer pairs i with
       i ^ 4096. The pair (0, 4096) lies at two addresses of one weight
       memory, so the first pass can run none of its layers and turns into
       an extra copy pass.
     - high
     - The vector is held in evaluation order, the point index with its
       bits reversed. Layer d acts on i[d] and the cosets are i[12:8], and
       the intake and key setup deliver in that order.
     - model checks loader_groups and transform, test=cases
   * - DR-3
     - One result store of 256 entries serves the radix conversion and
       the output. With syn_ready low for longer than the time between two
       last passes less the tail (about 650 cycles at the plan's L = 2 and
       135 at L = 3), the next ciphertext's coset sums overwrite syndromes
       that have not been sent.
     - high
     - The next ciphertext's last pass waits until the store is empty,
       which is when the previous result's last beat is transferred.
     - test=backpressure (syn_ready low for 2,000 cycles in back-to-back
       traffic)
   * - DR-4
     - The tail was given 300 cycles, but the radix conversion and twist
       take 3,584 additions and 1,538 multiplications. That needs at least
       six multipliers and row access that the 5,500 cells of the
       folding unit did not include. With one multiplier the tail takes
       1,500 to 3,600 cycles and no longer fits behind the next ciphertext
       at L = 3.
     - high
     - The folding unit has two to four multipliers with row-wide access
       to the store, budgeted at 8,500 cells. The tail must end within
       1,000 cycles, and the cycle budget gives the interval and the tail
       apart.
     - model checks counts and cycles, trial synthesis cell count per
       unit, test=workload (throughput figure)
   * - DR-5
     - The macro channels run east-west, where only Metal3 and Metal5 are
       preferred, yet their traffic was planned on Metal2 to Metal4. The
       90 um weight channel would carry at least 171 nets on 215 Metal3
       tracks, and the 80 um weight gap 234 nets as well as the loader's
       cells.
     - high
     - Channel traffic uses Metal3 and Metal5, with Metal5 straps only
       where they cross SRAM supply pins. The weight channel is 120 um and
       the bank channels 110 um. The weight gap is widened to 120 um and
       kept for routing by a soft blockage, and the loader moves into the
       band.
     - placement and global routing (congestion map, no overflow), CI
       floorplan check (channel widths and blockages)
   * - DR-6
     - On the plan's outline the farthest sinks, at the northeast corner,
       lie 4.4 mm from the clock pin by Manhattan distance, not 3.5 mm.
       Stock root buffering every 200 um over that length gives about
       3.2 ns of trunk and 3.7 to 4.1 ns of insertion delay, against the
       limit of 3.0 ns.
     - high
     - A trunk of sg13g2_buf_16 is placed by the script every 400 to
       600 um, and only its tap nets are left to the tree builder. The
       budget is 1.5 ns for the trunk and 1.0 ns for the tree. On the
       frozen outline the farthest sinks lie about 4.5 mm away, and run 05
       measured 2.682 ns of insertion delay.
     - clock tree stage, insertion delay and skew script at the slow
       corner
   * - DR-7
     - A twiddle taken from the group number alone is wrong. The twiddle
       of the outer fused layer also depends on index bits that vary
       inside the group (the inner layer's bit and the other lane bits),
       so up to 7 of the 8 butterflies of that layer get a wrong twiddle.
     - medium
     - Every twiddle is a group term, stepped with the group counter,
       plus a constant for its lane in that pass.
     - model checks twiddles and transform at L = 1, 2 and 3, test=cases,
       layer bench at L = 1 and 3
   * - DR-8
     - If the array's clock gate closes when the pass stops issuing
       reads, the groups still in the pipeline freeze. The next pass then
       waits for them forever, and a ciphertext with none behind it never
       finishes.
     - medium
     - The clock enable is high while the pass issues reads or any stage
       holds a valid group.
     - scheduler assertion (clock enable while a stage is valid),
       test=single
   * - DR-9
     - The bound of 8 cycles from read to write-back covered the bank path
       only. The loader path from the weight and ciphertext memories had
       no bound, so the stall between the first and second pass had none
       either.
     - medium
     - Loader read to write-back is also at most 8 cycles.
     - scheduler assertions (no read meets a pending write, boundary stall
       at most 8), model check boundaries
   * - DR-10
     - The ring ports have no ready. A byte sent while the ring node is in
       reset, or before its reset synchronizer releases, is lost, and
       frames for nodes downstream are cut.
     - medium
     - Such bytes are dropped and not forwarded, and the interface
       specification gives the time that the ring master must wait after
       a ring reset.
     - test=reset_ring, test=reset_both (a ring byte in the first ring
       cycle after each reset)
   * - DR-11
     - In shift mode both clocks come from one tester source and are
       timed together, and the data pins of the scan flip-flops keep
       their hold checks. The functional paths from the ring domain to the
       core then miss hold by about 1.7 ns at the slow corner.
     - medium
     - The flow repairs hold in both modes, and no path is excepted
       without a written reason.
     - sign-off timing in mode shift at the slow and fast corners
   * - DR-12
     - The east strip of 245 um would hold the folding unit and syn_out
       at 57% density before the clock tree and repair, and 65 to 68%
       after, in a block planned at 53%.
     - medium
     - Both macro columns move 240 um west, which makes the east region
       485 um wide on the plan's outline, at about 35% local density. On
       the frozen outline it is 570 um wide (x 2,146 to 2,716 um).
     - placement (density map of the first placed run)
   * - DR-13
     - The north pin window lay mostly over the weight memories, which
       block Metal1 to Metal4, so the weight pins had no way down into the
       core.
     - medium
     - The weight pins are at x 40 to 380 um, west of the weight
       memories, with wt_intake in the northwest corner. The revision B
       syndrome pins lie east of the weight block.
     - CI floorplan check of pin edges and windows on the placed design

3. Review of the port rules
===========================

A second pass over the plan worked through the key, ciphertext and ring
rules with the resets. The faults are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - Ciphertext A is in its third pass under key K1, and the start of
       ciphertext B is queued. If K2 is offered while no first pass reads
       the weights, it overwrites K1, and B returns K2 syndromes with a
       normal seq_done. If K2 is offered during B's first pass, B uses K1.
       The order at the ports (start B, then K2) is the same in both, and
       no port shows when a first pass begins.
     - high
     - A start binds the key that is valid when it is accepted. The first
       beat of a new key is held off (wt_ready low) until every start
       accepted earlier has finished its first pass. While a new key is
       offered or loading, a start is dropped with ERR.NO_KEY, so a stream
       of starts cannot hold a key off forever.
     - test=keychange (K2 offered before and during B's first pass, B
       giving K1 syndromes in both)
   * - DR-15
     - The intake has sent 200 beats of a ciphertext when core_rst_n alone
       is pulsed, and it goes on with the other 312 beats, ct_last on the
       last. If ct_last completes a buffer, the fragment becomes the
       oldest complete buffer and every later result is one ciphertext
       late. If the beat count completes it, the next ciphertext's first
       200 beats fill it, and every later ciphertext is split at the wrong
       beat.
     - high
     - A buffer is complete only when ct_last arrives on beat 512.
       ct_last on an earlier beat discards the beats so far, and beat 512
       without ct_last discards the buffer and every beat up to and
       including the next ct_last. Both set ERR.CT_FRAME, and counting
       starts again at beat 1.
     - test=reset_core (core reset in mid-ciphertext while the source
       goes on), test=protocol (ct_last early and missing)
   * - DR-16
     - A four-byte write to a downstream node is cut by ring_rst_n alone
       after two bytes have been forwarded, and the other two are dropped.
       If the nodes count bytes, the downstream node takes the first two
       bytes of the next write as the end of the old one. Another block's
       register gets a wrong value, and later frames stay misaligned.
     - high
     - A frame is one unbroken run of ring_i_valid. A cycle with
       ring_i_valid low ends it and returns every node's parser to the
       first byte. After a ring reset the master waits 4 ring cycles and
       then keeps ring_i_valid low for one more, so the gap reaches every
       node downstream.
     - test=reset_ring (frame cut by the reset, gap forwarded before the
       next frame), test=ring (a gap inside a frame ends it)

4. Review of the implementation
===============================

The first synthesis, placement and sign-off runs were worked through
against the plan in the same way. The faults that they showed are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - The plan expects one pass's last groups to be the next pass's first
       reads. With groups issued in increasing group number, the words that
       the last eight groups of a pass write are first read at least 480
       groups into the next pass, so the read-after-write interlock never
       stalls and no bench run can exercise it.
     - medium
     - The interlock is kept, and the specification states the distance.
       Its assertions were shown to fire on a scratch copy of the scheduler
       that reverses the group order of alternate passes, with and without
       the interlock.
     - model check boundaries, scheduler assertions in every bench run
   * - DR-18
     - On the plan's core of 2,630 x 1,750 um the routed block reached
       56.7% utilization (run 03), against 53%.
     - medium
     - The outline is set after RTL freeze from the routed area of run 03.
       Its 709,318 um^2 of cells and 1,896,229 um^2 of macros give a core
       of 2,716 x 1,811 um and a die of 2,736 x 1,833 um, on which run 05
       reached 53.0%.
     - CI floorplan check, sign-off placement figures
   * - DR-19
     - The syndrome output registers were placed 400 to 700 um from the
       east pins, and farther from the revision B pins, because nothing held
       them near the northeast corner.
     - medium
     - The output stage of the folding unit is held in a region at the
       northeast corner of the core, within 300 um of both pin sets.
     - CI floorplan check, revision B sign-off
   * - DR-20
     - A core reset alone cuts a status snapshot that the ring domain has
       already sampled, and the core writes the snapshot register again in
       the ring_clk cycle in which the ring domain captures it. A read of
       STATUS, ERR or DONE_CNT can then return bits from before and after
       the reset, and the register can be caught while it changes. The
       handshake proof of run 06 fails its core reset task on
       no_write_at_capture.
     - medium
     - Revision C resets the core side of the status handshake from
       ring_rst_n through a new reset synchronizer of core_clk, so that a
       core reset never cuts a snapshot (interface specification, section
       5.2). It is made by functional ECO on revision B in run 08. A core
       reset that asserts at the edge that takes a snapshot can still mix
       that one snapshot, and stays open.
     - make proof_hs_sync_c (passes on revision C and fails on the frozen
       RTL), the core reset sweep of revision C's bench in
       test=reset_core, revision C sign-off (run 08)

5. Review of speed grade 130
============================

The plan for speed grade 130, revision C at 7.69 ns in revision C's
footprint, was worked through against the released design in the same way
before the grade was built. The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The SRAM read path keeps its margin only while each macro and its
       capture registers are clocked within about 0.1 ns, and the global
       skew limit of 0.6 ns allows far more. A tree that clocks a macro
       0.35 ns after its registers passes the skew check and fails its
       read endpoints. The array's gated branch against pass_sched is the
       same case.
     - high
     - Local targets at slow: each read port's capture registers 0 to
       +0.1 ns after its clock pin, and the array's gated branch within
       0.1 ns of pass_sched's leaf. The tree stage pads and trims each late
       read port's clock pin and fails the stage outside the targets.
     - the tree stage of the grade, make grade_clock_check, make
       clock_check_local_bad (fails on the base), slack at slow (run 09)
   * - SG-2
     - A new tree with up to 3.0 ns of insertion passes every check but
       moves every boundary path of a top that balanced its tree to
       revision C's 2.657 ns, and the grade's higher current changes the
       share of the IR drop left to the top.
     - medium
     - The grade keeps revision C's pins, outline and supply pins, and its
       slow model's insertion within 0.05 ns of revision C's. Its models,
       current and drop are its own, with the top's share, in the
       integration notes (section 11).
     - make check_handoff_130 and its three bad sets, frozen check of the
       grade's sign-off
   * - SG-3
     - A grade that reused revision C's design file would run the bench and
       take its power at 8.70 ns.
     - medium
     - The grade's design file gives core_clk 7.69 ns as period and target.
     - the grade's bench and power checks (every run prints 7.69 ns)
   * - SG-4
     - Detailed routing that starts within 0.1 ns below zero leaves a
       setup miss that the router does not repair.
     - medium
     - Detailed routing starts only at +0.10 ns or more in every scene on
       global routes, and a repair stage on the routed database fixes what
       extraction shows.
     - the global route stage's check, run record 09, section 3
   * - SG-5
     - With revision C's RTL and a locked bench the grade's mutant draw is
       revision C's, 24 of 30 against 26, so its sign-off stays open.
     - medium
     - The grade carries revision C's pending row under its own name.
     - sign-off of the grade (run 09)
   * - DR-21
     - The grade's first routed layout met +0.48 ns on an array-to-bank
       write path in the flow and -0.038 ns at sign-off. The path runs
       through weak cells into 150 to 250 fF, and sign-off reads the
       kit's nominal rules with 1.12 times the capacitance at slow, which
       the flow's extraction did not.
     - medium
     - The repair on the routed database times each corner on its own
       copy of the extraction, scaled as sign-off scales it.
     - slack at slow in the grade's sign-off (run 09)

6. Review of the compact derivative
===================================

The plan for the compact derivative, revision C at 8.70 ns in a die of at
most 4,120,000 um^2, was worked through row by row and track by track
before its floorplan was written. The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CD-1
     - The stack of macros, channels and band fitted a 433-row core
       (1,636.74 um) only before snapping. The floorplan puts each facing
       pair's upper macro on the next whole row, so the channels grow to
       82.63 and 103.50 um and the upper weight row ended outside the
       core. A 434th row made the die 4,117,800 um^2, over the first area
       goal of 4,110,000.
     - high
     - The area goal is 4,120,000 um^2, which allows 434 rows. The stack
       is given as snapped (banks from y 15.12 um, weights from y
       1,149.12 um), and ends 5.2 um under the core's top edge.
     - the floorplan stage, which fails on an illegal macro; make
       check_floorplan_compact (die 4,119,414 um^2, channels, run 10)
   * - CD-2
     - The array column kept its width but lost 60 um of height, so its
       local density would rise to about the placer's target before
       repair and spares.
     - medium
     - The array column is widened to 504.91 um, taken from the east
       region (460.75 um), which holds the folding unit at higher density
       with two sites of padding instead of three.
     - density by region in run 10 (array column 40.7%, east region
       40.7%, make compact_use)
   * - CD-3
     - Track budgets used raw counts. The router holds back 30% of Metal3
       and 15% of Metal5, and the band at the array column's west corner,
       the one spot that overflowed in the base's first global route, lost
       16% of its height with no budget.
     - medium
     - The band and the channel mouths are budgeted on adjusted capacity
       (section 11.3), with a region adjustment if the global route needs
       one.
     - global route of run 10 (no overflow, tightest area 117% at that
       corner, no region adjustment needed), make compact_use
   * - CD-4
     - With the loader under the ciphertext pair, the band west of the
       weight gap would carry 208 weight bits west and 208 gated weights
       back (416 nets on 392 raw tracks), and the weight write bus would
       cross the ciphertext channel.
     - medium
     - The loader stays beside the weight gap as in the base, the 16
       ciphertext read bits run through the band, and the specification
       states the weight write bus's route (section 11.3).
     - global route and routed cuts of the band and the ciphertext end of
       the weight channel in run 10
   * - CD-5
     - "Setup nearly met" before detailed routing dropped SG-4's fix. The
       route stage repairs no setup, so negative slack at global route
       would reach sign-off.
     - medium
     - Detailed routing starts only at a worst setup slack of at least
       +0.10 ns at slow in func on global-route parasitics, and the
       scripted repair on the routed database follows.
     - the global route stage's check, stage-by-stage slack table in run
       record 10

7. Review of the low-power revision
===================================

The plan for the low-power revision, revision C's function in revision C's
footprint with at most 80.0 mW on the sustained workload, was worked
through against sign-off's power figures of revision C before its RTL was
written. The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-1
     - In an addressed store whose 16 rows share one 104-bit write bus, the
       bus takes new data in every cycle of accumulation, conversion and
       output, so 1,664 data pins of each bank toggle whether or not their
       row is written (2.7 to 5.5 mW), and the plan's sum then lay between
       78.0 and 81.7 mW.
     - medium
     - The write data reaches a group of four rows only in a cycle that
       writes one of them, the estimate counts the store's gated branches,
       and the placed netlist must show 2 mW of margin before routing.
     - the flow's power report with the workload's activity (make
       stage_power) at the clock tree stage of run 11, 77.9 mW, and
       sign-off's power figure of run 11, 77.4 mW (run record 11,
       section 4.3)
   * - LP-2
     - The head row reaches the conversion datapath through a 16:1
       multiplexer on a family with +1.28 ns, and a binary row address
       driving 416 select pins needs about 1 ns of buffering more, which
       would take the path to about -0.7 ns at slow.
     - medium
     - The row selects are one-hot, registered a cycle ahead from the next
       head and the next tap distance, and copied per slot pair, so a
       select bit drives 26 pins. No stage is added.
     - slack at placement, clock tree and global route in run record 11
       (+0.974, +1.043 and +1.060 ns), and sign-off's slack at slow in
       run 11, +0.825 ns (run record 11, sections 4.3 and 4.4)
   * - LP-3
     - The plan's need of 12,288 bank reads and writes per ciphertext was
       wrong and would let wasted accesses pass, and sign-off's macro
       figure weighs each enable pin's duty on its own, so an idle write
       enable held low would cut about 2.6 mW without removing an access.
     - medium
     - The need is 8,192 bank reads and 8,192 writes, 2,048 weight reads
       and 512 ciphertext reads and writes per ciphertext. Every macro
       input pin keeps revision C's value in every cycle, and a macro
       saving counts only as accesses removed times the Liberty's access
       energy.
     - the lockstep check (make lockstep), which compares every macro
       input pin in every cycle and counts the accesses, and the macro
       table of run record 11 with both macro figures (36.2 mW in both
       revisions, run record 11, section 2)

8. Review of revision D
=======================

The plan for revision D, a read-only REV register at ring address 0x07 made
as a metal-only ECO on revision C's routed database with its spare cells,
was worked through against the ring node and register RTL, revision C's
spare placement, the locked bench's register tests and the sign-off
command's frozen check before the ECO was written. The faults found are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RD-1
     - The router's incremental mode on a routed database moves
       neighbouring wires and clock trunks (revision C's ECO rerouted 195
       nets), and lowering its top layer there stops at the old guides, so
       Metal4 and above would change and wires beside the worst hold path
       (u_status_reset, +0.076 ns at fast) would move. A GDS comparison
       below Metal1 alone, or a frozen check without held layers, would
       not see it.
     - high
     - The changed nets are routed in a scratch session from revision C's
       final database in which every other net is special with its shapes
       held, on Metal2 and Metal3, and spliced into the patched DEF. The
       frozen check holds Metal4, Via3, Metal5, Via4, TopVia1 and
       TopMetal1, and hold is read over the whole design in both modes.
     - sign-off's frozen check of run 12 (base layers, clock tree and the
       six held layers unchanged, 27 nets rerouted), the splice's check
       that every other net is revision C's text for text, and hold at
       fast in both modes, +0.076 ns as in revision C (run record 12,
       sections 2 and 3)
   * - RD-2
     - make signoff rebuilds revision C before the ECO, so a tool or kit
       change that moves a cell, fill cell or macro view would make
       revision D match the rebuilt revision C but not the released masks,
       and the spare map's net names could point at other logic.
     - high
     - The ECO stage first compares the rebuilt revision C with the sha256
       sums of its final netlist and DEF and a digest of each GDS layer
       below Metal1 from run 11, and the spare map lists the driver of
       every net that it reads, which the ECO checks before any edit.
     - the start check (make eco_d_start_check) and its three bad cases
       (make eco_d_start_bad) in run 12 (run record 12, section 2)
   * - RD-3
     - The plan said that revision C never mixes a snapshot after a core
       reset, but a core reset asserting inside the setup and hold window
       of a snapshot edge can still mix that one snapshot, so firmware
       told to skip the wait on REV 0x04 would be wrong.
     - medium
     - REV 0x04 means revision C's crossing: after a core reset firmware
       waits about 470 ns or reads twice, that far apart, until the values
       agree. With 0x00 it keeps the base's rule.
     - the REV row and firmware rule of the Marcy-SYN interface
       specification, section 5.2, and of the integration notes, section
       14.1
   * - RD-4
     - A lockstep check that only allows a difference at REV's byte passes
       a revision D whose REV reads 0x00, and the existing bad-case run
       never reads 0x07.
     - medium
     - The check expects the difference (0x00 against 0x04, every other
       bit equal, in each read of 0x07 addressed to the node) and fails if
       it is absent or another appears. Both bad cases run on a stimulus
       that reads 0x07.
     - make lockstep_d and make lockstep_d_bad in run 12 (run record 12,
       section 4)
   * - RD-5
     - CI took 19.3 min against its 20-minute aim with an unexplained
       5.5 min between two runs of the same steps, and revision D adds a
       simulator build, twelve bench runs and lockstep runs.
     - medium
     - The cause of the spread is found first, revision D's CI steps are
       named, and the whole is timed on a fresh clone.
     - the CI timing of run record 12, section 6

9. Review of the eight-macro derivative
=======================================

The plan for the eight-macro derivative, revision D's function on the
kit's 1,024-word macros at half the bank bandwidth in a die of at most
3,800,000 um^2, was worked through against this specification's bank map,
pipeline and folding unit, the locked bench and the kit's SRAM Liberty and
LEF views before its RTL was written. The macro sizes and area, the core
and die arithmetic, the bank map (four banks in every read and write cycle
and one to one, checked over every cycle), the weight and ciphertext read
maps and the folding unit's tail held. The faults found are listed below.
Low marks an error in the plan's own figures that the fix states
correctly.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EM-1
     - Revision C's clock gate covers only the array's lane registers,
       while its valid, pass and group registers run on the free clock. A
       gate opened every second cycle would let a group's pass and group
       number move on at an edge where its lanes hold, so layer b would
       take another group's twiddle and the last layer would load stale
       lanes with out_valid high.
     - high
     - The array and its gate stay revision C's and take a group every
       second cycle with in_valid low between groups. The gate keeps its
       enable, and no part of the array is clocked at half rate (design
       specification, section 14.3).
     - the derivative's bench runs on RTL and netlists, the model's cases
       check at L = 2
   * - EM-2
     - With two cycles a group at L = 3, a word read in cycle 0 is written
       in cycle 8 at the earliest, 9 cycles from its read (12 with
       half-rate layers), over the bound of 8 cycles.
     - high
     - The derivative runs at L = 2. The four words read first are
       written in cycle 7 and the other four in cycle 8, 8 cycles for
       every word. The ceiling is 4,200 cycles against an interval of
       4,096, the limits' throughput goal is 4,200, and the cell estimate
       falls to about 27,000.
     - the pipeline table of the design specification, section 14.3, the
       model's boundary check at the derivative's timing, the scheduler's
       assertions in every bench run, the interval figure of
       test=workload
   * - EM-3
     - The east region, about 370,000 um^2 after halos, would hold the
       folding unit and syn_out, about 294,000 um^2 of cells in run 10, at
       76 to 79% local density, while the north strip held wt_intake
       alone.
     - high
     - The folding unit takes the east region, the corner beside the
       weight memories and the north strip east of x 1,200, at 37 to 44%
       local density after routing. The ciphertext pair stands stacked at
       the north row's west end, which the first placement's congestion
       asked for (design specification, section 14.6).
     - local densities by region and the congestion at placement and
       global route in run record 13
   * - EM-4
     - The plan's list of bench numbers left out the 1,700-cycle wait for
       the engine before each start near a ciphertext's last beat. Starts
       about every 2,300 cycles against an interval of over 3,000 leave the
       engine further behind at each offset, until the 100-cycle wait for a
       ciphertext's first beat times out. The 1,400 + 60 x trial spacing would no longer
       reach the second run's start, and at L = 2 the exact first-beat
       check, guarded by layers == 3, would be skipped while GOAL_CYCLES of
       3,300 would fail.
     - high
     - Every literal of the bench that encodes the base's timing is listed
       with its value for the derivative, and each wait and sweep lands
       where the base's did relative to the derivative's timing.
       GOAL_CYCLES becomes 4,200 and the guard 2 (design specification,
       section 14.8).
     - the bench patch scope check and its bad case, the derivative's
       bench runs on RTL and netlists
   * - EM-5
     - The plan wrote key beat b, counted from 1, to address b[11:1],
       which sends beat 2,048 to address 1,024, past the end of a
       1,024-word macro.
     - low
     - Key beat n, counted from 0, goes to weight memory n[0] at address
       n[10:1] (design specification, section 14.1).
     - the key loads of test=cases and test=keychange against the direct
       sums, the model's cases check
   * - EM-6
     - The clock to data was taken from the table's 8 ps slew row alone
       (7.41 to 7.55 ns). The whole table spans 7.30 to 7.71 ns for the
       two-port macro and 7.17 to 7.58 ns for the single-port, and at its
       worst entry the derated figure leaves +0.34 ns before setup and
       wire, not +0.45.
     - low
     - The whole range is stated, and the +0.45 ns rests on a macro clock
       pin slew of at most 200 ps at slow, which the clock check holds
       together with the capture window of 0 to +0.1 ns (design
       specification, section 14.5).
     - the clock check after the clock tree and on the final layout,
       sign-off's setup slack at slow on the read paths

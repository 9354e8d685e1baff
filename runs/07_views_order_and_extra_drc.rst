.. ===========================================================================
.. 07_views_order_and_extra_drc.rst - corner order of the views, sign-off
.. repeat and the extra DRC rules end to end
.. ===========================================================================

==========================================================================
Run 07: corner order of the timing models, and the extra DRC rules
==========================================================================

Run 07 repeats the whole sign-off of both revisions after the views check
gained a corner-order rule for the timing models, and runs the kit's extra
DRC rules end to end through their make target. The RTL, the bench, the
constraints, the layout scripts and the mutant draw are those of run 06.
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a fresh clone of
commit 8077515 beside the project's locked limits, with an empty build
folder and an empty HOME, and took 39 min 1 s, with the extra DRC run of
section 5 on 6 threads beside it.

The layout is that of run 06: the routed DEF, the abstract, the netlists,
the parasitics and the timing models of both revisions have the sha256
sums of run 06's hand-off sets, and the GDS differs from run 06's only in
the date fields of its structure records. The pictures of run 06 therefore
stand for this run (img/06_readme.png by unit, img/06_final.png with all
layers, img/06_rev_b.png for revision B).

1. Verdicts
===========

Both revisions stay open on the mutant check alone. The last lines of the
two sign-off runs were::

    SIGNOFF OPEN marcy_syn (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN marcy_syn-b (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Beside the locked limits the lock check ran and passed, which run 06's
clone could not do. The record check is not applicable with ``--record``,
which wrote runs/signoff.csv; the file came out identical to the one
committed, so every recorded figure of run 06 repeated (setup slack
+0.931 ns, hold slack +0.109 ns, 1,536 cycles per ciphertext,
5,015,909 um^2, 94.1 mW). Every own check passed::

    OWN CHECKS PASSED: model fourstate layers check-floorplan test_check_floorplan scan_shift scan_shift_bad clock_check clock_check_bad check_views check_views_bad paths paths_bad exceptions_check exceptions_bad proof_mutant14 proof_hs_sync proof_pass_sched drc_extra_bad

The revision B ECO, its equivalence proof, its views, both hand-off sets
and their seven bad sets passed in the same run. The mutant check gave the
24 of 30 of run 06, with the same six survivors and control survivor 101.

2. Corner order of the timing models
====================================

Each timing model is written by the place-and-route tool in a session with
only its own corner's libraries loaded (flow/views.mk). With several
corners loaded, a fast model would get the slow corner's clock-to-output
and hide hold misses at the top. The views check now holds the models in
order: each model's late tree delay of every clock, and its late
clock-to-output at every output, must stay below 0.90 times those of the
next slower corner. The same lines came from both revisions::

    corners fast against typ: late tree core_clk 1.103/1.606 ns ring_clk 0.176/0.256 ns, clock-to-output ratio 0.65 to 0.68 over 74 outputs
    corners typ against slow: late tree core_clk 1.606/2.530 ns ring_clk 0.256/0.401 ns, clock-to-output ratio 0.61 to 0.63 over 74 outputs

The new bad set, the base's slow model given the fast model's name,
voltage and temperature, fails with three lines, of which make prints the
first::

    check_views rejects the bad set corners: FAIL marcy_syn_fast.lib: core_clk tree delay of 2.510 ns is not below 0.90 times the typ model's 1.606 ns

The other lines name ring_clk and the 74 outputs. The six bad sets of
run 06 failed as before.

3. Release runs
===============

``signoff run --release`` ran on both configurations at commit 8077515,
on the build of the sign-off run above, in the same clone beside the
locked limits. In a release run nothing may stay pending, and the record
check compares the figures with runs/signoff.csv. The last lines were::

    SIGNOFF FAIL marcy_syn (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL marcy_syn-b (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Both runs passed the lock and record checks; the mutant check fails as in
run 06, because a release does not accept the pending row. These are the
verdicts of release 1.0.

4. Hand-off sets
================

The sign-off run built both hand-off sets from commit 8077515 with a clean
work tree. Their manifests list the files of run 06 with the same sha256
sums, apart from the two GDS files, whose structure dates differ::

    # marcy_syn revision A hand-off
    # commit 80775152e5d207566abe61216c6733b4506a3de8
    # work tree clean
    f7fc0f25465b...  marcy_syn.gds

    # marcy_syn revision B hand-off
    # commit 80775152e5d207566abe61216c6733b4506a3de8
    # work tree clean
    34f84d46afda...  marcy_syn.gds

5. Extra DRC rules
==================

``make drc_extra THREADS=6`` ran end to end for the first time, in a
fresh clone of commit 447ad8c, on a GDS built there by ``make gds
THREADS=8``. That GDS has the content of this run's, apart from the
structure dates, and its LEF, netlist and timing models have the sums of
run 06's hand-off set. The kit's deck (4 parts, density left out) took
115 min beside the sign-off run, and exited 1 on its markers, which make
ignores. The marker check then judged every marker inside a kit macro::

    rule                      in macros  outside
    M2.c1                             6        0
    metal1_pin_Offgrid             4608        0
    markers: 4614 inside 14 macros, 0 outside
    PASS

These are the markers of the hand run of run 06 (section 9 of its
record), with none in the block's own cells or wiring.

6. Mutant proofs and patience
=============================

Sign-off replaces a mutant that its own proof shows to change no output.
A trial with ``patience = 8`` in a scratch copy of the configuration, run
with ``--only mutants``, gave the same 24 of 30 with the same survivors.
The proofs of mutants 0, 1 and 28 stop at the same CPU limit of 20 s as
with ``patience = 2``, and end undecided. Those of 8, 14 and 21 end at once
with a difference, because the proof cuts the SRAM macros out and their
outputs are then free. The configuration keeps ``patience = 2``. The
formal proofs of run 06 (section 8 of its record) stand for 0, 1, 14 and
28, and the trace for 8 and 21, as signoff/pending gives.

7. Not checked
==============

As in run 06: metal density was not checked, since the block carries no
fill; the SRAM macros are black boxes to DRC and LVS; the timing models
hold mode func only, so shift-mode budgets are not checked against them;
the stability of the handshake data is proved except through a core reset
alone, and the proofs order clock edges without delays; the CTRL crossing
window is checked at the phases the ring run happens to give, not at every
phase.

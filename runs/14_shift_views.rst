.. ===========================================================================
.. 14_shift_views.rst - shift models of the base and revision B, release 1.6.1
.. ===========================================================================

==========================================================================
Run 14: shift models of the base and revision B and release 1.6.1
==========================================================================

Run 14 completes the hand-off sets of the base and of revision B, which
held timing models of mode func only, with timing models of mode shift
written from their released layouts, and closes four smaller items:
revision D's extra DRC rules, revision D's ring path on sign-off's
parasitics, and a layout bad case for the eight-macro derivative's
floorplan check. No layout, netlist, constraint or RTL changed.
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a fresh clone
of commit e9d16c7 beside the project's locked limits, with an empty build
folder and an empty HOME, and took 1 h 58 min. Every configuration was
rebuilt from its inputs, and every final DEF equals run 13's byte for
byte.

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
    SIGNOFF PASS marcy_syn_1k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The base, revisions B, C and D, the grade and the compact derivative are
open on the mutant check alone, which is on the pending list for each, as
in run 13. The eight-macro derivative passed: its draw caught 26 of 30,
with its survivor 2 (the pass 0 term of the scheduler's weight grant hold
stuck at 0) proved equivalent by sign-off again, and 19 of 20 in the
control draw. Sign-off's record wrote every configuration's figures to
runs/signoff.csv, and the file came out identical to the committed one, so
every recorded figure of run 13 repeated and the released rows stay as
they were.

The low-power revision failed on the mutant check alone::

    FAIL  mutants      1 of 2 items passed, 827 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
            note: all: set aside by rule, without proof, and redrawn: 18, 30. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 2 (all): .../pass_sched.sv:229: 'run_pass == 3'd0' stuck at 0, in the logic of u_pass_sched.grant_hold

The draw and the bench are run 13's, but its survivor 2, the same grant
hold mutant that the base's row proves to change no output (make
proof_pass_sched, revision C's scheduler, which the low-power patch leaves
unchanged), was neither proved nor set aside this time. In the three
low-power sign-offs of run 13 sign-off's attempt on it was a combinational
check, which found a difference (proof2.log: SATISFIABLE), and the mutant
was then set aside by its rule. In run 14 the attempt was a bounded
sequential proof, which reached its limit of 8 time frames undecided, and
the mutant counted as a survivor. The low-power revision's release run,
at the same commit in the same clone and build folder, took the
combinational check again, set the mutant aside and passed (section 7).
Sign-off's choice of proof for this mutant therefore differs between runs
of the same RTL, bench, draw and folder, and its cause was not found.

No pending row was restored. Sign-off fails a pending row with nothing
under it, as run 13 showed, so a row would fail whichever run sets the
mutant aside, and the release run, in which nothing may be pending,
passed without one. The whole run's failure stays listed as open
(section 9).

2. Shift models of the base and revision B
==========================================

make views and make views_b now write three timing models of mode shift
beside the three of mode func, as revision C's are made: each in a session
of its own with only its corner's libraries loaded, from the
configuration's own shift mode file (marcy_syn_shift.sdc for the base,
marcy_syn_b_shift.sdc for revision B), with library marcy_syn_shift_CORNER
and cell marcy_syn. The rules and the views check's shift arguments moved
from revision C's views file to the common one, so that every
configuration takes them from the same place. The base's set now holds 16
files and revision B's 18, and their manifests list the new models with
their sums. Every file of both sets, the func models among them, equals the file
written from run 13's layout byte for byte, apart from the GDS, whose
records differ only in the dates of the library and cell headers.

The views check held both sets to the rules that revision C's shift models
meet: setup and hold of every budgeted port from each shift model under
the shift mode file's budgets, corner order, and each shift model
differing from the func model of its corner. The worst port slack per
corner, from the check's budget lines, is given below. Mode shift runs
both clocks at 40 ns.

================  =====  ==============================  ==============================
Set, corner       Mode   Worst setup (ns), ports         Worst hold (ns), ports
================  =====  ==============================  ==============================
base, slow        func   +1.123, syn_* inputs            +0.503, ring_* inputs
base, slow        shift  +18.921, wt_* inputs            +0.503, ring_* inputs
base, typ         func   +2.675, syn_* inputs            +0.292, ring_* outputs
base, typ         shift  +20.029, wt_* inputs            +0.292, ring_* outputs
base, fast        func   +3.417, wt_* inputs             +0.170, ring_* outputs
base, fast        shift  +20.632, wt_* inputs            +0.170, ring_* outputs
revision B, slow  func   +1.335, syn_* inputs            +0.503, ring_* inputs
revision B, slow  shift  +17.995, syn_* outputs          +0.503, ring_* inputs
revision B, typ   func   +2.802, syn_* inputs            +0.292, ring_* outputs
revision B, typ   shift  +18.712, syn_* outputs          +0.292, ring_* outputs
revision B, fast  func   +3.417, wt_* inputs             +0.170, ring_* outputs
revision B, fast  shift  +19.093, ct_* inputs            +0.170, ring_* outputs
================  =====  ==============================  ==============================

No port misses its budget in any model. The corner order of the shift
models is the func models', in both sets::

    corners shift fast against typ: late tree core_clk 1.103/1.606 ns ring_clk 0.176/0.256 ns, clock-to-output ratio 0.65 to 0.68 over 74 outputs
    corners shift typ against slow: late tree core_clk 1.606/2.530 ns ring_clk 0.256/0.401 ns, clock-to-output ratio 0.61 to 0.63 over 74 outputs

The tree ratios are 0.69 (fast against typ) and 0.63 to 0.64 (typ against
slow), under the bound of 0.90. Both mode files hold scan_en and test_mode
by case analysis, so neither mode's models carry arcs for them, as in
revision C's.

Every base bad set is now checked with the shift models of its set, and
three new ones apply revision C's shift faults to the base's set. Each
failed with exactly its expected lines:

=====================  ==========================================================================================
Bad set                FAIL lines
=====================  ==========================================================================================
base_shift_func        marcy_syn_shift_slow.lib: every arc equals the slow func model's
base_shift_corners     marcy_syn_shift_fast.lib: core_clk tree delay of 2.510 ns is not below 0.90 times the typ
                       model's 1.606 ns; ring_clk tree delay of 0.371 ns is not below 0.90 times the typ model's
                       0.256 ns; 74 outputs have a clock-to-output not below 0.90 times the typ model's
base_shift_budget      marcy_syn_shift_slow.lib: output scan_out[0] misses its setup budget of 16.000 ns by
                       7.169 ns
=====================  ==========================================================================================

The seven earlier base bad sets failed with their old lines, now checked
with the shift models as well.

3. Revision D: extra DRC rules
==============================

Revision D changed Metal1, Via1, Metal2, Via2 and Metal3 against revision
C, whose run of the kit's extra rules (run 08) never saw that wiring. The
full deck ran outside sign-off on revision D's GDS of run 13 (``make
drc_extra BUILD=build/marcy_syn/eco_c/eco_d``, 4 threads, 78 min), whose
DEF run 14 repeats byte for byte. The markers by rule were::

    rule                      in macros  outside
    M2.c1                             6        0
    metal1_pin_Offgrid             4608        0
    markers: 4614 inside 14 macros, 0 outside
    PASS

These are exactly revision C's markers, all inside the kit's SRAM macros.
The new wiring and the nine used spares add none.

4. Revision D: ring path on sign-off's parasitics
=================================================

Revision D's record gave the ring path into bit 2 of the ring byte
(u_ring_node.ring_o_data[2]) from the ECO's own extraction, with every
corner loaded in one session. ``make d_ring_paths``, now one of revision
D's own checks, times the same endpoint on the routed databases of
revisions C and D with the parasitics of their own sign-off runs, one
corner a session, with the flow's path report script. It gave::

    ring path c func  slow setup slack 47.0808 ns from u_cfg_regs.age_q[0]$_DFFE_PP1P_
    ring path c func  fast hold  slack 0.2519 ns from u_ring_node.stage_data_q[2]$_DFF_PP0_
    ring path c shift slow setup slack 37.0809 ns from u_cfg_regs.age_q[0]$_DFFE_PP1P_
    ring path c shift fast hold  slack 0.2520 ns from u_ring_node.stage_data_q[2]$_DFF_PP0_
    ring path d func  slow setup slack 46.9142 ns from u_cfg_regs.age_q[0]$_DFFE_PP1P_
    ring path d func  fast hold  slack 0.3056 ns from u_status_sync.dst_data[18]$_DFFE_PP0P_
    ring path d shift slow setup slack 36.9139 ns from u_cfg_regs.age_q[0]$_DFFE_PP1P_
    ring path d shift fast hold  slack 0.3057 ns from u_status_sync.dst_data[18]$_DFFE_PP0P_

The figures against the ECO's own, in ns, are given below.

==============  ===============  ===============  ===================  ===================
Mode, check     Revision C, ECO  Revision D, ECO  Revision C, sign-off  Revision D, sign-off
==============  ===============  ===============  ===================  ===================
func, setup     +47.12           +46.95           +47.081              +46.914
func, hold      +0.26            +0.32            +0.252               +0.306
shift, setup    +37.12           +36.95           +37.081              +36.914
shift, hold     +0.26            +0.32            +0.252               +0.306
==============  ===============  ===============  ===================  ===================

The two timings agree within 0.04 ns and give the same change, -0.17 ns
of setup and +0.05 to +0.06 ns of hold, with the same start points. The
integration notes (section 14.4) now give both.

5. Eight-macro derivative: floorplan layout bad case
====================================================

The eight-macro mode of the floorplan check counted its macros but held
neither their rows nor its pins to the die edge, since pins are placed by
their nearest edge. It now fails a signal pin whose shape stands more than
0.001 um off the die boundary and a macro more than half a row from the
row that the derivative's settings give it, and passes on the derivative's
placed and final layouts::

    pass 8 macros in their planned rows, bank at y 15.12 and 487.62, ciphertext at y 960.12 and 1224.72, weight at y 960.12
    pass 183 signal pins touch the die edge

``make eight_floorplan_bad`` derives a bad layout from the placed DEF,
with seq_done moved 5 um into the die, scan_in[7] moved east over
g_bank[2] and the east weight macro moved up three rows. Only the failures
that the faults add to those of the source are compared, and they were
exactly::

    FAIL macro u_wt_intake.u_wt_ram1.u_macro at y 971.46 um is +3.0 rows from its north row at y 960.12
    FAIL pin scan_in[7] (test) is on the bottom edge at 1609.0 um, window bottom 970 to 1120
    FAIL pin seq_done stands 5.000 um inside the left edge of the die
    FAIL pin scan_in[7] on the bottom edge at 1609.0 um is over macro g_bank[2].u_bank_port.u_ram.u_macro

Each of the two new rules fails on its fault alone, and the check before
this change passed both of those layouts. The base's and the compact
derivative's checks print the same lines as before on run 13's layouts.

6. Own checks
=============

Every own check passed in the run::

    OWN CHECKS PASSED: model fourstate layers check-floorplan test_check_floorplan scan_shift scan_shift_bad clock_check clock_check_bad check_views check_views_bad paths paths_bad exceptions_check exceptions_bad proof_mutant14 proof_hs_sync proof_pass_sched drc_extra_bad proof_hs_sync_c
    D OWN CHECKS PASSED: eco_d_start_bad eco_d_equiv eco_d_scan_shift eco_d_scan_shift_bad eco_d_fourstate d_clock_check lockstep_d lockstep_d_bad d_ring_paths
    GRADE OWN CHECKS PASSED: grade_clock_check clock_check_local_bad grade_floorplan grade_scan_shift grade_fourstate grade_equiv
    COMPACT OWN CHECKS PASSED: compact_clock_check check_floorplan_compact compact_floorplan_bad test_check_floorplan_compact compact_scan_shift compact_fourstate compact_equiv
    LP OWN CHECKS PASSED: lp_clock_check lp_floorplan_check lp_scan_shift lp_fourstate lp_equiv lockstep lockstep_bad power_breakdown_bad lp_proved_files proof_hs_sync_lp
    EIGHT-MACRO OWN CHECKS PASSED: eight_clock_check clock_check_bad_1k check_floorplan_1k test_check_floorplan_1k eight_floorplan_bad eight_scan_shift eight_fourstate eight_equiv check_bench_patch check_bench_patch_bad check_unchanged_1k check_unchanged_1k_bad model_1k model_1k_selftest proof_pass_sched_1k proof_mutant14_1k

The ECO checks of revisions B and C and the views and hand-off sets of
all eight configurations passed as well. All eight sets were built from
commit e9d16c7 with a clean work tree, with 16 to 20 files each (the base
16, revision B 18), and the views check passed on every set and every
views folder. All 44 bad sets failed with exactly their expected lines,
the three new base shift sets among them. The make target as a whole
exits 1, because sign-off's verdict for the low-power revision is FAIL.

7. Release runs
===============

The release runs of the eight-macro derivative and the low-power
revision ran in the same clone at commit e9d16c7, whose work tree the
whole run left clean, one after the other and alone on the machine::

    signoff run signoff/marcy_syn_1k.toml -j 8 --release
    PASS  mutants      2 of 2 items passed, 506 s
    SIGNOFF PASS marcy_syn_1k: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/marcy_syn_lp.toml -j 8 --release
    PASS  mutants      2 of 2 items passed, 781 s
            note: all: set aside by rule, without proof, and redrawn: 2, 18, 30. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    SIGNOFF PASS marcy_syn_lp: 31 passed; not applicable: rebuilt, levels, faults

Both are signed off at release 1.6.1, the eight-macro derivative in the
whole run too. The low-power revision's release run took the combinational
check on its mutant 2 again (SATISFIABLE) and set it aside, as in run 13,
so its draw met the bar, where the whole run's draw did not. The two
release runs took 8.5 and 13.1 min.

8. Continuous integration
=========================

CI now also runs the eight-macro derivative's floorplan layout bad case
on its placed layout (``make eight_floorplan_bad``, about 7 s). The base's
shift-model bad sets are not in CI: they need the routed base's hand-off
set, and CI places but does not route. A fresh clone of commit e9d16c7
with an empty HOME ran ``.ci/run`` in 11.2 min, beside revision D's extra
DRC run on 4 threads, and ended ``39 passed, 0 failed``, under the
20-minute aim. A first attempt from a clone with an emptied environment
stopped at the scan shift step on a missing PDK_ROOT, which the landing's
environment sets, and is not counted. A fresh clone of commit 1c43d55, which holds this
record, ran ``.ci/run`` with an empty HOME alone on the machine and ended
``39 passed, 0 failed``, exit 0, in 11.1 min.

9. Not checked and open
=======================

- Open, in the base, revisions B, C and D, the grade and the compact
  derivative: the mutant bar (pending row of each).
- The low-power revision's whole sign-off in this run failed on its
  mutant check (25 of 30), because sign-off counted survivor 2 after an
  undecided bounded proof, while its release run at the same commit set
  the mutant aside and passed. The mutant changes no output (make
  proof_pass_sched), and sign-off's choice of proof was seen to differ
  between runs of the same commit. A later whole run can fail the same
  way, or fail a pending row if one were added.
- The base's shift-model bad sets need the base's routed hand-off set, so
  they run in make signoff and make handoff and not in CI, which places
  but does not route.
- The interlock of the eight-macro derivative never held a read in any
  bench run at L = 2, so its hazard assertions were seen to fire only on
  planted faults.
- The ring-node snapshot case of revision C (a core reset within the
  setup and hold window of a snapshot edge) carries over, as in revision
  D, the grade, both derivatives and the low-power revision.
- Metal density was not run, since the block carries no fill. The kit's
  extra DRC rules ran outside sign-off on revision D (section 3), on the
  layout of run 13 whose DEF run 14 repeated; they were never run on
  revision B.
- scan_en and test_mode have no arcs in any timing model of either mode,
  since both mode files hold them by case analysis; a top must hold them
  static in each mode.

.. image:: img/06_rev_b.png
   :width: 480

The picture shows revision B's routed layout by unit, whose views gained
the shift models. ``make readme_picture`` on run 14's layout wrote a file
identical byte for byte to run 06's, which is the one shown.

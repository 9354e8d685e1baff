.. ===========================================================================
.. 15_second_stepping_limits.rst - revisions B, C and D under the second
.. stepping's port budgets
.. ===========================================================================

==========================================================================
Run 15: revisions B, C and D under the second stepping's port budgets
==========================================================================

Run 15 times revisions B, C and D against the second stepping's own
sign-off limits. Their configurations included the base's limits, in
which the ciphertext inputs bind at 40% and the syndrome outputs at 45%
of the core period. They now include the second stepping's locked limits,
which are the base's with two rows changed. No constraint, RTL, netlist or
layout changed. Revision B's mode files already give these ports 50%.

Commit 0d5c405 was cloned fresh beside the project's locked limits, with
an empty build folder and an empty HOME. The base, revision B, revision C
and revision D were rebuilt from their inputs with make synth, final, gds,
eco_b, synth_c, eco_c, synth_d and eco_d at 8 threads, which took 232 s.
Then sign-off's lock and timing checks ran on each revision, one at a
time::

    signoff run signoff/marcy_syn_REV.toml -j 8 --only lock,timing

No build input has changed since the release commit e9d16c7 of run 14.
The final DEFs have the sums below. The base's sum is the one in the
compact derivative's footprint record, and revision C's is the one in
revision D's start digests::

    fce7b0bd5b8dbc416ed4918fa23cbe24869711a14502076a0d1e679e0dafa577  build/marcy_syn/12_final.def
    62b2b1c92edd26bb25447273edefc8793001bfb52af67f8596637f9849a26dd0  build/marcy_syn/eco_b/12_final.def
    2aa6a50b0764e86024fb098a21f859afa90a0beaf0608882140d7c01b9fad8d5  build/marcy_syn/eco_c/12_final.def
    c87fda7aadf06384f2791b420e7c403a937be257c2b46719906c8c52ec84c063  build/marcy_syn/eco_c/eco_d/12_final.def

1. The limits
=============

Revisions B, C and D now include the second stepping's limits file. It
holds the base's cell ceiling, IR drop, routing layers, clocks, drivers,
loads and goals, and the base's port rows with two changes. A new
ciphertext row gives 50%, and the syndrome row rises from 45% to 50%. Both
come before the catch-all rows of mode func, because the first row that
matches a port binds:

=========================================  ================  ===========
Ports, mode func                           Base's limits     Revisions
                                                             B, C and D
=========================================  ================  ===========
ct_valid, ct_data*, ct_last (inputs)       40% (catch-all)   50%
syn_valid, syn_data*, syn_last (outputs)   45%               50%
=========================================  ================  ===========

Every other port keeps the base's budget: the weight inputs 45%, and all
other ports 40% in mode func and in mode shift.

2. Verdicts
===========

The three runs took 157, 177 and 157 s. Their last lines were::

    SIGNOFF PARTIAL marcy_syn-b (not signed off): 9 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record
    SIGNOFF PARTIAL marcy_syn-c (not signed off): 9 passed; not run: (the same list)
    SIGNOFF PARTIAL marcy_syn-d (not signed off): 9 passed; not run: (the same list)

PARTIAL is the verdict of any run with --only. Every check that ran
passed. Revision D's lines were::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  parasitics   3 of 3 items passed, 95 s
    PASS  electrical   19 of 19 items passed, 95 s
    PASS  slack        39 of 39 items passed, 95 s
    PASS  corners      12 of 12 items passed, 95 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  constrained  19 of 19 items passed, 155 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n
    PASS  clocks       16 of 16 items passed, 155 s
    PASS  exceptions   3 of 3 items passed, 155 s
    PASS  sdc          23 of 23 items passed, 155 s
            note: the design's flow.sdc names constraints/marcy_syn_func.sdc, which the main [[mode]] does not list
    figures: period_ns=8.7 setup_slack_ns=0.93108 hold_slack_ns=0.075919 timed_endpoints=26499 exceptions=14 excepted_endpoints=1052 max_delays_ns=8.7

Revisions B and C printed the same checks, item counts and notes. The
only difference is that revision B's lock check had 3 items. Its third
item, "0 locked limits files of this name are not included", applies to
revision B alone, because the locked file bears its name.

The third note names the flow entry of the design description. That entry
gives the base's func mode file, which revision B's mode file sources
before it sets its own budgets. Revisions B, C and D are timed with
revision B's mode files.

3. Port budget items
====================

Sign-off's constraint check reads the effective constraints at each
corner. Its port budget items in mode func, from report.json, are the
same in all three revisions::

    pass input_delay/func:  holds at 3 corners
    pass output_delay/func: holds at 3 corners

The effective constraints give ct_valid, ct_data and ct_last an input
delay of at most 4.350 ns, and syn_valid, syn_data and syn_last an output
delay of at most 4.350 ns: 50% of 8.70 ns, at a minimum of 0. The other
port items and both modes' items passed too (23 of 23).

The worst slack of these ports under the 50% budgets, from the timing
check's endpoint tables (ns), is given below:

==========  ======================  ======================  ============  ============
Revision    ct_* in, setup slow     syn_* out, setup slow   ct_* in,      syn_* out,
                                                            hold fast     hold fast
==========  ======================  ======================  ============  ============
B           +2.441 (ct_data[7])     +2.349 (syn_data[26])   +0.277        +0.326
C           +2.441 (ct_data[7])     +2.344 (syn_data[26])   +0.277        +0.326
D           +2.441 (ct_data[7])     +2.344 (syn_data[26])   +0.277        +0.326
==========  ======================  ======================  ============  ============

The worst hold slack of the inputs is at ct_valid, and of the outputs at
syn_data[0]. The figures of each whole revision repeat run 14's:

========  ===================  ==================
Revision  Setup, slow (ns)     Hold, fast (ns)
========  ===================  ==================
B         +0.931               +0.109
C         +0.931               +0.076
D         +0.931               +0.076
========  ===================  ==================

4. Does the new limit bind?
===========================

One question was checked in a scratch copy of commit 0d5c405: does the
new limit reject revision B's mode file if it falls back to the base's
budgets? In the copy, the two lines of revision B's func mode file that
set the 50% delays were removed. Only sign-off's constraint check was run
on that copy, at the same layout, first under the new limits and then
under the base's. Under the second stepping's limits it failed::

    FAIL  sdc          21 of 23 items passed, 158 s
            fail input_delay/func: ct_data[0], ct_data[10], ct_data[11] and 15 more: [0, 3.48] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4.35)
            fail output_delay/func: syn_data[0], syn_data[10], syn_data[11] and 51 more: [0, 3.915] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4.35)

Under the base's limits the same copy passed (23 of 23 items). Before
this run, a fall-back of revision B's mode files would therefore have
gone through the sign-off of all three revisions. It now fails. The copy
was not committed.

5. What was not run
===================

- The other checks of the whole sign-off of revisions B, C and D did not
  run under the new limits. The limits differ from the base's only in the
  two port rows above, which only the constraint check reads. So the
  other checks of run 14 judged the same layouts against the same bars.
  In that run revisions B, C and D were SIGNOFF OPEN on the mutant check
  alone, which keeps its pending rows.
- runs/signoff.csv was not rewritten, since --record does not apply to a
  run with --only.
- The base, the grade, the compact derivative, the low-power revision and
  the eight-macro derivative were not run. Their configurations did not
  change. The grade's and the low-power revision's limits already carry
  the two 50% rows. The compact and eight-macro derivatives' limits hold
  the base's budgets, and both are timed with the base's mode files.

CI ran on a fresh clone of the record's commit 9cce0b5 with an empty HOME
(.ci/run): 39 passed, 0 failed, exit 0, in 796 s with the package
install.

.. image:: img/08_rev_c_units.png
   :width: 480

The picture shows revision C's routed layout by unit. It is the middle of
the three revisions and carries revision B's pins. make eco_c_picture on
this run's layout wrote a file identical byte for byte to run 08's, which
is the one shown.

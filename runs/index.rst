.. ===========================================================================
.. index.rst - table of layout runs
.. ===========================================================================

==============
Marcy-SYN runs
==============

Each run that decided something has a record in this folder. The table
gives the figures at the stage each run reached. Slack is at the slow
corner in mode func, hold at the fast corner, area is standard cell area
without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um^2)
   * - 01 trial synthesis, L = 3
     - 80e9dac
     - synthesis
     - -0.64
     - \-
     - \-
     - \-
     - \-
     - 535,166
   * - 02 first placement, L = 3
     - 4a5b9e1
     - placement
     - +1.195
     - 0
     - not built
     - 0 over raw tracks
     - \-
     - 664,535
   * - 03 first whole sign-off, L = 3
     - 38adeb0
     - GDS, sign-off
     - +1.289
     - 0
     - +0.104
     - 0 over raw tracks
     - 0
     - 709,318
   * - 04a sign-off after the electrical fixes
     - bd546ef
     - GDS, sign-off
     - +1.279
     - 0
     - +0.110
     - 0 over raw tracks
     - 0
     - 708,110
   * - 04b sign-off on the frozen outline
     - 43cb54c
     - GDS, sign-off
     - +0.981
     - 0
     - +0.106
     - 0 over raw tracks
     - 0
     - 711,441
   * - 05 base, whole sign-off
     - a34795b
     - GDS, sign-off OPEN
     - +0.931
     - 0
     - +0.109
     - 0 over raw tracks
     - 0
     - 711,561
   * - 05 revision B by ECO
     - f6112cc
     - GDS, sign-off OPEN
     - +0.931
     - 0
     - +0.109
     - 0 over raw tracks
     - 0
     - 712,344
   * - 06 base, whole sign-off and release
     - f910a71
     - GDS, sign-off OPEN
     - +0.931
     - 0
     - +0.109
     - 0 over raw tracks
     - 0
     - 711,561
   * - 06 revision B by ECO
     - f910a71
     - GDS, sign-off OPEN
     - +0.931
     - 0
     - +0.109
     - 0 over raw tracks
     - 0
     - 712,344
   * - 07 base, sign-off repeat, views order, extra DRC
     - 8077515
     - GDS, sign-off OPEN
     - +0.931
     - 0
     - +0.109
     - 0 over raw tracks
     - 0
     - 711,561
   * - 07 revision B by ECO
     - 8077515
     - GDS, sign-off OPEN
     - +0.931
     - 0
     - +0.109
     - 0 over raw tracks
     - 0
     - 712,344
   * - 08 base, sign-off of all three revisions
     - 2fd2340
     - GDS, sign-off OPEN
     - +0.931
     - 0
     - +0.109
     - 0 over raw tracks
     - 0
     - 711,561
   * - 08 revision B by ECO
     - 2fd2340
     - GDS, sign-off OPEN
     - +0.931
     - 0
     - +0.109
     - 0 over raw tracks
     - 0
     - 712,344
   * - 08 revision C by functional ECO
     - 2fd2340
     - GDS, sign-off OPEN
     - +0.931
     - 0
     - +0.076
     - 0 over raw tracks
     - 0
     - 718,564
   * - 09 base, sign-off of all four configurations
     - 8022f95
     - GDS, sign-off OPEN
     - +0.931
     - 0
     - +0.109
     - 0 over raw tracks
     - 0
     - 711,561
   * - 09 revision B by ECO
     - 8022f95
     - GDS, sign-off OPEN
     - +0.931
     - 0
     - +0.109
     - 0 over raw tracks
     - 0
     - 712,344
   * - 09 revision C by functional ECO
     - 8022f95
     - GDS, sign-off OPEN
     - +0.931
     - 0
     - +0.076
     - 0 over raw tracks
     - 0
     - 718,564
   * - 09 speed grade 130 at 7.69 ns
     - 8022f95
     - GDS, sign-off OPEN
     - +0.137
     - 0
     - +0.108
     - 0 over raw tracks
     - 0
     - 723,730
   * - 10 base, revisions B and C and the grade, sign-off of all five configurations
     - 8a479da
     - GDS, sign-off OPEN
     - as run 09
     - 0
     - as run 09
     - 0 over raw tracks
     - 0
     - as run 09
   * - 10 compact derivative at 8.70 ns
     - 8a479da
     - GDS, sign-off OPEN
     - +1.168
     - 0
     - +0.109
     - 0 over raw tracks
     - 0
     - 719,916
   * - 11 base, revisions B and C, the grade and the derivative, sign-off of all six configurations
     - 3649622
     - GDS, sign-off OPEN
     - as run 10
     - 0
     - as run 10
     - 0 over raw tracks
     - 0
     - as run 10
   * - 11 low-power revision at 8.70 ns, 77.4 mW
     - 3649622
     - GDS, sign-off FAIL on mutants, OPEN with the pending row of baae139
     - +0.825
     - 0
     - +0.108
     - 0 over raw tracks
     - 0
     - 868,069
   * - 12 base, revisions B and C, the grade, the derivative and the low-power revision, sign-off of all seven configurations
     - 30af285
     - GDS, sign-off OPEN
     - as run 11
     - 0
     - as run 11
     - 0 over raw tracks
     - 0
     - as run 11
   * - 12 revision D, metal-only ECO on revision C with nine spares
     - 30af285
     - GDS, sign-off OPEN
     - +0.931
     - 0
     - +0.076
     - 27 nets routed with the rest held, 0 router violations
     - 0
     - 718,564
   * - 13 the seven released configurations, sign-off of all eight configurations
     - 93145eb
     - GDS, sign-off OPEN, the low-power revision FAIL on its pending row with nothing under it, then PASS and release run PASS at 6da50f0
     - as run 12
     - 0
     - as run 12
     - 0 over raw tracks
     - 0
     - as run 12
   * - 13 eight-macro derivative at 8.70 ns, L = 2, 4,096 cycles
     - 93145eb
     - GDS, sign-off FAIL on its pending row with nothing under it, release run PASS at 6da50f0
     - +0.303
     - 0
     - +0.114
     - 0 over raw tracks, 3,652 over adjusted capacity
     - 0
     - 628,501
   * - 14 shift models of the base and revision B, sign-off of all eight configurations, release 1.6.1
     - e9d16c7
     - GDS, sign-off OPEN, the eight-macro derivative PASS, the low-power revision FAIL on its mutant check, release runs of both PASS at e9d16c7
     - as run 13
     - 0
     - as run 13
     - 0 over raw tracks
     - 0
     - as run 13
   * - 15 revisions B, C and D, sign-off's lock and timing checks under the second stepping's limits
     - 0d5c405
     - GDS, sign-off PARTIAL (lock and timing only), every check run passed
     - +0.931
     - 0
     - +0.109 (B), +0.076 (C and D)
     - as run 14
     - not run
     - as run 14

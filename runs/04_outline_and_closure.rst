.. ===========================================================================
.. 04_outline_and_closure.rst - electrical fixes, outline freeze, mutants
.. ===========================================================================

===============================================
Run 04: electrical fixes and the frozen outline
===============================================

Two more whole sign-off runs followed run 03, each from a clean build
folder with ``make signoff``. Run 04a (commit bd546ef) took the fixes of
run 03. Run 04b (commit 43cb54c) ran on the frozen outline.

The figures of the two runs are compared below.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 03
     - Run 04a
     - Run 04b
   * - die (um)
     - 2,650 x 1,769
     - 2,650 x 1,769
     - 2,736 x 1,833
   * - utilization
     - 56.7%
     - 56.7%
     - 53.0%
   * - setup slack, func, slow
     - +1.289 ns
     - +1.279 ns
     - +0.981 ns
   * - hold slack, fast
     - +0.104 ns
     - +0.110 ns
     - +0.106 ns
   * - setup slack, shift, slow
     - +2.678 ns
     - +2.226 ns
     - +1.501 ns
   * - clock latency, skew (sign-off)
     - 1.862, 0.460 ns
     - 2.204, 0.239 ns
     - 2.380, 0.255 ns
   * - insertion, skew (own check)
     - 2.158, 0.408 ns
     - not kept
     - 2.680, 0.415 ns
   * - power, IR drop
     - not run
     - 93.6 mW, 0.092%
     - 94.1 mW, 0.137%
   * - checks passed
     - 19
     - 27
     - 27

Run 04a passed gate simulation, equivalence, rtl, structure, crossings,
power, IR drop and parasitics, which the net names of run 03 had stopped.
It failed electrical on 45 scan enable pins (``u_wt_intake.pin_wdata_q
[0][11]$_DFFE_PP_/SCE 2.919 ns (at most 2.507)``): the leaf buffer of the
weight intake's scan enable group had been legalized 1.4 mm east of its
loads, in the only free sites of the crowded weight channel, and design
rule repair leaves nets under case analysis alone, so the long net stayed.
The scan enable's case analysis is now lifted while design rules are
repaired at global route. The port buffer of ring_rst_n had been removed by
setup repair; port buffers are now kept as they are.

Run 04b, on the outline frozen from the routed area of run 03, gave 53.0%
utilization. Its only electrical miss was one pin 1 ps over its slew limit
(``u_fold_unit.u_syn_out._388_/A 2.508 ns (at most 2.507)``), on a 750 um
net from the folding unit's banks to the stream stage, which now sits in
the northeast corner. Global route repairs slew and capacitance with 30%
in hand since, and ``--only slack,electrical`` on the rebuilt layout
passed both (19 of 19 and 39 of 39 items). Setup slack fell by 0.3 ns with
the larger core and the stream region, and stays above +0.7 ns.

The mutant score stayed at 24 of 30 through these runs. The protocol test
added in commit b213a2c catches the inverted clear of the error register.
The six survivors were each run on the bench or traced, and none changes an
output in reach of a test: the ring-to-core handshake's settle counter
stuck at 1, because ring cycles are far longer than the settle time; the
weight grant term stuck at 0, because the grant always arrives before the
first weight read, as the exact idle latency check confirms; the
ciphertext macro enable never reset or stuck at 1, which only adds idle
reads; a constant in one multiplier's reduction tree, with which all case
results stay correct; and the buffer release with stage valid stuck at 1,
because the stage never holds the last first-pass group without its valid.
They stand in signoff/pending.

.. ===========================================================================
.. 05_signoff_both_revisions.rst - whole sign-off of the base and revision B
.. ===========================================================================

=================================================
Run 05: whole sign-off of the base and revision B
=================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the base from a clean
build folder on commit a34795b and ran the whole sign-off and the own
checks. The revision B ECO then ran on that routed base (commit f6112cc,
after the fix below) and its configuration was signed off on its own
layout with ``--record``. runs/signoff.csv holds the recorded figures of
both.

.. image:: img/05_final.png
   :width: 600

The verdict of the base was ``SIGNOFF OPEN marcy_syn (not signed off): 28
passed; open: mutants``. All own checks passed (model, four-state run,
layers at L = 1 and 3, floorplan check and its bad case, scan shift of
eight chains of 747 flops and its bad case, clock check and its bad case,
views check and its bad case).

The main figures of both revisions are compared below.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Revision B
   * - setup slack, func, slow
     - +0.931 ns
     - +0.931 ns
   * - setup slack, shift, slow
     - +1.522 ns
     - +1.522 ns
   * - hold slack, fast
     - +0.109 ns
     - +0.109 ns
   * - utilization
     - 53.0%
     - 53.0%
   * - insertion, skew (own check)
     - 2.682 ns, 0.417 ns
     - clock tree unchanged
   * - power, IR drop
     - 94.1 mW, 0.136%
     - 94.1 mW, 0.136%
   * - clock latency, skew (sign-off)
     - 2.384 ns, 0.258 ns
     - 2.384 ns, 0.258 ns
   * - cells added, resized, moved
     - \-
     - 54, 0, 0 (0.14% of 39,828)

The first ECO run on this base stopped with ``ODB-0370 Attempt to
disconnect term X of dont_touch instance port_buffer_syn_valid``: the base
now keeps a buffer at every port, and the ECO moves the drivers of the
stream outputs onto a new net. The ECO clears dont_touch on those drivers
and names its own buffers apart (commit f6112cc). It then added one
sg13g2_buf_4 under each of the 54 stream outputs, changed no clock cell or
clock net, and kept 1.634 ns of setup slack on the port paths under the
50% budgets, so no repair ran. The ECO netlist was proved equal to the
RTL, and the change count failed on both of its bad records.

Revision B ended ``SIGNOFF OPEN marcy_syn-b (not signed off): 29
passed; open: mutants``. Its frozen check passed all five items against
the routed base (ports, outline, clock tree, logic, placement), so the
clock tree of the ECO database matches the base, and its goal
eco_changed_pct was 0.136%. Its first sign-off run was stopped by hand
after ten minutes in the kit's extra DRC rules, which its configuration had
not left out as the base's does; the run above is the second.

Both revisions keep the same open item: 24 of 30 mutants caught, against
26, with the six survivors of run 04. Not checked in this run: metal
density (the decks' density rules were not asked for), the kit's extra
DRC rules. The hand-off views of revision B were written afterwards by
``make views_b`` from the same ECO layout, and their check passed
(``marcy_syn: die 2736 x 1833.3 um, 183 signal ports, 2 supplies, clocks
core_clk ring_clk, 3 timing models, 2 parasitics files``).

A fresh clone of commit 6734ebe then ran ``make signoff`` with an empty
build folder and an empty HOME. It repeated both results, now with the
record check against runs/signoff.csv among the passes: ``SIGNOFF OPEN
marcy_syn (not signed off): 29 passed; open: mutants`` and ``SIGNOFF OPEN
marcy_syn-b (not signed off): 30 passed; open: mutants``, every own check
passed, and make exited 0. A fresh clone also ran ``make ci`` in 4 min
40 s on 4 threads and passed.

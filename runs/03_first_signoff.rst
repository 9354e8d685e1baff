.. ===========================================================================
.. 03_first_signoff.rst - first whole sign-off of the routed block
.. ===========================================================================

======================================
Run 03: first whole sign-off, L = 3
======================================

``make signoff`` rebuilt the block from a clean build folder on commit
38adeb0 (8 threads) through synthesis, the layout flow, routing, the GDS
merge and the hand-off views, and ran the whole sign-off and the own
checks. The flow took about 5 minutes to the GDS and the sign-off about
9 minutes, DRC and LVS included.

.. image:: img/03_final.png
   :width: 600

The routed figures from the sign-off report are listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - setup slack, func, slow / typ / fast
     - +1.289 / +2.985 / +3.547 ns
   * - hold slack, func, slow / typ / fast
     - +0.219 / +0.146 / +0.104 ns
   * - setup slack, shift, slow / fast
     - +2.678 / +6.339 ns
   * - clock latency and skew (sign-off)
     - 1.862 ns mean, 0.460 ns
   * - insertion and skew (own check, slow)
     - 2.158 ns, 0.408 ns
   * - placed cells, cell area
     - 39,527, 709,318 um^2
   * - utilization
     - 56.7%
   * - router violations, DRC, antenna
     - 0, 0, 0
   * - wire length
     - 3.39 m, Metal2 to Metal5 only
   * - coverage, lines and branches
     - 93.6%, 97.9%
   * - mutants, all and control
     - 76.7% (23 of 30), 95.0%

Nineteen checks passed, among them slack in both modes at all three
corners, clocks, constraints, exceptions, placement, macros, grid,
routing, antenna, DRC and LVS. The failures and their causes are below.

- gatesim, equiv, rtl, structure, crossings, power and ir could not run:
  the netlist reader stopped with ``Cannot add cell
  `\clock_pad_1_0_clock_trunk_array_1' because a signal with the same
  name was already created``. The clock tree stage, the scan enable tree
  and the lockup ties created each output net with the name of the cell
  that drives it. The same clash left 729 nets with ``no or partial
  parasitics`` in the parasitics check.
- electrical: ``fanout ... clock_trunk_east_4/X 13 (at most 8)``, where
  the tree builder hung all thirteen leaf buffers of the east tap on the
  tap net; ``slew ... scan_enable_0_368/A 2.523 ns (at most 2.507)``, on a
  repair buffer's 940 um net across the weight block, because slew was
  repaired with 10% in hand while sign-off extracts the slow corner with
  12% more capacitance; and ``port_buffers: 20 ports meet logic with no
  buffer or pad between`` (ring_i_data, ring_o_data, ring_o_valid,
  ring_rst_n, seq_start, seq_done, test_mode, wt_valid, wt_ready).
- mutants: 23 of 30 caught. Of the seven survivors, one (the clear of the
  error register inverted) was then caught by a new protocol test; the
  others are discussed in the run table notes.
- record: runs/signoff.csv did not exist yet.

The own checks all passed: the model, the four-state run, the layers run
at L = 1 and 3, the floorplan check and its bad case, the scan shift of
eight chains of 747 flops, the clock check and its bad case, and the
views check and its bad case.

The fixes in commit bd546ef follow from these lines: every new net is
named after its driver with an ``_out`` suffix, every port but the clocks
gets a buffer at placement, a clock net over fanout 8 gets one more
buffer level after the tree is built, and slew and capacitance are
repaired with 20% in hand at global route.

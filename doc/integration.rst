.. ===========================================================================
.. integration.rst - notes for the top-level integration
.. ===========================================================================

===============================
Marcy-SYN integration notes
===============================

1. Block
========

Marcy-SYN is a hard block of 2,736 x 1,833 um with two clock
domains, one supply pair and no TopMetal2 metal. Its ports, their timing
budgets and the protocol rules are given in the Marcy-SYN interface
specification. This note gives what the top level needs in addition: the
views, the pins and supplies, the clock entry and the budgets that the top
must meet.

2. Views
========

``make views`` writes the hand-off views of the routed block into
build/marcy_syn/views. The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - marcy_syn.gds
     - layout, standard cells and SRAM macros merged
   * - marcy_syn.lef
     - abstract with pins, obstructions on Metal1 to TopMetal1
   * - marcy_syn_slow.lib, _typ.lib, _fast.lib
     - timing models at slow_1p08V_125C, typ_1p20V_25C and
       fast_1p32V_m40C, each written in a session with one corner loaded
   * - marcy_syn.v
     - final netlist with scan
   * - marcy_syn_slow.spef, _fast.spef
     - parasitics from the platform's single nominal rule set, with
       capacitance scaled by 1.12 and 0.88 for the slow and fast corners,
       the spread that sign-off applies to these rules
   * - marcy_syn_func.sdc, marcy_syn_shift.sdc, marcy_syn_common.sdc
     - constraints by mode, as signed off; they source the sign-off
       helper for the port budgets (at_mean_arrival)

Each timing model holds mode func only. The check ``make check_views``
holds the views to each other and to the layout: size, pins and their
directions, supplies, library names and corners, and clock pins.

3. Pins and supplies
====================

The signal pins lie on Metal2 to Metal5 on their edges, as the design
specification (section 6.4) gives them. The supply pins are the TopMetal1
straps of VDD and VSS, vertical, at a pitch of 50.4 um. The top level
joins them from TopMetal2 with vias only. TopMetal2 is free over the whole
block. No signal of the block runs above Metal5.

The static IR drop limit of 3% per rail is the block's share, measured
from its TopMetal1 pins. The top's own drop down to those pins adds to it.

4. Clocks and resets
====================

core_clk enters at the southwest corner of the west edge, ring_clk on the
south edge. The insertion delay of core_clk is at most 3.0 ns from its pin
at the slow corner, and the timing models give it for each corner. The two
clocks are asynchronous in function and come from one source in the shift
mode, where they are timed together. Both resets are asserted
asynchronously and must be held for at least 4 cycles of their clock.
test_mode and scan_en are static in each mode.

5. Budgets
==========

Port delays count from the mean arrival of the port's clock at the
block's registers. The budgets that the top must meet are given below, as
a share of the port's clock period.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay
     - Output delay
   * - ct_*, seq_start, seq_done
     - 40%
     - 40%
   * - wt_*
     - 45%
     - 40%
   * - syn_*
     - 40%
     - 45%
   * - ring_*
     - 40% of 50 ns
     - 40% of 50 ns
   * - scan_*, test_mode, scan_en
     - 40% of 40 ns
     - 40% of 40 ns

Every port is buffered inside the block. Inputs are characterized with an
sg13g2_buf_4 driver and outputs with a load of 20 fF.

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

6. Revision B
=============

Revision B is the second stepping of Marcy-SYN. It differs from the base at
the syndrome stream alone: the stream's 55 pins stand on the north edge, and
the stream and the ciphertext intake have larger budgets. The outline,
every other pin, the supply pins, the clock tree and the function are those
of the base. Revision B has its own layout, netlist and timing views, which
the top uses in the same way as those of the base.

6.1 Stream pins
---------------

The stream pins lie on the north edge of the die between x 2,156 and
2,620 um in die coordinates, which is x 2,146 to 2,610 um from the core's
southwest corner at (10.08, 11.34). They are placed in bit order from west
to east: syn_valid, syn_ready and syn_last, then syn_data[0] to
syn_data[51]. Each output is driven by a buffer in the top row of cells
directly below its pin, in the same order, so the port nets rise straight
to their pins and no two of them cross. The order also keeps the beat's four
syndromes together, s_4k in syn_data[12:0] at the west end up to s_4k+3 in
syn_data[51:39] at the east end, so the solver above can take them without
crossing either.

Every pin is 0.20 um wide and 0.72 um deep, on Metal2 and Metal4 in turn
like the key-setup pins of the same edge, with its centre at y 1,832.94 um.
The pins are listed below from west to east, with the x of each centre in
die coordinates.

========  ==============  ======  ============
Position  Port            Layer   x (um)
========  ==============  ======  ============
1         syn_valid       Metal2   2,160.48
2         syn_ready       Metal4   2,168.64
3         syn_last        Metal2   2,177.28
4         syn_data[0]     Metal4   2,185.44
5         syn_data[1]     Metal2   2,194.08
6         syn_data[2]     Metal4   2,202.72
7         syn_data[3]     Metal2   2,210.88
8         syn_data[4]     Metal4   2,219.52
9         syn_data[5]     Metal2   2,227.68
10        syn_data[6]     Metal4   2,236.32
11        syn_data[7]     Metal2   2,244.48
12        syn_data[8]     Metal4   2,253.12
13        syn_data[9]     Metal2   2,261.76
14        syn_data[10]    Metal4   2,269.92
15        syn_data[11]    Metal2   2,278.56
16        syn_data[12]    Metal4   2,286.72
17        syn_data[13]    Metal2   2,295.36
18        syn_data[14]    Metal4   2,303.52
19        syn_data[15]    Metal2   2,312.16
20        syn_data[16]    Metal4   2,320.80
21        syn_data[17]    Metal2   2,328.96
22        syn_data[18]    Metal4   2,337.60
23        syn_data[19]    Metal2   2,345.76
24        syn_data[20]    Metal4   2,354.40
25        syn_data[21]    Metal2   2,362.56
26        syn_data[22]    Metal4   2,371.20
27        syn_data[23]    Metal2   2,379.84
28        syn_data[24]    Metal4   2,388.00
29        syn_data[25]    Metal2   2,396.64
30        syn_data[26]    Metal4   2,404.80
31        syn_data[27]    Metal2   2,413.44
32        syn_data[28]    Metal4   2,421.60
33        syn_data[29]    Metal2   2,430.24
34        syn_data[30]    Metal4   2,438.88
35        syn_data[31]    Metal2   2,447.04
36        syn_data[32]    Metal4   2,455.68
37        syn_data[33]    Metal2   2,463.84
38        syn_data[34]    Metal4   2,472.48
39        syn_data[35]    Metal2   2,481.12
40        syn_data[36]    Metal4   2,489.28
41        syn_data[37]    Metal2   2,497.92
42        syn_data[38]    Metal4   2,506.08
43        syn_data[39]    Metal2   2,514.72
44        syn_data[40]    Metal4   2,522.88
45        syn_data[41]    Metal2   2,531.52
46        syn_data[42]    Metal4   2,540.16
47        syn_data[43]    Metal2   2,548.32
48        syn_data[44]    Metal4   2,556.96
49        syn_data[45]    Metal2   2,565.12
50        syn_data[46]    Metal4   2,573.76
51        syn_data[47]    Metal2   2,581.92
52        syn_data[48]    Metal4   2,590.56
53        syn_data[49]    Metal2   2,599.20
54        syn_data[50]    Metal4   2,607.36
55        syn_data[51]    Metal2   2,616.00
========  ==============  ======  ============

The east edge between y 1,230 and 1,730 um holds no pins in revision B.

6.2 Budgets
-----------

The budgets of the stream and of the ciphertext intake are given below, as
shares of the core clock period (8.70 ns in mode func and 40 ns in mode
shift). All other ports keep the budgets of the base.

==========================================  ========  ==========
Ports                                       Base      Revision B
==========================================  ========  ==========
syn_valid, syn_last, syn_data (outputs)     45%       50%
ct_valid, ct_last, ct_data (inputs)         40%       50%
syn_ready (input)                           40%       40%
==========================================  ========  ==========

The budgets count from the mean clock arrival at the block's registers, as
for the base.

6.3 Drive and views
-------------------

Every stream output is driven by an sg13g2_buf_4 below its pin, which is fed
from the output register with no logic between them. A hold buffer that the
base placed on such a path stays in it. syn_ready enters through the same
cells as in the base. The layout, netlist and parasitics of revision B are
written by make eco_b, its hand-off views, as listed in section 2, by
make views_b into build/marcy_syn/eco_b/views, and make eco_b_signoff
signs them off with the
revision B constraints.

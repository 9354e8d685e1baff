.. ===========================================================================
.. spec.rst - design specification of Marcy-SYN
.. ===========================================================================

=================================
Marcy-SYN design specification
=================================

1. Design
=========

Marcy-SYN is the syndrome engine of a Classic McEliece decapsulation
accelerator in IHP SG13G2. It sits between the ciphertext intake and the
key-equation solver. For each mceliece6688128 ciphertext it returns the
256 power-sum syndromes of 13 bits that the solver needs, by a transposed
additive FFT over all 8,192 elements of GF(2^13). The block runs at
115 MHz (8.70 ns) and holds 14 SRAM macros. Its ports, transfer rules,
resets and registers are given in the Marcy-SYN interface specification,
which is part of this specification.

The main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - core clock
     - 115 MHz (8.70 ns) at the slow corner (1.08 V, 125 C)
   * - ring clock
     - 20 MHz, asynchronous to the core clock
   * - field
     - GF(2^13), modulus x^13 + x^4 + x^3 + x + 1
   * - result
     - 256 syndromes of 13 bits, four per 52-bit beat
   * - cycles per ciphertext, back to back
     - 1,536 at three layers per pass in run 05 (limit 3,300)
   * - memories
     - 4 x 512x64 and 2 x 512x16 single-port, 8 x 512x32 two-port
   * - scan
     - eight chains, 25 MHz shift

2. Function
===========

2.1 Result
----------

Element index i runs from 0 to 8,191, and a(i) is the field element whose
13-bit representation is i (bit k is the coefficient of x^k). With c(i)
the ciphertext bit and w(i) the weight of element i, the engine returns

    s(j) = sum over i of c(i) w(i) a(i)^j,   j = 0 to 255,

with 0^0 = 1. The weights are the key's inverse-squared Goppa weights
1/g(a(i))^2, zero for elements outside the support, and the engine takes
them as given. Index i is also the evaluation order of the transform. It
is the transform's natural output index with its 13 bits reversed, so that
the first transposed layer acts on i[0], layer d on i[d], and the broadcast
cosets are i[12:8].

2.2 Field basis and constants
-----------------------------

The transform works on the field basis (x^12, x^11, ..., x, 1) in that
order. Its constants follow by the recursion of the additive FFT. Basis
B(0) is the field basis. For depth d, the twist scalar sigma(d) is the last
element of B(d), gamma(d) is B(d) without its last element and divided by
sigma(d), and B(d+1)[k] = gamma(d)[k]^2 + gamma(d)[k]. Because the last
basis element is 1, sigma(0) = 1. The twiddle constant of layer d for index
bit b (b > d) is K(d, b) = gamma(d)[12 - b]. The RTL derives every
constant from the basis by constant functions of its package, and the
reference model derives them the same way from its own code.

2.3 Transform
-------------

The input vector is v(i) = w(i) when c(i) = 1, else 0. Eight transposed
butterfly layers run in the order d = 0 to 7. Layer d pairs each index i
having i[d] = 0 with i + 2^d. With x and y the two values and G the
twiddle, the butterfly gives x + y at i and y + G (x + y) at i + 2^d. The
twiddle G(d, i) is the sum of K(d, b) over the bits b > d that are set in
i. The array then holds 8,192 values, and the coset sums

    C(k) = sum over i with i[7:0] = k,   k = 0 to 255,

fold them into 256 values. A transposed radix conversion with twist then
runs in place on C, for depth d = 7 down to 0. With n = 8 - d, it runs the
two steps below for m = 1, 2, ... up to 2^(n-2), and then the twist.

1. For every p with (p >> d) mod 4m in [m, 2m): C(p + m 2^d) += C(p).
2. For every p with (p >> d) mod 4m in [2m, 3m): C(p + m 2^d) += C(p).
3. Twist: for every p with j = p >> d not zero, C(p) = C(p) sigma(d)^j.

The result is s(j) = C(j). The 64 additions of each step are independent.
The operation counts are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Multiplications
     - Additions
   * - butterfly layers (8 x 4,096)
     - 32,768
     - 65,536
   * - coset sums
     - 0
     - 7,936
   * - radix conversion (56 steps of 64)
     - 0
     - 3,584
   * - twist (depths 7 to 1)
     - 1,538
     - 0

3. Architecture
===============

3.1 Units
---------

The block is flat. Its units are listed below, one module each or a small
group of modules.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ct_intake
     - ciphertext port, framing, ping-pong control of the two ciphertext
       memories
   * - wt_intake
     - key port, writes four weights per beat, key validity, weight memory
       arbitration
   * - loader
     - in the first pass reads 16 weights and 16 ciphertext bits per cycle
       and gates each weight with its bit
   * - pass_sched
     - starts, key binding, pass and group counters, bank addresses,
       read-after-write interlock, result store interlock, clock enable of
       the array
   * - bank_port (x8)
     - read capture register at the data pins of each bank, write data
       and address registers at its write pins
   * - xbar_rd, xbar_wr
     - permute 16 elements per cycle between bank words and array lanes
   * - bfly_array
     - L layers of eight transposed butterflies, twiddles from pass and
       group
   * - fold_unit, syn_out
     - coset sums, 256-entry result store, radix conversion with twist,
       52-bit syndrome stream
   * - ring_node, cfg_regs, core_status, hs_sync
     - register ring in the ring clock domain, registers, and the two
       request and acknowledge crossings
   * - wrappers
     - the three SRAM types, the clock gate, the two-flop synchronizer and
       the reset synchronizer

3.2 Working vector and bank map
-------------------------------

The working vector is 8,192 elements of 13 bits in eight two-port banks of
512 words of 32 bits, two elements per word (lane 0 in bits 12:0, lane 1
in bits 28:16). Element i lies in lane i[0] of bank
i[3:1] ^ i[6:4] ^ i[9:7] ^ i[12:10] at address i[12:4].

A pass reads the whole vector once, in 512 groups of 16 elements. The
group of pass P varies in bit 0 and in three consecutive index bits t,
t+1, t+2, where t is the first layer bit of the pass, or 1 for the first
pass. Three consecutive bits always fall in different positions of the
three-bit fields of the bank map, so the eight words of a group lie in
eight different banks. The other nine bits form the group number, lowest
index bit first, and groups are issued in increasing order.

3.3 Passes and layers per pass
------------------------------

The array runs L layers per pass (parameter LAYERS_PER_PASS, 1 to 3), and
the design is built at L = 3. The passes at each setting are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - L
     - Passes (layers)
     - Group bits t, t+1, t+2 per pass
   * - 1
     - 8 (one layer each)
     - 1, 1, 2, 3, 4, 5, 6, 7
   * - 2
     - 4 (0-1, 2-3, 4-5, 6-7)
     - 1, 2, 4, 6
   * - 3
     - 3 (0-2, 3-5, 6-7)
     - 1, 3, 6

The first pass reads the weight and ciphertext memories through the
loader instead of the banks. Its group g is the 16 consecutive indices
16g to 16g + 15, which lie at address g of all four weight memories and of
the ciphertext buffer, so every butterfly of the first pass lies inside
one loader group. The last pass streams into the folding unit and writes
nothing back.

3.4 Pipeline
------------

The pipeline at L = 3 is given below. Bank read to write-back takes 8
cycles, from the banks and from the loader alike, and one cycle less for
each layer fewer, so the bound of 8 cycles holds at L = 1 and 2 as well.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 0
     - read address registered at the bank pins
   * - 1
     - SRAM access, data captured at the pins
   * - 2
     - read crossbar
   * - 3
     - layer a
   * - 4
     - layer b
   * - 5
     - layer c
   * - 6
     - write crossbar, registered at the bank write pins
   * - 7
     - SRAM write

Every macro output goes straight into a register. The slow-corner clock to
data of the banks is 6.3 to 6.9 ns, which leaves about 1.1 ns for the wire
and setup of the capture register after 5% derate and 0.26 ns uncertainty
at 8.70 ns.

3.5 Interlocks and clock enable
-------------------------------

The scheduler holds a bank read while a write to the same bank word is
pending, so no read meets a pending write, and a pass boundary stalls for
at most 8 cycles. With groups issued in increasing group number, the
words that one pass's last eight groups write are first read at least 480
groups into the next pass (the reference model's boundary check), so the
interlock does not stall in normal operation. It is kept because a
changed group order or a longer pipeline would make the hazard real, and
it costs little. The next ciphertext's last pass waits until the result
store is empty, which is when the previous result's last beat has been
transferred.

The array sits behind one clock gate (sg13g2_slgcp_1, test enable from
scan_en). Its enable is high while the pass issues reads or any stage
holds a valid group, so the last groups of a pass always drain. Design
assertions in the scheduler check the three rules of this section in
every simulation.

3.6 Folding unit
----------------

The folding unit sums the last pass's output into a store of 256 entries
of 13 bits as it streams in. It then runs the radix conversion and twist
of section 2.3 in place on its own datapath, and sends the 64 beats. This
tail overlaps the next ciphertext's passes and ends within 1,000 cycles.

Entry p of the store lies in bank p[1], row p[5:2] and slot
{p[7], p[6], p[0]}, so the store is two banks of 16 rows of eight entries
(3,328 flip-flops). At L = 3, as at L = 2, the last pass's group g
touches exactly row g[4:1] of bank g[0], and each slot takes the sum of
the two lanes that differ in index bit 8. The first group that touches an
entry in a pass overwrites it, so no clearing cycles are spent between
ciphertexts. Each bank is a ring of 16 rows that turns by
one row per cycle. A partner row 2^k rows behind the head then sits at a
fixed place, so a 4:1 tap serves every radix step, and each step takes one
turn of 16 cycles. Four multipliers, two per bank, apply the twist while
a fifth steps the power of sigma(d). The tail is 752 cycles of radix
conversion, one cycle into the output register and 64 beats, 817 cycles
in all at every setting of L. Each bank has its own clock gate, which is
closed while the store is idle and, for the bank not written, during the
accumulation.

3.7 Throughput
--------------

The cycle budget per ciphertext is given below, for eight array layers.

.. list-table::
   :header-rows: 1
   :widths: 10 15 35 20 20

   * - L
     - Passes
     - Interval (passes and stalls)
     - Tail, overlapped
     - Ceiling
   * - 1
     - 8
     - 8 x 520 = 4,160
     - at most 1,000
     - 7,400
   * - 2
     - 4
     - 4 x 520 = 2,080
     - at most 1,000
     - 4,200
   * - 3
     - 3
     - 3 x 520 = 1,560
     - at most 1,000
     - 3,300

The design runs at L = 3, so its interval is at most 1,560 cycles against
the ceiling of 3,300. Throughput is measured as the interval between
seq_done pulses in a back-to-back workload with the syndrome stream always
ready. Run 05 measured 1,536 cycles.

4. Memories
===========

The 14 macros are the kit's, each behind a wrapper that ties the BIST pins
off and A_DLY and B_DLY to 1. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - u_wt_ram0 to 3
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - weights
   * - u_ct_ram0, 1
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.80 x 191.34
     - ciphertext buffers
   * - u_bank_ram0 to 7
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - working vector

Weight memory k holds the weights with i[3:2] = k at address i[12:4],
four per word in 16-bit lanes, so key beat n is written whole to memory
n[1:0] at address n[10:2]. The weight memories are single-port, so key
beats wait while a first pass reads them. Ciphertext beat n is written to
address n of the buffer being filled. The macro area is 1,896,229 um^2.

5. Clocks, resets and modes
===========================

The clocks by mode are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - func
     - shift
   * - core_clk
     - 8.70 ns
     - 40 ns
   * - ring_clk
     - 50 ns, asynchronous to core_clk
     - 40 ns, from the same tester source

Uncertainty is 260 ps for setup and 50 ps for hold on every clock, with 5%
on-chip variation early and late. Mode func holds test_mode and scan_en at
0, and mode shift holds both at 1. In shift mode both clocks are timed
together, so the functional paths between the domains are held to hold
there too. Each reset is asserted asynchronously and released through a
reset synchronizer, which test_mode bypasses. Single control bits cross
between the clocks through two-flop synchronizers, and multi-bit values
through a request and acknowledge handshake in each direction.

Scan is inserted in the layout flow. There are eight chains, balanced
within 5%, with a lockup latch (sg13g2_dllrq_1) wherever a chain changes
clock. No chain ends on the first stage of a synchronizer.

5.1 Timing exceptions
---------------------

.. exceptions table begin

The timing exceptions of both modes are listed below, with the endpoints
that each covers on the routed database of run 05. An endpoint is counted
where a path that the exception's -from, -through and -to select ends,
early or late, with the held-back false paths not yet applied. The table
is generated by ``make exceptions`` and is not edited by hand.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 20 7 16 25

   * - Mode
     - Line
     - Exception
     - Covers
     - Endpoints
     - Clocks
     - Reason
   * - func
     - ``marcy_syn_func.sdc:25``
     - set_case_analysis 0
     - port test_mode
     - --
     - --
     - Functional operation holds test_mode low, so both reset synchronizers are in the reset path.
   * - func
     - ``marcy_syn_func.sdc:29``
     - set_case_analysis 0
     - port scan_en
     - --
     - --
     - Functional operation holds scan_en low, so the array's clock gate follows its enable and the scan flip-flops load their functional data.
   * - func
     - ``marcy_syn_common.sdc:100``
     - set_max_delay 8.70 -ignore_clock_latency
     - from ports core_rst_n and ring_rst_n
     - 6
     - port to core_clk (2), unclocked (2: ``_1690_/A1``, ``_1687_/A1``), port to ring_clk (2)
     - Both resets are asserted without a clock and released through a reset synchronizer, or straight from the pin under test_mode. They carry no input delay, so this bound is what keeps their recovery paths timed.
   * - func
     - ``marcy_syn_common.sdc:104``
     - set_false_path -hold
     - from ports core_rst_n and ring_rst_n
     - 6
     - port to core_clk (2), unclocked (2: ``_1690_/A1``, ``_1687_/A1``), port to ring_clk (2)
     - Assertion is asynchronous, so no hold or removal relation to any clock exists at the pin.
   * - func
     - ``marcy_syn_func.sdc:41``
     - set_max_delay 8.70 -ignore_clock_latency
     - from clock ring_clk, to pins ``*sync_q1*/D``
     - 2
     - ring_clk to core_clk (2)
     - The two clocks are asynchronous in this mode. Every single-bit crossing lands on the first stage of a two-flop synchronizer, which is given one core period of wire and logic and no hold relation.
   * - func
     - ``marcy_syn_func.sdc:42``
     - set_max_delay 8.70 -ignore_clock_latency
     - from clock core_clk, to pins ``*sync_q1*/D``
     - 2
     - core_clk to ring_clk (2)
     - The two clocks are asynchronous in this mode. Every single-bit crossing lands on the first stage of a two-flop synchronizer, which is given one core period of wire and logic and no hold relation.
   * - func
     - ``marcy_syn_func.sdc:43``
     - set_false_path -hold
     - from clock ring_clk, to pins ``*sync_q1*/D``
     - 2
     - ring_clk to core_clk (2)
     - The two clocks are asynchronous in this mode. Every single-bit crossing lands on the first stage of a two-flop synchronizer, which is given one core period of wire and logic and no hold relation.
   * - func
     - ``marcy_syn_func.sdc:44``
     - set_false_path -hold
     - from clock core_clk, to pins ``*sync_q1*/D``
     - 2
     - core_clk to ring_clk (2)
     - The two clocks are asynchronous in this mode. Every single-bit crossing lands on the first stage of a two-flop synchronizer, which is given one core period of wire and logic and no hold relation.
   * - func
     - ``marcy_syn_func.sdc:51``
     - set_max_delay 8.70 -ignore_clock_latency
     - from cells ``*hold_q*``, to pins ``*dst_data*/D``
     - 30
     - core_clk to ring_clk (24), ring_clk to core_clk (6)
     - Handshake data is loaded into the hold register before the request rises and is held until the acknowledge returns, so the capture register sees a stable value. The path gets the same bound as the request and no hold relation.
   * - func
     - ``marcy_syn_func.sdc:52``
     - set_false_path -hold
     - from cells ``*hold_q*``, to pins ``*dst_data*/D``
     - 30
     - core_clk to ring_clk (24), ring_clk to core_clk (6)
     - Handshake data is loaded into the hold register before the request rises and is held until the acknowledge returns, so the capture register sees a stable value. The path gets the same bound as the request and no hold relation.
   * - func
     - ``marcy_syn_func.sdc:65``
     - set_max_delay 8.70 -ignore_clock_latency
     - through outputs of cells ``scan_lockup_*``
     - 2
     - core_clk to ring_clk (1), ring_clk to core_clk (1)
     - A lockup latch (``scan_lockup_*``) sits where a chain passes from one clock to the other. Its output reaches only the scan data pin of the next flop, which is timed even with scan_en low, so in this mode the path crosses between asynchronous clocks. It gets the crossing bound and no hold relation.
   * - func
     - ``marcy_syn_func.sdc:66``
     - set_false_path -hold
     - through outputs of cells ``scan_lockup_*``
     - 2
     - core_clk to ring_clk (1), ring_clk to core_clk (1)
     - A lockup latch (``scan_lockup_*``) sits where a chain passes from one clock to the other. Its output reaches only the scan data pin of the next flop, which is timed even with scan_en low, so in this mode the path crosses between asynchronous clocks. It gets the crossing bound and no hold relation.
   * - shift
     - ``marcy_syn_shift.sdc:21``
     - set_case_analysis 1
     - port test_mode
     - --
     - --
     - Shift holds test_mode high, so the reset pins of every register follow the reset ports directly and the tester controls them.
   * - shift
     - ``marcy_syn_shift.sdc:24``
     - set_case_analysis 1
     - port scan_en
     - --
     - --
     - Shift holds scan_en high, so the chains shift and the clock gates stay open.
   * - shift
     - ``marcy_syn_common.sdc:100``
     - set_max_delay 8.70 -ignore_clock_latency
     - from ports core_rst_n and ring_rst_n
     - 479
     - port to core_clk (402), port to ring_clk (77)
     - Both resets are asserted without a clock and released through a reset synchronizer, or straight from the pin under test_mode. They carry no input delay, so this bound is what keeps their recovery paths timed.
   * - shift
     - ``marcy_syn_common.sdc:104``
     - set_false_path -hold
     - from ports core_rst_n and ring_rst_n
     - 479
     - port to core_clk (402), port to ring_clk (77)
     - Assertion is asynchronous, so no hold or removal relation to any clock exists at the pin.

The sign-off counts 14 exceptions, one for each constraint line, because
both modes read the lines of the common file. Its excepted endpoints are
the sum of the endpoint column, 84 in func and 958 in shift, which makes 1,042.
Every delay bound has a hold cut over the same paths, so each endpoint is
counted twice, and the distinct endpoints are 42 in func and 479 in shift.
Case analysis adds no endpoints.

.. exceptions table end

In func, two of the reset endpoints are inputs of the reset multiplexers,
where the constant on test_mode ends the path. No exception has its launch
and capture on the same clock. Every bounded crossing is between core_clk
and ring_clk in func, and the reset bound starts at a port with no clock.

5.2 Handshake crossings
-----------------------

Each handshake loads its hold register only at a source edge where the
destination cannot capture without a new request, and the register is then
stable over the two destination cycles before every capture. The data path
from the hold register to the capture register therefore takes the
crossing bound with no hold relation (section 5.1). Formal proofs
(``make proof_hs_sync``) show this for any clock ratio while neither reset
is asserted again after the first, and show that each launch then gives
exactly one captured word, equal to the launched one. For the ring-to-core
handshake of CTRL the property also holds with either reset asserted alone
at any time, given at least two core_clk edges between ring_clk edges (the
specified clocks give five).

The core-to-ring handshake of the status snapshot keeps the property
through ring resets, but not through a core reset alone. Such a reset can
cut a request that the ring has already sampled, and the core reloads the
hold register two edges after release, which can coincide with the ring's
capture. The snapshot taken there may mix the values before and after the
reset, and the Marcy-SYN interface specification (section 5.2) states the
read window that this affects. The proof task of that case is kept and is
expected to fail.

6. Floorplan
============

6.1 Outline
-----------

The die is 2,736 x 1,833 um, long side east-west, with a core of
2,716 x 1,811 um inset by about 10 um, rounded to whole sites and rows.

The outline was derived after RTL freeze from the routed area of the
first whole sign-off (run 03), and frozen at commit 43cb54c, which placed 709,318 um^2 of standard cells beside
1,896,229 um^2 of macros. At 53% utilization, taken as standard cell and
macro area over core area, these need 4,916,000 um^2 of core, which at an
aspect ratio of 1.5 to 1 is 2,716 x 1,811 um. On this outline, run 05
reached 53.0% with 711,561 um^2 of cells. The macros are placed from the
core's southwest corner (section 6.2), so the width east of the bank
columns forms the east region, and 81 um of core remain above the weight
memories.

6.2 Macros and regions
----------------------

The macros are placed as listed below, in um from the core's southwest
corner.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Macros
     - Place
     - Orientation
   * - u_bank_ram0 to 3
     - west bank column, x 300 to 985, y 20 to 1,129, two facing pairs
       with 110 um channels
     - lower of each pair MX, upper R0
   * - u_bank_ram4 to 7
     - east bank column, x 1,460 to 2,146, same rows
     - as the west column
   * - u_wt_ram0 to 3
     - 2 x 2 block, x 396 to 2,085, y 1,227 to 1,730, facing rows with a
       120 um channel, and a 120 um gap at x 1,180 to 1,300
     - lower row MX, upper row R0
   * - u_ct_ram0, 1
     - facing pair at the west edge, x 40 to 277, y 600 to 1,053, 70 um
       channel
     - lower MX, upper R0

The pins of every SRAM lie on one long edge, and each facing pair shares a
channel that holds both macros' capture and write registers. The regions
between the macros are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Region
     - Place
     - Contents
   * - array column
     - x 985 to 1,460, y 20 to 1,129
     - bfly_array, crossbars, pass_sched
   * - band
     - x 300 to 2,146, y 1,129 to 1,227
     - loader, and the array output going east
   * - weight gap
     - x 1,180 to 1,300, y 1,227 to 1,730
     - routing only (soft blockage)
   * - east region
     - x 2,146 to 2,716, full height
     - fold_unit
   * - stream region
     - x 2,456 to 2,716, y 1,551 to 1,811
     - syn_out, within 300 um of both syndrome pin sets
   * - west strip
     - x 0 to 300, and x 0 to 396 above the band
     - intakes, ring node, registers, synchronizers

6.3 Routing
-----------

Metal2 and Metal4 run north-south, and Metal3 and Metal5 east-west.
Signals use Metal1 to Metal5. The macros block Metal1 to Metal4, so
traffic along a channel rides on Metal3 and Metal5, and only the weight gap
and the array column carry north-south buses. At a horizontal pitch of
0.42 um a 110 um bank channel has about 260 tracks on each of Metal3 and
Metal5, some 520 in all, for about 150 nets. The 120 um weight channel has
about 570 tracks for about 190 nets.

6.4 Pins
--------

The pin edges are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Interface
     - Edge
   * - core_clk, core_rst_n
     - west, at the southwest corner
   * - ciphertext intake, sequencer
     - west
   * - key setup
     - north, x 40 to 380 um, west of the weight memories
   * - syndromes
     - east, y 1,230 to 1,730
   * - register ring, test
     - south, x 20 to 290 um

The north edge east of x 2,146 is kept free of pins for revision B.

6.5 Clock
---------

core_clk enters at the southwest corner. The farthest sinks, in the
northeast corner of the east region, lie about 4.5 mm away by Manhattan
distance, and stock root buffering over that length costs more than
3.2 ns. The trunk is therefore placed by the flow, with sg13g2_buf_16
every 400 to 600 um along a route from the pin to the array column, the
band and the east region, and only its tap nets go to the tree builder.
The budget is 1.5 ns for the trunk and 1.0 ns for the tree, against an
insertion delay of at most 3.0 ns and a skew of at most 0.6 ns at the slow
corner, measured over every register and macro clock pin. Run 06 measured
2.698 ns and 0.429 ns.

6.6 Power
---------

The grid uses Metal5 straps, which cross the SRAMs' Metal4 supply pins
(VDD!, VDDARRAY! and VSS!), and TopMetal1 straps, which are the block's
supply pins. TopMetal2 belongs to the top level and holds nothing of this
block. Static IR drop is at most 3% per rail.

7. Revision B
=============

Revision B moves the syndrome stream to the north edge at x 2,146 to
2,610 and raises the syndrome output delay and the ciphertext input delay
to 50%. It is made by ECO on the routed base database with the clock tree
frozen, with at most 4% of instances added, resized or moved, and the
result equivalent to the frozen netlist. The base is laid out for it: the
syndrome output stage sits in the stream region within 300 um of both pin
sets, the north edge east of x 2,146 stays free, and every ciphertext
input goes straight into a register at the west edge.

The ECO places the 55 stream pins on the north edge in bit order from west
to east (syn_valid, syn_ready, syn_last, then syn_data[0] to
syn_data[51]), puts an sg13g2_buf_4 in the top row under each output, and
routes the touched nets incrementally with every other cell locked. It
repairs only the stream and ciphertext paths, and only if their slack
under the 50% budgets falls below 0.10 ns. A change count compares every
cell and clock net of the ECO layout with the base and fails above 4% of
the instances or on any changed clock cell or net. On the base of run 05
it added 54 buffers (0.14%) and changed no clock cell.

8. Size and RTL freeze
======================

The whole RTL was synthesized at the slow corner at each setting of L
(run 01). The totals, without macros, are given below.

.. list-table::
   :header-rows: 1

   * - L
     - Cells
     - Cell area (um^2)
     - Cycles per ciphertext
   * - 1
     - 22,185
     - 431,296
     - 4,096
   * - 2
     - 25,999
     - 482,557
     - 2,048
   * - 3
     - 30,281
     - 535,166
     - 1,536

The plan's 31,000 cells are nearest at L = 3, which is the design's
setting. The array takes 13,278 cells at L = 3, the folding unit 8,743,
the crossbars 2,267 and the bank ports 2,330. With scan, the clock tree
and repair, the routed block of run 05 holds about 39,800 cells.

The RTL is frozen at commit 7d06a15. Later changes to it need a reason
from a report, a review or a failing test, recorded in the run records or
the review table.

9. Revision C
=============

Revision C is the third stepping. Its one change to the frozen RTL follows
from the handshake proof of run 06, which showed that a core reset alone
can cut a status snapshot that the ring domain has already sampled, so
that the core writes the snapshot register in the cycle of the ring's
capture (review entry DR-20). The core side of the status handshake is
reset in revision C by ring_rst_n through a third reset synchronizer, of
core_clk, with the same test_mode bypass, and no longer by core_rst_n. The
Marcy-SYN interface specification, section 5.2, gives the read behaviour
that results.

The change is kept as a patch to a copy of the RTL and bench, so that the
frozen sources still build the base and revision B. It is made by a
functional ECO on the routed revision B: the registers whose inputs differ
between the two syntheses are found by simulation of both netlists cut at
their registers, their cones are copied into the database beside the
registers that they drive, and the new registers join the nearest leaf net
of their clock. The ECO also places 440 spare cells for later metal-only
changes, in clusters on a grid over the core and closer together at the
crossings, the pass scheduler and the stream stage. At most 4% of
instances may be added, resized or moved with the spares, and 1% without
them, and no clock buffer or gate may change. Run 08 added 4 cells for the
fix and 440 spares (0.01% and 1.11%).

10. Speed grade 130
===================

Speed grade 130 is revision C at a core clock of 7.69 ns (130 MHz) at the
slow corner. It has revision C's RTL and bench, revision B's constraints
with the period as their one variable, and revision C's footprint at the
top: the same die, core, supply straps, and every signal pin at revision
C's place and order. Unlike revision C it is synthesized and laid out
afresh, so its cells, placement and clock tree are its own. Its sign-off
configuration is marcy_syn_130, and its layout is built in a folder of its
own by the same scripts as the base.

10.1 Budgets
------------

The period falls by 1.01 ns. Every other figure of the timing targets
stays: 260 ps of setup and 50 ps of hold uncertainty, 5% OCV, hold at the
fast corner, ring_clk at 50 ns and asynchronous, scan shift at 40 ns. The
port budgets are shares of the period, so they scale with it. The budgets
of both clocks are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - 115 MHz (ns)
     - 130 MHz (ns)
     - Change (ns)
   * - core_clk period
     - 8.70
     - 7.69
     - -1.01
   * - register to register, after setup uncertainty
     - 8.44
     - 7.43
     - -1.01
   * - input or output at 40% outside (ct_ready, seq_*, wt_ready, syn_ready, test ports)
     - 5.22
     - 4.61
     - -0.61
   * - weight inputs at 45% outside
     - 4.79
     - 4.23
     - -0.56
   * - ciphertext inputs and syndrome outputs at 50% outside
     - 4.35
     - 3.85
     - -0.51
   * - crossings, hold register capture, reset ports, lockup paths (set_max_delay, both modes)
     - 8.70
     - 7.69
     - -1.01
   * - ring ports at 40% of 50 ns outside
     - 30.0
     - 30.0
     - 0
   * - scan shift at 40 ns
     - 40.0
     - 40.0
     - 0

Each figure is what the block keeps inside; the port rows are the period
less the share that the top takes. The one-period bounds of mode shift
take the functional period too, since the shift mode file reads the same
common file with its own 40 ns clock. The cycle count does not change, so
a ciphertext of 1,536 cycles takes 11.8 us against 13.4 us at 115 MHz.

10.2 The wall
-------------

The grade's limit is the SRAM read path. A bank or intake macro gives its
data 6.56 to 6.70 ns after its clock at the slow corner before derate, and
6.89 to 7.04 ns with the 5% late derate, against the 7.43 ns that the
period leaves after uncertainty. The capture registers stand beside the
macro pins, so the path is little more than the macro's clock-to-output
and the register's setup, and the clock of the two ends decides what is
left. The global skew limit of 0.6 ns is far larger than that margin, so
two local targets hold the clock at the slow corner.

1. Each read port's capture registers are clocked 0 to +0.1 ns after the
   port's clock pin.
2. The clock pins below the array's clock gate lie within 0.1 ns of the
   mean arrival at the pass select registers of pass_sched.

The flow places a buffer in front of each macro clock pin whose registers
come late, and chooses its cell and place so that the registers' offsets
come near the middle of the window.

The path families of the released layout were scaled to the new period
before the grade was built: internal paths lose 1.01 ns, inputs at 40%
0.61 ns and ports at 50% 0.51 ns. The expected slacks and the grade's
own, at slow in mode func, are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Path family
     - 8.70 ns (run 08)
     - 7.69 ns, scaled
     - Grade (run 09)
   * - pass select to the array's stage registers (624 endpoints)
     - +0.931
     - -0.08
     - +0.570
   * - SRAM read data to the bank port registers (208)
     - +1.312
     - +0.30
     - +0.137
   * - syn_ready to the fold bank clock gates
     - +1.129
     - +0.52
     - +0.758
   * - reset recovery in mode shift from core_rst_n
     - +1.522
     - +0.51
     - +2.202
   * - func recovery from the core reset synchronizer
     - +1.61
     - +0.60
     - +1.659

The grade's own layout and tree moved the pass select and recovery paths
well clear, so the select tree and reset tree that the scaling called for
were not needed. The read path came out below its scaled figure because
the local targets hold each read port's registers within 0.1 ns of the
macro, where the released tree clocked them 0.15 to 0.22 ns later. The clock check measures both targets
on the extracted layout and fails outside them. At 135 MHz (7.41 ns) the
read path would keep about 0.02 ns with the same tree, so 130 MHz is the
grade that the macros allow with margin.

10.3 Insertion delay
--------------------

The top balanced its clock tree against revision C's insertion delay of
2.657 ns in the slow timing model, so the grade's slow model must lie
within 0.05 ns of it. The grade's own tree came out about 0.05 ns earlier
than revision C's, and a buffer between the clock port and the first
trunk buffer delays every sink alike to close the gap.

11. Compact derivative
======================

The compact derivative is revision C at the base's core clock of 8.70 ns in
a die about 18% smaller than the base's. It has revision C's RTL and bench
(the frozen RTL with revision C's patch, L = 3), the base's mode files and
port budgets, and the base's pin edges and pin order along each edge. It is
synthesized and laid out afresh by the same scripts as the base, with its
footprint in a settings file of its own, and its sign-off configuration is
marcy_syn_compact. Every timing, clock, power and layer target is the
base's (sections 5 and 6), and the die area is at most 4,120,000 um^2.

11.1 Outline
------------

Revision C placed 718,564 um^2 of standard cells beside 1,896,229 um^2 of
macros. At 65% utilization, taken as in section 6.1, these need
4,023,000 um^2 of core. In whole rows of 3.78 um and sites of 0.48 um, with
the flow's inset of 10.08 um east and west and 11.34 um north and south,
the outline is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Base
   * - core rows x sites
     - 434 x 5,118
     - 479 x 5,658
   * - core (um)
     - 2,456.64 x 1,640.52
     - 2,715.84 x 1,810.62
   * - die (um)
     - 2,476.80 x 1,663.20
     - 2,736.00 x 1,833.30
   * - die area (um^2)
     - 4,119,414
     - 5,015,909
   * - aspect ratio of the die
     - 1.489
     - 1.492
   * - utilization at revision C's cell area
     - 64.9%
     - 53.0%

Snapped to whole rows, the macro stack of section 11.2 needs 1,635.30 um of
core, so 433 rows (1,636.74 um) leave 1.4 um and 434 rows leave 5.2 um.
The outline takes 434 rows, the most that the area limit allows at this
width. Cells added by repair raise the density and leave the outline as it
is.

11.2 Macros and regions
-----------------------

The base's columns need 2,716 um of width and its rows 1,811 um of height,
so the arrangement changes in four places. The ciphertext pair moves from
the west strip to the west end of the weight rows, which narrows the west
strip from 300 to 120 um. The channels and the band are narrowed, the
array column is widened by 30 um and the east region gives up 110 um. The
macros are placed as listed below, in um from the core's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Macros
     - Place
     - Orientation
   * - u_bank_ram0 to 3
     - west bank column, x 120.00 to 805.49, facing pairs at y 15.12 and
       317.52, and at y 548.10 and 850.50, channels 82.63 um
     - lower of each pair MX, upper R0
   * - u_bank_ram4 to 7
     - east bank column, x 1,310.40 to 1,995.89, same rows
     - as the west column
   * - u_ct_ram0, 1
     - x 128.16 to 364.96, in the weight rows at y 1,149.12 and 1,443.96
     - lower MX, upper R0
   * - u_wt_ram0 to 3
     - x 377.28 to 1,161.76 and 1,282.08 to 2,066.56, rows at y 1,149.12
       and 1,443.96, channel 103.50 um, gap 120.32 um
     - lower row MX, upper row R0

Each facing pair is placed with its upper macro on the next whole row, so
the 80 um bank channel and the 100 um weight channel of the plan become
82.63 and 103.50 um. The ciphertext pair shares the weight rows, so its
channel is the west end of the weight channel. The regions are listed
below, with their local density in run 10 (cell area, fill and decap
excluded, over the region's area less macros).

.. list-table::
   :header-rows: 1
   :widths: 18 42 28 12

   * - Region
     - Place
     - Contents
     - Density
   * - array column
     - x 805.49 to 1,310.40, y 15.12 to 1,070.27
     - bfly_array, crossbars, pass_sched
     - 40.7%
   * - band
     - x 120.00 to 1,995.89, y 1,070.27 to 1,149.12
     - loader beside the weight gap, the array output going east
     - 17.9%
   * - weight gap
     - x 1,161.76 to 1,282.08, y 1,149.12 to 1,635.30
     - routing only (soft blockage)
     - \-
   * - weight channel
     - x 128.16 to 2,066.56, y 1,340.46 to 1,443.96
     - capture and write registers of the weight and ciphertext macros
     - 38.7%
   * - east region
     - x 1,995.89 to 2,456.64, full height
     - fold_unit
     - 40.7%
   * - stream region
     - x 2,196.64 to 2,456.64, y 1,380.52 to 1,640.52
     - syn_out, within 300 um of the syndrome pins
     - in the east region
   * - west strip
     - x 0 to 120.00, and x 0 to 128.16 above the band
     - intakes, ring node, registers, synchronizers
     - 11.2%

The east region holds the folding unit at about 41% against about 28% in
the base, with two sites of padding beside each of its cells instead of
three.

11.3 Routing budgets
--------------------

Traffic along a channel rides on Metal3 and Metal5 as in the base
(section 6.3). Global routing holds back 30% of Metal3 and 15% of Metal5,
so the budgets below count the adjusted capacity, with the nets that cross
each cut in the routed layout of run 10.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - Cut
     - Width (um)
     - Tracks, Metal3 + Metal5
     - Adjusted
     - Nets in run 10
   * - bank channel mouths (four)
     - 82.63
     - 196 + 196
     - 137 + 166
     - 51 to 94
   * - band at the array column's west corner
     - 78.85
     - 187 + 187
     - 130 + 158
     - 143
   * - band at the weight gap
     - 78.85
     - 187 + 187
     - 130 + 158
     - 57
   * - weight channel, ciphertext end
     - 103.50
     - 246 + 246
     - 172 + 209
     - 91
   * - weight channel, west weights
     - 103.50
     - 246 + 246
     - 172 + 209
     - 58

The band's west corner, where the read crossbar's nets enter the array
column, is the one spot that overflowed in the base's first global route.
At 78.85 um it has 288 adjusted tracks for 143 nets, and it is the
tightest area of the derivative's global route (117% of what detailed
routing can fill, over 0.9% of the die, against 131% over 1.4% in the
base), which the router's later passes clear. No region adjustment is
set.

The weight write bus runs from the weight pins down the west strip and
east along the ciphertext end of the weight channel to the weight
registers, mostly on Metal3. Fewer than 15 nets pass over the ciphertext
macros. The 16 ciphertext read bits run east
from their capture registers at the channel's west end to the loader
beside the weight gap, about 1.5 mm, with most of a cycle to spare.

11.4 Pins
---------

Each interface keeps the base's pins, layers and order, and moves along
its edge as one group. The groups are listed below, in um from the core's
southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Interface
     - Edge
     - Base
     - Derivative
   * - core_clk, core_rst_n
     - west
     - y 59.22
     - y 59.22
   * - sequencer, ciphertext intake
     - west
     - y 330.54 to 579.18
     - y 330.54 to 579.18
   * - key setup
     - north
     - x 338.40 to 379.68
     - x 29.76 to 71.04
   * - syndromes
     - east
     - y 1,550.22 to 1,592.22
     - y 1,550.22 to 1,592.22
   * - register ring
     - south
     - x 125.28 to 154.08
     - x 19.68 to 48.48
   * - test
     - south
     - x 155.04 to 289.44
     - x 980.64 to 1,115.04

The weight pins stand above the west strip, since a pin over a macro has
no way down. The ring pins stand below the west strip and the test pins
below the array column, where no bank blocks the way in. The shifts are
whole multiples of the track pitch, so every pin stays on its track.

11.5 Clock
----------

core_clk enters at the southwest corner as in the base, and the farthest
sinks lie about 4.1 mm away by Manhattan distance. The base's trunk of
sg13g2_buf_16 is built by the same script over the derivative's regions,
with legs of 1,285 um to the array column (three buffers), 448 um into
the column, 967 um along the band (two) and 2,219 um to the east region
(four). The limits are those of section 6.5.

11.6 Scan and spares
--------------------

Every flop that revision C scans is scanned, its two status synchronizer
registers included, on eight chains. The spare set is revision C's mix
(40 clusters of eleven cells, 440 in all, about 1% of the instances), laid
out again over the regions: five in the west strip, two in each bank
channel, eight in the array column, five in the band, four in the weight
channel and ten in the east region. The flow places them before the clock
tree with every input tied.

12. Low-power revision
======================

The low-power revision is revision C's function at its ports, cycle for
cycle, in revision C's footprint at 8.70 ns, with at most 80.0 mW on the
sustained workload (the bench's workload run from its start, typical
corner). It takes revision C's place at the top with no change: the same
ports, pins, pin order, outline, port budgets and latency, and a slow
timing model whose insertion delay lies within 0.05 ns of revision C's
2.657 ns. Its RTL is revision C's with a further patch, it passes revision
C's bench unchanged, and its sign-off configuration is marcy_syn_lp. Every
other target is revision C's (sections 5, 6 and 9).

Revision C's power, 94.1 mW, goes as follows (sign-off's power check on
revision C's routed layout, run 10). The fold store's 3,328 registers are
clocked in every cycle in which their bank turns, which is 57% of the
workload's cycles, and take 16.2 mW, with 3.15 mW more in their two gated
branches. The 256 weight write data registers are clocked in every cycle
and take 1.31 mW with no switching. The SRAM macros take 36.2 mW for
accesses that the transform needs and that the revision keeps.

12.1 Result store
-----------------

The store keeps the entries of section 3.6 in the same banks, rows and
slots, but its rows stay in place and a head pointer turns instead. A step
of a bank rewrites the head row with the value that the ring wrote into
its tail, and moves the head to the next row. Row a - m of the ring is
then m rows behind the head, so the partner row of a radix step lies 1, 2,
4 or 8 rows behind the head, and the row behind the head, which the ring
read as its tail, is the partner at a distance of 1. The bank pair step,
the one step that reads the tail, always runs with that distance, so the
tail needs no multiplexer of its own. A bank's head pointer is reset to
row 0. The ring's rows had no reset, and a store's contents are never read
before the first group of a ciphertext has written them (section 3.6), so
the place of the head after a reset changes no output.

The head and partner rows are read through 16:1 AND-OR multiplexers whose
row selects are one-hot. The selects are registered a cycle ahead, from
the next head and the next tap distance, and each of the four slot pairs
of a row has its own copy, so that a select bit drives the 26 data bits of
one slot pair. The selects load only when the head moves or the radix
controls load. Each row has two clock gates, one for each half of 52 bits,
opened only in the cycle that writes the row. The write data reaches a
group of four rows through an AND with that group's write enable, so the
data pins of the other twelve rows hold. The store's registers are listed
below for one bank.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Register
     - Bits
     - Clocked
   * - g_row[r].g_half[h].data
     - 16 x 2 x 52
     - in a cycle that writes row r
   * - head_select[p]
     - 4 x 16
     - when the head moves or the radix controls load, or in reset
   * - partner_select[p]
     - 4 x 16
     - as head_select

12.2 Clock gates
----------------

Register groups that hold between their loads have clock gates, 94 in
all, each the cell sg13g2_slgcp_1 behind the clock_gate wrapper, with its
test enable from scan_en. Each enable is the load condition that revision
C's RTL already has for the group. The capture registers at the macro
outputs were loaded in every cycle, and a macro's output changes only at
an edge at which its enable is high, so they are clocked at the edge after
an access, from a copy of the enable one cycle late. The gates and their
register groups are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 8 16 40

   * - Gate
     - Gates
     - Registers each
     - Enable
   * - u_fold_unit.g_bank[b].u_bank.g_row[r].g_half[h].u_gate
     - 64
     - 52
     - shift and head_select[r/4][r]
   * - u_fold_unit.g_bank[b].u_bank.u_select_gate
     - 2
     - 128
     - shift, or the radix controls load, or reset
   * - u_wt_intake.u_data_gate
     - 1
     - 64
     - wt_valid
   * - u_wt_intake.g_pins[k].u_addr_gate
     - 4
     - 9
     - a read, or a key beat written to macro k
   * - u_wt_intake.g_pins[k].u_wdata_gate
     - 4
     - 64
     - no read and a key beat written to macro k
   * - u_wt_intake.g_capture[k].u_gate
     - 4
     - 64
     - macro k accessed in the cycle before
   * - u_ct_intake.g_pins[b].u_addr_gate
     - 2
     - 9
     - a read of buffer b, or a beat written to it
   * - u_ct_intake.g_pins[b].u_wdata_gate
     - 2
     - 16
     - no read of buffer b and a beat written to it
   * - u_ct_intake.g_capture[b].u_gate
     - 2
     - 16
     - buffer b accessed in the cycle before
   * - g_bank[i].u_bank_port.u_capture_gate
     - 8
     - 26
     - bank i read in the cycle before
   * - u_bfly_array.u_clock_gate (revision C's)
     - 1
     - 624
     - clk_en

Every SRAM input pin keeps revision C's value in every cycle, so that the
macros see the same accesses and idle states, and no macro figure moves by
the way sign-off weighs an idle macro. No pipeline stage is added.

12.3 Power budget
-----------------

The budget by group is given below against revision C's figures. The
macros keep their accesses: per ciphertext 8,192 bank reads and 8,192
bank writes, 2,048 weight reads and 512 ciphertext reads and writes, and
2,048 weight writes per key.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Group
     - Revision C (mW)
     - Budget (mW)
   * - SRAM macros
     - 36.2
     - 36.2
   * - registers
     - 34.0
     - 17.5
   * - clock buffers, inverters and gates
     - 9.6
     - 8.0
   * - combinational, repair and hold buffers included
     - 14.3
     - 16.3
   * - total
     - 94.1
     - 78.0

The multiplexers, the write data gating and the select copies add about
6,000 cells and 2 mW of combinational power, most of it in buffers on the
select and write data nets. The budget leaves 2.0 mW under the limit.

12.4 Layout and clock
---------------------

The layout is revision C's arrangement: revision C's pins, spares and
macro places, synthesized and laid out afresh by the base's scripts. The
about 6,000 cells of the addressed store raise the utilization (cells and
macros over core, as in section 6.1) from revision C's 53% to about 56%,
and the floorplan check holds the revision to 56 +- 3%. Every
register is scanned on the eight chains. Placement is not timing-driven,
which leaves fewer repair buffers on nets with activity. The gates are
placed at the middle of their registers, so that a gated branch stops
whole. The clock tree keeps the base's trunk with three differences. A
gate with 200 or more registers has a tap buffer of its own. The other
gates of a region are fed in clusters of at most eight from the trunk
buffer nearest to each cluster, so that no tree stands between a tap and
its gates. The taps are balanced by their latest sink, with pads of
sg13g2_buf_2, which brings the tree within 0.05 ns of revision C's
insertion delay. Detailed routing starts only with no overflow and at
least +0.10 ns of setup at slow in mode func on global-route parasitics,
after a repair of slew and capacitance with 50% in hand.

13. Revision D
==============

Revision D is the fourth stepping. It adds one read-only register, REV, at
ring address 0x07, which reads 0x04, the stepping number. Firmware cannot
tell the steppings apart without it, since ID reads 0x5C in all of them,
while they differ in reads after a core reset. The base and revision B can
return a STATUS, ERR or DONE_CNT with bits from before and after the reset
in the first 16 ring_clk cycles after core_rst_n rises. Revision C does so
only when a core reset asserts inside the setup and hold window of a
snapshot edge, and the next snapshot, within about 470 ns, replaces the
mixed one. The Marcy-SYN interface specification, section 5.2, gives REV
and what its values mean for firmware after a core reset. A write to 0x07
has no effect, the unused addresses begin at 0x08, and every other port
behaviour is revision C's, cycle for cycle.

Revision D is a metal-only ECO on revision C's routed database, made with
revision C's spare cells (section 9). No cell is added, removed, resized or
moved, so no base-layer mask changes, and the clock tree, scan chains, pins
and outline are revision C's. Its RTL is revision C's with a further patch,
its bench is revision C's with a further patch that checks REV and the
unused addresses, and its sign-off configuration is marcy_syn_d. The
eight-macro derivative has revision D's register map (section 14). The
low-power revision and the other configurations keep revision C's, in
which 0x07 is unused and reads 0x00.

14. Eight-macro derivative
==========================

The eight-macro derivative is revision D's function on the kit's 1,024-word
macros. Four two-port banks and two weight memories of twice the base's
depth replace twelve macros, and the two ciphertext memories stay. The
banks give half the base's read bandwidth, so the derivative reads a group
in two cycles and issues a group every second cycle. A word's bank read to
write-back must still take at most 8 cycles, which holds at two layers per
pass and not at three, so the derivative runs at L = 2. The butterfly
array with its clock gate, the twiddles and the folding unit are revision
C's files, unchanged, and the group order is revision C's.

The derivative's name and sign-off configuration are marcy_syn_1k. Its RTL
is revision D's with a further patch, and its bench is revision D's with a
patch that changes numbers only (section 14.8). It is synthesized and laid
out afresh by the base's scripts in a footprint of its own, so it has no
frozen table. ID reads 0x5C and REV 0x04 as in revision D, and LAYERS
reads 2 where revision D reads 3, so firmware tells the two apart by
LAYERS. Its targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Value
   * - core clock
     - 8.70 ns at the slow corner with 5% OCV, 260 ps setup and 50 ps hold
       uncertainty, hold also at fast
   * - ring clock, shift
     - 50 ns, and 40 ns on eight chains
   * - port budgets
     - ciphertext 40%, weights 45%, start 40%, syndromes 45%, done 40%,
       ring 40%
   * - pins
     - the base's edges, and the base's order along each edge
   * - clock tree
     - insertion at most 3.0 ns, skew at most 0.6 ns at slow
   * - power grid
     - Metal5 and TopMetal1, static IR drop at most 3% per rail
   * - signal layers
     - Metal1 to Metal5
   * - outline
     - aspect 1.45 to 1.55 with the long side east-west, about 65%
       utilization over the core
   * - die area
     - at most 3,800,000 um^2
   * - cycles per ciphertext
     - at most 4,200
   * - cells
     - at most 54,000

14.1 Memories
-------------

The macros are the kit's, each behind a wrapper that ties the BIST pins off
and A_DLY and B_DLY to 1, as in the base. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 38 20 22

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - u_bank_ram0 to 3
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.49 x 385.37
     - working vector, port A reads, port B writes
   * - u_wt_ram0, 1
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - weights
   * - u_ct_ram0, 1
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.80 x 191.34
     - ciphertext buffers, as in the base

The macro area is 1,675,180 um^2, against 1,896,229 um^2 in the base.

Weight memory k holds the weights with i[2] = k at address i[12:3], four
per word in 16-bit lanes. Key beat n (counted from 0) carries the weights
of elements 4n to 4n + 3, so it is written whole to memory n[0] at address
n[10:1]. Beats are taken one per cycle as in the base and alternate
between the two memories, so each memory is written at most every second
cycle. Ciphertext beat n is written to address n of the buffer being
filled, as in the base.

14.2 Bank map
-------------

Element i lies in lane i[0] of bank
i[2:1] ^ i[4:3] ^ i[6:5] ^ i[8:7] ^ i[10:9] ^ i[12:11] at address i[12:3],
with the lanes placed in the word as in section 3.2. The address and the
lane fix every index bit except i[2:1], which the bank then gives, so the
map is one to one. The passes and groups are those of section 3.3 at
L = 2. There are four passes with group low bit t = 1, 2, 4 and 6,
a group is the 16 elements that vary in bit 0 and in bits t, t+1 and t+2,
and groups are issued in increasing group number.

A group's eight words are read in two cycles of four. The word bit that
selects the cycle is called the split bit, and the words with the split bit
at 0 are read first. It is bit t+2 for odd t and bit t for even t. The
other two varying bits then lie in one two-bit field of the bank map and
take its four values, so the four words of a cycle fall in four different
banks. The writes use the same split, so each write cycle also meets four
different banks. Lane pair j holds the two lanes whose index bits t+2, t+1
and t are j[2:0]. The split per pass is given below.

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 12 40

   * - Pass
     - Layers
     - Varying index bits
     - Split bit
     - Lane pairs of the first cycle
   * - 0
     - 0, 1
     - 0, 1, 2, 3
     - 3
     - j[2] = 0
   * - 1
     - 2, 3
     - 0, 2, 3, 4
     - 2
     - j[0] = 0
   * - 2
     - 4, 5
     - 0, 4, 5, 6
     - 4
     - j[0] = 0
   * - 3
     - 6, 7
     - 0, 6, 7, 8
     - 6
     - j[0] = 0

14.3 Pipeline
-------------

The scheduler issues a group every second cycle. Revision C's array takes
a group every second cycle with in_valid low between groups, and its clock
gate keeps revision C's enable, so the array is clocked in every cycle of
a pass. The folding unit takes the last pass's groups at the same rate. The
pipeline is given below, in cycles from the group's issue.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 0
     - first four addresses registered at the bank pins
   * - 1
     - first access, data captured at the pins, second four addresses
       registered at the bank pins
   * - 2
     - second access, data captured at the pins, the first four words moved
       to a second capture register at each bank port
   * - 3
     - read crossbar, all eight words
   * - 4
     - layer a
   * - 5
     - layer b
   * - 6
     - write crossbar, first four words registered at the bank write pins,
       the other four held
   * - 7
     - first write, second four words registered at the bank write pins
   * - 8
     - second write

A word read in cycle 0 is written in cycle 7 and a word read in cycle 1 is
written in cycle 8, so bank read to write-back takes 8 cycles for every
word, the bound of section 3.4. The second capture register is loaded from
the capture register, so no logic or enable sits between a macro output
and its first register. A group's reads use the macros in cycles 1 and 2
and its writes in cycles 7 and 8, and the next group follows two cycles
later, so no macro port is used twice in one cycle.

In pass 0 the loader reads both weight memories at address 2g in group g's
first cycle (elements 16g to 16g + 7, with i[3] = 0) together with
ciphertext word g, and both weight memories at address 2g + 1 in its second
cycle (elements 16g + 8 to 16g + 15). The ciphertext word is read once and
held for the second half. The loader path therefore has the depth of the
bank path. The last pass streams into the folding unit in cycle 6, where
revision C's last pass did relative to its issue, and writes nothing back.

14.4 Throughput and latency
---------------------------

The read-after-write interlock and its assertions stay (section 3.5). A
word held in cycle 7 for the write of cycle 8 counts as a pending write.
The group order is unchanged, so the words that the last eight groups of a
pass write are first read at least 480 groups (960 cycles) into the next
pass, and no pass boundary stalls. The reference model's boundary check is
run at the derivative's timing, and a stall that the model or the bench
shows is a fault.

A ciphertext takes 4 passes of 512 groups at two cycles each, 4,096
cycles, which is 104 cycles (2.5%) under the ceiling of 4,200. The passes
of consecutive ciphertexts follow without a gap, as in the base. The
figures are given below against revision D.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Revision D (L = 3)
     - Derivative (L = 2)
   * - groups per ciphertext
     - 1,536
     - 2,048
   * - cycles per group
     - 1
     - 2
   * - last issue after the first
     - 1,535
     - 4,094
   * - interval with no stall
     - 1,536
     - 4,096
   * - bound with 8 stall cycles a pass
     - 3 x 520 = 1,560
     - 4 x 1,032 = 4,128
   * - ceiling
     - 3,300
     - 4,200

A ciphertext buffer is released at the same stage after the issue of pass
0's group 511 as in revision C, once the first pass has read the last
ciphertext word. That group issues 1,022 cycles after group 0 instead of
511, so the release comes 511 cycles later than in revision D (Marcy-SYN
interface specification, section 7.2).

The first syndrome beat of revision D leaves exactly 2,299 cycles after a
start on an idle engine (interface specification, section 3.5). In that
time its 1,536 groups issue one a cycle, the last 1,535 cycles after the
first. The derivative has the same delay from the start to the first
issue, its last group reaches the folding unit at the same offset from its
issue, and its tail is the same (752 cycles of radix conversion, one cycle
into the output register, then 64 beats). Only the span of the issues
changes, to 4,094 cycles for 2,048 groups. The first beat therefore leaves exactly 2,299 + (4,094 - 1,535) = 4,858 cycles
after a start on an idle engine with a valid key and a complete buffer,
with syn_ready high. The bench checks this figure exactly.

14.5 Read path
--------------

The deeper macros are slower. At the slow corner (1.08 V, 125 C) their
Liberty tables give a clock to data of 7.30 to 7.71 ns for the two-port
banks and 7.17 to 7.58 ns for the single-port weight memories, against
6.45 to 6.86 ns for the base's banks. At a clock slew of at most 200 ps at
the macro clock pin and a capture load of about 10 fF it is about 7.51 ns,
or 7.89 ns with the 5% late derate. After the 0.26 ns uncertainty and the
register's setup, about +0.45 ns is left for the wire, where the base had
+1.31 ns. At the table's worst entry the derated figure is 8.10 ns, which
leaves +0.34 ns before setup and wire, so the margin rests on the clock
rules below.

1. Every macro output goes straight into a register placed beside the
   macro's pins.
2. Each read port's capture registers are clocked 0 to +0.1 ns after
   their macro's clock pin at slow.
3. The slew at every macro clock pin is at most 200 ps at slow.

The project's clock check measures rules 2 and 3 after the clock tree and
on the final layout, and fails outside them. Sign-off's setup slack at
slow on the read paths confirms the margin.

14.6 Floorplan
--------------

The outline is set from the measured cell area at about 65% utilization
(cell and macro area over core area, as in section 6.1), in whole rows of
3.78 um with the flow's inset of 10.08 um east and west and 11.34 um north
and south. Synthesis gave 25,516 cells, and global route 625,464 um^2 of
cells with the tree and repair. With the macros' 1,675,180 um^2 that asks
for 3,539,452 um^2 of core at 65%, and the outline below follows (run 13).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - core
     - 406 rows (1,534.68 um) by 4,805 sites (2,306.40 um), 3,539,586 um^2
   * - die
     - 2,326.56 x 1,557.36 um, 3,623,291 um^2
   * - aspect ratio of the die
     - 1.494

The macros are placed as listed below, in um from the core's southwest
corner. Every macro has its pins on one long edge, and each faces the
logic that it serves.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Macros
     - Place
     - Orientation
   * - g_bank[0], g_bank[1]
     - west pair, x 120 to 806, y 15 to 873, facing across an 87 um
       channel
     - lower MX, upper R0
   * - g_bank[2], g_bank[3]
     - east pair, x 1,266 to 1,952, same rows
     - as the west pair
   * - u_ct_ram0, 1
     - north row, west end, stacked at x 120 to 357, y 960 to 1,416,
       facing across a 73 um channel
     - lower MX, upper R0
   * - u_wt_ram0, 1
     - north row, x 373 to 1,157 and x 1,198 to 1,983, y 960 to 1,297
     - R0, pins south

The first placement set the ciphertext pair side by side at the west end of
the north row, with the weight memories east of it up to x 2,219. The
router's estimate at placement then asked up to 564% of the routing in the
88 um column east of the second weight memory, the only way between the
folding unit's east and north parts. Stacking the ciphertext pair moves the
weight memories 237 um west and leaves a corner of 324 um beside them, which
cut the summed overflow estimate from 36,885 to 9,082 tracks. The regions
are listed below. Only the folding unit and the output stage are fenced,
and the placer puts the rest where its nets pull it.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Region
     - Place
     - Contents
   * - array column
     - x 806 to 1,266, y 15 to 873
     - bfly_array, crossbars
   * - bank channels
     - y 400 to 488 between each bank pair
     - bank ports, and pass_sched in the west channel
   * - band
     - y 873 to 960, facing the pins of the whole north row
     - the weight capture registers and the loader
   * - weight gap
     - x 1,157 to 1,198, y 960 to 1,297
     - the weight write bus from the north strip down to the band
   * - east region
     - x 1,952 to 2,306 below the north row
     - fold_unit, store bank 0 and the radix datapath (fenced)
   * - corner and north strip, east part
     - x 1,983 to 2,306 beside the weight memories, and y 1,297 to 1,535
       east of x 1,200
     - fold_unit, store bank 1 (fenced), and syn_out in a 260 um square at
       the northeast corner beside the syndrome pins (fenced)
   * - north strip, west part
     - y 1,297 to 1,535, x 357 to 1,200
     - the weight write registers, below the weight pins
   * - ciphertext channel and west strip
     - x 0 to 357 west of the banks and between the ciphertext macros
     - ct_intake, ring_node, cfg_regs, synchronizers

The array column is 460 um wide, since L = 2 has one layer fewer than the
base. Each part of the folding unit keeps its own gated clock branch over
one compact area, at 37 to 44% local density. The run record gives the
local density of each region. Each interface keeps the base's edge, layers
and pin order and is placed along its edge as one group, with no pin over
a macro. Traffic along the channels and the band rides on Metal3 and
Metal5 as in the base (section 6.3).

The farthest sinks lie about 3.9 mm from the clock pin by Manhattan
distance, so the base's trunk of sg13g2_buf_16 serves on a shorter route
(section 6.5). The Metal5 straps of the grid are placed where they cross
the Metal4 supply pins of the new macros. Detailed routing starts only
with no overflow and at least +0.10 ns of setup slack at slow in mode func
on global-route parasitics, and the scripted repair on the routed database
closes what is left. The project's floorplan check holds the die area, the
aspect ratio, the utilization (65% within one point), the pin edges and
order, no pin over a macro and the layer rules, and fails on a bad
floorplan. It also holds every pin on the die edge and every macro in its
planned row.

14.7 Scan, spares and power
---------------------------

Every flop that revision C scans is scanned, on eight chains. Spare cells
in revision C's mix, about 1% of the instances, are placed in clusters over
the regions before the clock tree, with every input tied. Power is
reported against revision C's from the same sign-off run, by group, with
no goal. In a pass the four banks take four accesses a cycle where the
base's eight took eight, and the array is clocked in every cycle of a pass
as in revision C. The derivative gets its own hand-off set (func and shift
models at each corner, abstract, GDS and netlist) and its own section of
the integration notes.

14.8 Verification
-----------------

The reference model checks the derivative's map and timing
(python3 -m model check --design eight_macro) as listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Condition
   * - bank_map
     - In every cycle of every pass the four words read and the four words
       written lie in four different banks, and each pass reads and
       writes each of the 4,096 words once.
   * - boundaries
     - With the pipeline of section 14.3 no read meets a pending write, no
       pass boundary stalls, and the interval is 4,096 cycles.
   * - loader
     - Every key beat lands inside the two weight memories, and each
       loader cycle reads one address of each at 2g and 2g + 1.
   * - cases
     - The syndromes at L = 2, with the vector held in four banks of
       1,024 words through the derivative's map, equal the direct sums on
       every case.
   * - cycles
     - interval, tail and the ceiling of 4,200

The locked bench states the base's timing in a few integer literals. The
derivative's bench patch changes each of them as listed below, so that
each wait or sweep lands where the base's did relative to the derivative's
timing. Three rules set the values. A point tied to one run moves by that
run's extra length, 4,858 - 2,299 = 2,559 cycles. A point tied to the
buffer release moves by 511 cycles. A window that spans several runs is
scaled by 4,096 / 1,536 = 8/3.

.. list-table::
   :header-rows: 1
   :widths: 26 15 15 44

   * - Item
     - Base
     - Derivative
     - Rule
   * - GOAL_CYCLES
     - 3,300
     - 4,200
     - the ceiling at L = 2
   * - cycles a pass in interval_budget
     - 520
     - 1,032
     - 1,024 cycles of issue and the 8-cycle boundary bound. With the
       bench's 1% margin the stated interval becomes 4,170 cycles, and
       latency_limit follows.
   * - IDLE_LATENCY_L3
     - 2,299
     - 4,858
     - the exact first beat after an idle start (section 14.4)
   * - guard of the exact first-beat check (layers == 3)
     - 3
     - 2
     - keeps the exact check active
   * - release sweep, start offsets
     - 512 to 530
     - 1,023 to 1,041
     - The release comes at +1,028 instead of +517, so the window keeps
       -5 to +13 around it.
   * - release sweep, wait for an idle engine and its limit
     - 3,300 and 4,000
     - 7,908 and 8,608
     - The previous step's second run ends 2 x 2,559 - 511 = 4,607
       cycles later relative to the last start, plus one cycle of
       rounding, so the slack is the base's.
   * - release sweep, limit of the second start's wait
     - 600
     - 1,111
     - the start sits 511 cycles later
   * - wait before a start near a ciphertext's last beat, and its limit
     - 1,700 and 4,000
     - 4,259 and 6,559
     - Starts must not come faster than the interval, so the previous
       run ends 164 cycles before each start, as in the base.
   * - wait before CTRL is cleared with a queued start
     - 1,400 + 60 x trial
     - 3,959 + 60 x trial
     - The second run starts 4,095 cycles after the second start instead
       of 1,536, so the three trials again end 135, 75 and 15 cycles
       before it (136, 76 and 16 in the base).
   * - syndrome stall in test=backpressure
     - 2,000
     - 4,049
     - The next ciphertext's last pass meets the full result store 2,049
       cycles later, so the stall again ends about 1,880 cycles after it.
   * - wait for ten results in test=workload
     - 40,000
     - 107,000
     - ten results take 41,788 cycles, scaled by 8/3
   * - mid-traffic reset points (three random windows)
     - 1,500 + 4,000 r, 1,000 + 2,500 r, 1,500 + 3,000 r
     - 4,000 + 10,667 r, 2,667 + 6,667 r, 4,000 + 8,000 r
     - the same point of the traffic, scaled by 8/3
   * - the ten per-test watchdogs
     - as locked
     - 26,000 to 580,000
     - each keeps its base margin over the test's length on the
       derivative

The other wait limits stay, because the largest wait measured on the
derivative lies under each of them (for example 11,571 cycles against the
20,000 of the result wait). So do TAIL_CYCLES, since the tail is
unchanged, and every limit of port beats, key beats, ring frames, the CTRL
crossing and the start pulse. Only integer literals change, and no line is
added or removed. A project check compares the patched bench with revision
D's and fails if a changed line differs by anything but integer literals,
if a line is added or removed, if GOAL_CYCLES is not 4,200 or if the exact
first-beat check is not active at L = 2. Its bad case changes a
comparison. The mutant draw is the derivative's own, and what the bench
misses is listed with its reason.

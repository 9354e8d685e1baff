.. ===========================================================================
.. model.rst - reference model of the syndrome arithmetic
.. ===========================================================================

===============================
Marcy-SYN reference model
===============================

1. Design
=========

The reference model computes the 256 syndromes of a ciphertext in two
independent ways and requires them to agree. The first follows the
hardware: the loader, the passes of L layers over the eight banks, the
twiddle generator, the coset sums of the last pass and the radix
conversion with twist. The second is the direct power sum of the Marcy-SYN
design specification, section 2.1. The model is the Python package in
model/ and uses the standard library of Python 3.11 only. It also writes
the project's test cases and derives the operation counts and the cycle
budget from the same structures that compute the result.

Its commands are listed below. Each is run from the root of the checkout.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Action
   * - ``python3 -m model check``
     - runs every check of section 3, exits 1 if any fails
   * - ``python3 -m model check --design eight_macro``
     - runs the checks of the eight-macro derivative (section 8.2), exits
       1 if any fails
   * - ``python3 -m model check --only NAMES``
     - runs only the named checks (comma-separated) of the design chosen
       by ``--design``, exits 2 if the design has no check of that name
   * - ``python3 -m model selftest``
     - plants a fault for every check and exits 1 unless each is caught
   * - ``python3 -m model selftest --design eight_macro``
     - the same for the checks of the eight-macro derivative
   * - ``python3 -m model cases``
     - writes tests/cases
   * - ``python3 -m model cases --verify``
     - reads tests/cases back and compares it with the model
   * - ``python3 -m model constants``
     - prints sigma(d) and K(d, b)
   * - ``python3 -m model inject``
     - adds a constant after a butterfly and checks the syndrome change of
       section 7, exits 1 if any check fails
   * - ``python3 -m model inject --groups half``
     - the same with the constant in a random half of the groups only,
       which must exit 1

2. Arithmetic
=============

2.1 Field
---------

Elements of GF(2^13) are 13-bit integers, bit k being the coefficient of
x^k, reduced by x^13 + x^4 + x^3 + x + 1. Products use log and antilog
tables on the generator x. The multiplicative group has the prime order
8,191, so every element other than 0 and 1 generates it. The table builder
raises an error when a power of x repeats early, which is how a reducible
polynomial shows.

2.2 Basis and recursion
-----------------------

The field basis is (x^12, x^11, ..., x, 1). The model runs the recursion of
the design specification, section 2.2, on that basis at start-up and types
in none of its results. Index bit b selects basis element 13 - b, so index
i evaluates at the point whose representation is i. The twist scalars that
the recursion gives are listed below, as printed by
``python3 -m model constants``.

.. list-table::
   :header-rows: 1

   * - d
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - sigma(d)
     - 1
     - 6
     - 18
     - 258
     - 218
     - 4468
     - 3476
     - 6755

The same command prints the 68 twiddle constants K(d, b) = gamma(d)[12 - b]
for d = 0 to 7 and d < b <= 12. Layer 0 has K(0, b) = x^b, because sigma(0)
is 1.

2.3 Transform by passes
-----------------------

The transform runs the passes of the design specification, section 3.3, at
L = 1, 2 or 3. Lane l of a group holds the element with i[0] = l[0] and
i[t+2:t] = l[3:1], and the group number g fills the other nine bits from
the lowest upward. The first pass reads the weight and ciphertext images
in the port formats (key beat n at address n[10:2] of weight memory
n[1:0], ciphertext beat n at address n) and gates each weight with its
bit. Every other pass reads the bank words through the bank map, and every
pass but the last writes its result back through the same map. The last
pass adds each of its elements into coset sum C(i[7:0]).

The twiddle of a butterfly of layer d is formed as the hardware forms it.
The group term is the sum of K(d, b) over the group-number bits above d,
and it is stepped with the group counter by adding the constants of the
bits that change from g - 1 to g. The lane constant is the sum of K(d, b)
over the lane bits above d that are set in the butterfly's lower lane. The
butterfly adds the two.

2.4 Radix conversion
--------------------

The radix conversion and twist run in place on the 256 coset sums as
written in the design specification, section 2.3. A depth with
sigma(d) = 1 is not twisted, so depth 0 has no multiplications. The model
records the XOR steps and twist multiplications of each depth for the tail
estimate of section 5.

3. Checks
=========

Each check is a function that raises an error on the first fault, with the
setting, pass, group or case where it occurs. A check that crashes is
reported as failed. The checks are listed below with the fault that
``python3 -m model selftest`` plants for each.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Check
     - Passes when
     - Planted fault
   * - field
     - x has order 8,191, and 20,000 random table products equal
       shift-and-add products
     - polynomial x^13 + x^4 + x^3 + 1, where x has order 3,066
   * - point_map
     - index i evaluates at the point i for all 8,192 indices
     - basis with its last two elements (x and 1) swapped
   * - bank_map
     - every group of every pass at L = 1, 2 and 3 holds 8 whole words in 8
       different banks, and every pass covers each of the 4,096 words once
     - bank i[3:1] ^ i[6:4], which fails in pass 5 at L = 1
   * - loader_groups
     - every layer of a pass varies inside its groups, and every
       butterfly of the first pass lies in indices 16g to 16g + 15 of its
       group g
     - first-pass groups on bits 0, 4, 5 and 6
   * - twiddles
     - group term plus lane constant equals the sum of K(d, i[b]) over the
       set bits above d, for all 98,304 butterflies at L = 1, 2 and 3
     - twiddles from the group term alone
   * - transform
     - the pass-structured transform equals the direct sums at L = 1, 2
       and 3 on 8 random cases (densities 1, 1/2, 1/20 and 1/500)
     - the swapped basis, and the twiddles from the group term alone
   * - boundaries
     - no pass boundary stalls for more than 8 cycles (section 5)
     - odd passes issued in decreasing g, with write-back 12 cycles after
       the read
   * - counts
     - the operations counted in a run equal those that the structure
       gives (section 4)
     - the swapped basis, which adds 255 twist multiplications at depth 0
   * - cycles
     - the interval at every L is within its bound and ceiling, and the
       tail is within 1,000 cycles and within the time between two last
       passes
     - one fold multiplier, which gives a tail of 1,658 cycles
   * - cases
     - every case in tests/cases has the stated formats, and its
       syndromes equal both the direct sums and the transform at L = 3
     - one syndrome bit flipped in a copy of case single_bit_8191

Both commands were run on the model of commit 317f5fa.
``python3 -m model check`` printed ``model check: 10 passed, 0 failed`` in
under 5 s. ``python3 -m model selftest`` caught every planted fault and
printed ``model selftest: 10 checks failed on a planted fault, 0 missed`` in
about 3 s. Its lines include the following.

.. code-block:: text

   caught twiddles       L=1 pass 0 layer 0 group 0 lane 2: twiddle 0, direct definition 2
   caught bank_map       L=1 pass 5 group 0 puts its words in banks [0, 0, 2, 2, 4, 4, 6, 6]
   caught boundaries     L=1 boundary 0-1 stalls 11 cycles, limit 8
   caught cycles         tail 1658 cycles with 1 fold multipliers, limit 1000

The cases in tests/cases were also compared with an independent
straight-line implementation of the same arithmetic, which agreed on the
cases realistic, single_bit_8191 and unit_weights. That comparison is not
part of the model.

4. Operation counts
===================

The counts of one run at L = 3 are given below. They are the same at every
L and for every input, because the hardware runs every butterfly.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Multiplications
     - Additions
   * - butterfly array (8 layers of 4,096)
     - 32,768
     - 65,536
   * - twiddles (group term plus lane constant)
     - 0
     - 32,768
   * - coset sums
     - 0
     - 7,936
   * - radix conversion (56 steps of 64)
     - 0
     - 3,584
   * - twist (depths 7 to 1)
     - 1,538
     - 0

5. Schedule and cycles
======================

5.1 Pass boundaries
-------------------

A group issued in cycle c of a pass is written back in cycle c + D, where
D is the read to write-back distance, at most 8 cycles. A read of the same
word may issue from that cycle on, so a boundary stalls for D minus the
slack, where the slack is the smallest number of cycles from the read of a
word in one pass to its read in the next. The figures at each boundary are
given below for groups issued in increasing g and D = 8. The first read is
the group of the next pass that first reads a word written by the previous
pass's last 8 groups.

.. list-table::
   :header-rows: 1
   :widths: 10 20 25 25 20

   * - L
     - Boundary
     - First read (group)
     - Slack (cycles)
     - Stall (cycles)
   * - 1
     - 0-1, 1-2, 2-3, 3-4
     - 504
     - 512, 511, 510, 508
     - 0
   * - 1
     - 4-5, 5-6, 6-7
     - 496, 488, 472
     - 504, 496, 480
     - 0
   * - 2
     - 0-1, 1-2, 2-3
     - 504, 504, 480
     - 511, 506, 488
     - 0
   * - 3
     - 0-1, 1-2
     - 504, 480
     - 509, 484
     - 0

With increasing g, the last groups of a pass hold the highest index bits,
which are group-number bits of the next pass as well, so their words are
read near the end of the next pass. No boundary stalls at L = 1, 2 or 3.
If alternate passes were issued in decreasing g, every boundary would
stall for D - 1 cycles, which stays within the limit of 8 for D of 9 or
less. The boundary between two ciphertexts has no stall, because the first
pass reads the loader and not the banks.

5.2 Cycles per ciphertext
-------------------------

The interval is the number of passes times 512 plus the boundary stalls,
and the bound allows the full 8-cycle stall at each pass. The tail is
estimated for a folding unit with two multipliers that runs one XOR step
of 64 additions per cycle and one twist multiplication per multiplier per
cycle, finishes the twist of a depth before the next depth, and then sends
64 beats. Per depth that is 2(7 - d) steps and 256 - 2^d multiplications,
769 cycles of twist in all. The gap is the time from the end of one last
pass to the start of the next in back-to-back traffic, which the tail must
not exceed. The figures are given below.

.. list-table::
   :header-rows: 1

   * - L
     - Passes
     - Interval
     - Bound
     - Gap
     - Tail (estimate)
     - First latency
     - Ceiling
   * - 1
     - 8
     - 4,096
     - 4,160
     - 3,584
     - 889
     - 4,985
     - 7,400
   * - 2
     - 4
     - 2,048
     - 2,080
     - 1,536
     - 889
     - 2,937
     - 4,200
   * - 3
     - 3
     - 1,536
     - 1,560
     - 1,024
     - 889
     - 2,425
     - 3,300

The design runs at L = 3, where the gap of 1,024 cycles holds the tail of
889. The interval leaves out pipeline fill and the start handshake, which
the bench throughput figure includes. With three fold multipliers the tail
is 634 cycles, and with one it is 1,658, over the limit at every L. The
tail figure rests on the assumed datapath above. The folding unit as built
takes 817 cycles (Marcy-SYN design specification, section 3.6).

6. Test cases
=============

``python3 -m model cases`` writes six cases from fixed seeds into
tests/cases, one folder each, with the files weights.hex, ct.hex and
syndromes.hex in the port formats of the Marcy-SYN interface
specification, section 3.1. The folder's README lists the cases and seeds.
Every expected result is checked against the transform at L = 3, the
design's setting, before it is written.

7. Constant added after a butterfly
===================================

7.1 Injection
-------------

``python3 -m model inject`` adds a constant c to the upper lane of one
butterfly unit after its layer, in chosen passes and groups, and compares
the 256 syndromes with those of the same run without it. Unit k of a slot
is the k-th butterfly of the slot's layer, the one whose lower lane is the
k-th lane with the layer's lane bit clear. The multiplier of a unit feeds
the upper lane only (y + t(x + y)), so a multiplier whose product bit b is
inverted for every operand pair is exactly this injection with c = 2^b in
every group of every pass. Mutant 14 of the sign-off is such a multiplier,
in slot 1, unit 0, with b = 0, and the formal proof in tests/formal shows
it. That unit sees the operands below at L = 3.

.. list-table::
   :header-rows: 1

   * - Pass
     - Layer
     - Lanes
     - Distinct twiddles over the 512 groups
   * - 0
     - 1
     - 0 and 2
     - 512
   * - 1
     - 4
     - 0 and 4
     - 128
   * - 2
     - 7
     - 0 and 4
     - 16

7.2 Linearity
-------------

The change of the syndromes does not depend on the inputs, for the reasons
below.

1. Every operation after the injection is GF(2)-linear in the lane values.
   A butterfly adds its two lanes and multiplies the sum by a twiddle that
   depends only on the pass, group and lane. The banks move values, the
   coset sums and the radix conversion add them, and the twist multiplies
   by the constant sigma(d)^j.
2. The syndromes with the injection are therefore the syndromes without it
   plus the image of the injected vector alone. That image is the run on
   zero weights and ciphertext, so it is the same for every key and
   ciphertext. The model checks this on a random case (seed 14).
3. The 13 single-bit constants span every constant, so a zero change for
   each of them is a zero change for any c.

7.3 Constant in every group
---------------------------

Let F(d, j, i) be the coefficient with which the value of index i after
layer d enters syndrome j, so that the change of syndrome j is c times the
sum of F(d, j, i) over the injected indices. The argument below shows that
this sum is zero when the constant is added in every group.

1. After layer 7, F(7, j, i) depends on i[7:0] only, because the coset sums
   add over i[12:8] and the radix conversion and twist act on the sums.
2. Across layer d, a butterfly on indices i and i + 2^d with twiddle t gives
   F(d - 1, j, i) = F(d, j, i) + t F(d, j, i + 2^d), and
   F(d - 1, j, i + 2^d) = F(d - 1, j, i) + F(d, j, i + 2^d).
3. The twiddle is GF(2)-linear in the index bits above d. By induction from
   step 1, F(d, j, i) is a function of algebraic degree at most 7 - d in the
   index bits above d, for any fixed lower bits.
4. A function of degree less than n sums to zero over n free bits, because
   each of its monomials misses one of them.
5. A constant added in every group of a pass leaves free every group bit of
   that pass. A pass fixes four lane bits, at most three of them above d, so
   at least 9 - d group bits above d are free, which is more than 7 - d.

The change is therefore zero for every slot, unit, bit and pass, and for
any key and ciphertext. The bound of step 3 is reached. A constant in the
groups whose top n group bits are free and the rest zero changes the
syndromes for n < 8 - d and not from n = 8 - d on, at each of the three
layers of the table in section 7.1. A set of half the groups that keeps
enough free bits, such as the even groups, also gives no change, whereas
group 0 alone or a random half does.

7.4 Results
-----------

The results of ``python3 -m model inject --jobs 2`` at L = 3 on the model
of commit 317f5fa, which took about 44 s, are given below. Each count is
the number of the 256 syndromes that change.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Check
     - Injection
     - Result
   * - mutant_unit
     - slot 1, unit 0, bits 0 to 12, in every pass and in each pass alone,
       every group
     - 0 for all 52
   * - every_unit
     - slots 0 to 2, units 0 to 7, the same 52 injections each
     - 0 for all 1,248
   * - partial
     - slot 1, unit 0, bit 0, group 0 only, and a random half (seed 14)
     - 254 and 244
   * - subspaces
     - slot 1, unit 0, bit 0, top n group bits free, passes 0, 1 and 2
     - zero from n = 7, 4 and 1
   * - inputs
     - every group, and group 0, on a random case (seed 14)
     - the same change as on zero inputs

The run with ``--groups half`` failed the checks mutant_unit and
every_unit, as it must, with 244 syndromes changed by each bit of the
mutant's unit. To test the argument on a second pass structure, the run
was repeated with ``--layers-per-pass 2``, where slot 1 lies on layers 1,
3, 5 and 7, and it passed as well.

8. Eight-macro derivative
=========================

8.1 Banks and schedule
----------------------

The eight-macro derivative (marcy_syn_1k) keeps the transform of sections
2.3 and 2.4 at L = 2 and moves the working vector and weights onto macros
of 1,024 words (Marcy-SYN design specification, sections 14.1 to 14.4).
Element i lies in lane i[0] of bank
i[2:1] ^ i[4:3] ^ i[6:5] ^ i[8:7] ^ i[10:9] ^ i[12:11] of four, at
address i[12:3]. A group is issued every second cycle, and its eight
words are read in two cycles of four, those with split bit 0 first.
Group s of a pass reads in cycles 2s and 2s + 1 from the start of the
pass, writes its first four words in cycle 2s + 7 and the other four in
cycle 2s + 8. The passes follow each other every 1,024 cycles. The split
bit of each pass is given below.

.. list-table::
   :header-rows: 1

   * - Pass
     - Layers
     - t
     - Split bit
     - Reads
     - Writes
   * - 0
     - 0, 1
     - 1
     - 3
     - loader
     - banks
   * - 1
     - 2, 3
     - 2
     - 2
     - banks
     - banks
   * - 2
     - 4, 5
     - 4
     - 4
     - banks
     - banks
   * - 3
     - 6, 7
     - 6
     - 6
     - banks
     - none (folding unit)

Cycles are counted as in section 5.1. A read may issue in the cycle of a
write to its word or later. A group's last write falls 8 cycles after its
first read, the distance D of the base, and each word is written 7 cycles
after its own read, which the specification's pipeline table counts as 8
cycles (cycles 0 to 7).

The first pass reads the loader. Key beat n, counted from 0, is written to
weight memory n[0] at address n[10:1], so memory k holds the indices with
i[2] = k at address i[12:3]. Group g reads both weight memories at address
2g in its first cycle and at 2g + 1 in its second, and ciphertext word g
once.

The derivative is the dataclass EightMacro in model/eight_macro.py. It
takes the passes, twiddles and group order of the base design at L = 2,
and holds the bank map, address map, split-bit rule, key address, loader
order, issue interval and write cycles as its own fields.

8.2 Checks
----------

The checks of the derivative are listed below with the faults that
``python3 -m model selftest --design eight_macro`` plants for each.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Check
     - Passes when
     - Planted fault
   * - bank_map
     - the 4,096 words fill the four banks once, with both elements of a
       word in one. Every half group holds four whole words. In every
       cycle the four words read and the four written lie in four
       different banks. Passes 1 to 3 read and passes 0 to 2 write every
       word exactly once.
     - bank i[2:1] ^ i[4:3], which fails on the reads of pass 2, and split
       bit t + 1 for odd t, which fails on the writes of pass 0
   * - boundaries
     - for two ciphertexts back to back with no stall, every read sees the
       write of the pass before it and no later write, no boundary
       stalls, and the interval of 4 x 1,024 cycles plus stalls is within
       the ceiling of 4,200
     - pass 1 issued in decreasing g
   * - loader
     - every key beat lands inside the two memories and every word of
       them is written once. Each loader cycle reads one address of each
       memory and delivers the four words of its group whose split bit
       equals the cycle, and pass 0 reads every address once.
     - key beat b numbered from 1, to memory b[0] at address b[11:1], the
       loader reading 2g + 1 before 2g, and split bit t + 1 for odd t
   * - cases
     - the six cases of tests/cases give their stored syndromes when the
       transform runs at L = 2 through the loader and the four banks
     - the two-field bank map, split bit t + 1, the key beat numbered
       from 1, and pass 1 in decreasing g
   * - cycles
     - the tail estimate of section 5.2 is within 1,000 cycles and within
       the 3,072 cycles between two last passes
     - one fold multiplier

In the cases check, writes land in their own cycle and a read sees only
writes that have landed. A bank port takes one address per cycle, so a
map that puts two words of a cycle in one bank loses one of them and
changes the syndromes. The stored syndromes are the direct sums, as the
check cases of section 3 holds. With n counted from 0, n[11:1] equals
n[10:1] for every beat, so the address fault is planted with the beat
numbered from 1, which sends beat 2,048 to address 1,024.

``python3 -m model check --design eight_macro --only bank_map`` runs the
bank map check alone.

8.3 Results
-----------

Both commands were run on the model of the commit that adds the
derivative. ``python3 -m model check --design eight_macro`` printed
``model check eight_macro: 5 passed, 0 failed`` in under 2 s, and
``python3 -m model selftest --design eight_macro`` printed
``model selftest eight_macro: 5 checks failed on a planted fault, 0
missed``. The boundary figures are given below. The first read is the
group of the next pass that first reads a word written by the previous
pass's last 8 groups, and the distance is from a word's write to its
read in the next pass.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Boundary
     - First read (group)
     - Smallest distance (cycles)
     - Stall (cycles)
   * - 0-1
     - 504
     - 1,014
     - 0
   * - 1-2
     - 504
     - 1,005
     - 0
   * - 2-3
     - 480
     - 969
     - 0

The next ciphertext's first pass writes a word at least 976 cycles after
the last pass reads it. The interval is 4 x 1,024 = 4,096 cycles with no
stall, 104 cycles (2.5%) below the ceiling of 4,200. The tail estimate is
889 cycles, within the 3,072 cycles between two last passes.

The model gives no first-beat latency for the derivative. Its latency
column of section 5.2 is the interval plus the tail estimate, 2,425
cycles at L = 3, whereas the 2,299 cycles of revision D include the
pipeline into the folding unit, the folding unit as built and the start
handshake, none of which the model holds. The specification derives the
derivative's figure from revision D's (section 14.4), and the testbench
checks it exactly.

.. ===========================================================================
.. 01_trial_synthesis.rst - first synthesis and the layers per pass
.. ===========================================================================

==========================================
Run 01: trial synthesis at L = 1, 2 and 3
==========================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) with the
functional constraints at 8.70 ns, once for each setting of
LAYERS_PER_PASS, from the RTL of commit 80e9dac (``make synth BUILD=build/int/L$L LAYERS_PER_PASS=$L``).
The specification plans about 31,000 cells and asks for the setting that
comes nearest.

The cells per unit are given below, macros excluded and buffers and ties
included.

.. list-table::
   :header-rows: 1

   * - Unit
     - L = 1
     - L = 2
     - L = 3
   * - bfly_array
     - 4,301
     - 8,928
     - 13,278
   * - xbar_rd and xbar_wr
     - 2,419
     - 2,247
     - 2,267
   * - bank ports
     - 2,474
     - 2,323
     - 2,330
   * - loader and intakes
     - 1,863
     - 1,865
     - 1,856
   * - pass_sched
     - 766
     - 644
     - 556
   * - fold_unit
     - 8,941
     - 8,687
     - 8,743
   * - syn_out
     - 292
     - 305
     - 300
   * - ring node and registers
     - 169
     - 173
     - 175
   * - top, synchronizers
     - 960
     - 827
     - 776
   * - total
     - 22,185
     - 25,999
     - 30,281
   * - cell area (um^2)
     - 431,296
     - 482,557
     - 535,166

Each step of L moves about 4,300 cells, all of them in the array. L = 3
comes within 719 cells of the plan and is the setting from commit 7d06a15
on. At L = 2 the count would be 5,000 short. Nothing was added or removed
to reach a size.

The crossbars came to about 2,250 cells, above the plan's 2,100 for the
crossbars and their registers, because the 208-bit lane register and the
8:1 selects per lane are larger than the plan assumed. The folding unit
(8,743) is near its budget of 8,500.

Worst slack before placement, with fan-out wire models and no buffering,
was -0.27, -0.83 and -0.64 ns. At every setting the worst path runs from
the array's pass register through a chain of inverters that synthesis
built to drive the pass decode, into the first slot's twiddle and
multiplier (25 levels at L = 3). Placement buffers that net; see run 02.

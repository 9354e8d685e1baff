.. ===========================================================================
.. interface.rst - ports, protocols and registers of Marcy-SYN
.. ===========================================================================

=====================================
Marcy-SYN interface specification
=====================================

1. Overview
===========

Marcy-SYN takes a ciphertext of 8,192 bits and a key of 8,192 weights, and
returns 256 power-sum syndromes of 13 bits. It has one core clock domain
(core_clk) that holds all data ports, and one ring clock domain (ring_clk)
for the configuration ring. Everything that can be observed at the ports
is given here, including the outcome of every request that arrives in a
state that cannot take it. The arithmetic is given in the Marcy-SYN design
specification, section 2.

2. Ports
========

All outputs are driven directly by flip-flops. The table below lists the
183 signals.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     - \-
     - core clock, 115 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - ct_valid
     - in
     - 1
     - core_clk
     - ciphertext beat valid
   * - ct_ready
     - out
     - 1
     - core_clk
     - ciphertext beat accepted when high with ct_valid
   * - ct_data
     - in
     - 16
     - core_clk
     - ciphertext bits 16n to 16n+15 of beat n
   * - ct_last
     - in
     - 1
     - core_clk
     - marks beat 512 of a ciphertext
   * - seq_start
     - in
     - 1
     - core_clk
     - one-cycle start request
   * - seq_done
     - out
     - 1
     - core_clk
     - one-cycle pulse after the last syndrome beat
   * - wt_valid
     - in
     - 1
     - core_clk
     - key beat valid
   * - wt_ready
     - out
     - 1
     - core_clk
     - key beat accepted when high with wt_valid
   * - wt_data
     - in
     - 64
     - core_clk
     - weights 4n to 4n+3 of beat n
   * - wt_last
     - in
     - 1
     - core_clk
     - marks beat 2,048 of a key
   * - syn_valid
     - out
     - 1
     - core_clk
     - syndrome beat valid
   * - syn_ready
     - in
     - 1
     - core_clk
     - syndrome beat accepted when high with syn_valid
   * - syn_data
     - out
     - 52
     - core_clk
     - syndromes 4k to 4k+3 of beat k
   * - syn_last
     - out
     - 1
     - core_clk
     - marks beat 64 of a result
   * - ring_clk
     - in
     - 1
     - \-
     - ring clock, 20 MHz, asynchronous to core_clk
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, active low
   * - ring_i_valid
     - in
     - 1
     - ring_clk
     - ring byte valid, upstream
   * - ring_i_data
     - in
     - 8
     - ring_clk
     - ring byte, upstream
   * - ring_o_valid
     - out
     - 1
     - ring_clk
     - ring byte valid, downstream
   * - ring_o_data
     - out
     - 8
     - ring_clk
     - ring byte, downstream
   * - test_mode
     - in
     - 1
     - static
     - 0 in function, 1 to bypass the reset synchronizers
   * - scan_en
     - in
     - 1
     - static
     - 0 in function, 1 to shift the scan chains
   * - scan_in
     - in
     - 8
     - shift
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - shift
     - scan chain outputs. In function each follows the last flop of its
       chain and carries no meaning.

3. Transfers
============

A transfer on a valid/ready port happens on a rising edge of core_clk at
which both valid and ready are high. A source must hold valid and data
until the transfer. The design holds syn_valid, syn_data and syn_last
until the transfer in the same way. Ready may fall without a transfer.

A figure of N cycles counts rising edges of core_clk from the edge at which
the first event is sampled (a start, a transfer) to the edge at which the
second is (a transfer, or the first edge at which a valid or ready is
high).

3.1 Data formats
----------------

Element index i runs from 0 to 8,191 and names the field element whose
13-bit representation is i. The formats are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Format of beat n (counted from 0)
   * - ct_data
     - bit k is the ciphertext bit of element 16n + k
   * - wt_data
     - bits 16q+12 to 16q are the weight of element 4n + q (q = 0 to 3),
       and bits 16q+15 to 16q+13 are ignored
   * - syn_data
     - bits 13q+12 to 13q are syndrome s(4n + q) (q = 0 to 3)

3.2 Ciphertexts
---------------

A ciphertext is 512 beats, and ct_last is high on beat 512 only. The
engine has two ciphertext buffers. ct_ready is high when a buffer is free
and the core is out of reset. While the other buffer is complete, ct_ready
is low in the cycle after each cycle in which it was high, from the cycle
after beat 511 is transferred up to the cycle in which beat 512 is, because
a beat is decoded one cycle after its transfer.
A waiting source then sees ct_ready high every second cycle, and ct_ready
is low in the cycle after beat 512. A buffer becomes complete when ct_last
arrives on beat 512. Complete buffers are taken in arrival order. After a
core reset buffer 0 fills first. The buffers alternate with each complete
ciphertext, and after a framing error the same buffer fills again.

The framing rules below settle every other case. In each, the error bit
ERR.CT_FRAME is set, and no complete buffer results.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ct_last on beat 1 to 511
     - the beats so far are discarded, and the next beat is beat 1
   * - beat 512 without ct_last
     - the 512 beats are discarded, and every later beat up to and
       including the next ct_last is accepted and dropped. The beat after
       that is beat 1.
   * - core reset during a ciphertext
     - the beats so far are lost, and counting restarts at beat 1 after
       the reset. A source that goes on with the rest of the old
       ciphertext triggers one of the two cases above, and the fragment is
       discarded.

A buffer is freed when the first pass that reads it ends, which is 512 to
530 cycles after its start is accepted and the key is free.

3.3 Keys
--------

A key is 2,048 beats, and wt_last is high on beat 2,048 only. The key is
one unit. It is invalid from the cycle in which its first beat is offered
(wt_valid high on beat 1) until wt_last is accepted on beat 2,048, and
then it is valid. While a key is valid, wt_ready stays low until the
first beat of a new key is offered. wt_ready is also low during core
reset, while a first pass reads the weight memories, in the cycle after
each cycle in which it was high, from the cycle after beat 2,047 is
transferred up to the cycle in which beat 2,048 is (so also in the cycle
after beat 2,048), and, for beat 1 only, while an accepted start has not
finished its first pass, so beat 1 of a key that replaces a valid key is
accepted three cycles after it is offered at the earliest. A key already
valid therefore stays in place for every start accepted before
the new key is offered.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - wt_last on beat 1 to 2,047
     - key invalid and ERR.WT_FRAME set. The next beat is beat 1.
   * - beat 2,048 without wt_last
     - key invalid and ERR.WT_FRAME set. Later beats up to and including
       the next wt_last are accepted and dropped, and the beat after that
       is beat 1.
   * - core reset
     - key invalid. The weight memories keep their contents, but the key
       must be loaded again.

3.4 Starts
----------

seq_start is a one-cycle pulse from the decapsulation sequencer.
seq_start high at consecutive edges gives one start at each. A start
is taken at the rising edge of core_clk where seq_start is high, and is
judged in that cycle in the order of the table below. The first row that
applies gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition at the start
     - Outcome
   * - CTRL.START_EN is 0
     - dropped, ERR.DISABLED set, no seq_done
   * - no valid key (never loaded, loading, offered, or failed)
     - dropped, ERR.NO_KEY set, no seq_done
   * - no complete buffer that an earlier start has not claimed
     - dropped, ERR.NO_CT set, no seq_done
   * - otherwise
     - accepted: claims the oldest unclaimed complete buffer and the
       current key, and gives one result

Up to four accepted starts can be open at a time, because a buffer is
freed when its first pass ends: one result in the store, one ciphertext in
its passes and two claimed buffers. While syn_ready stays low, the claimed
buffers' first passes wait, and with them the first beat of a new key.
Two starts for one complete buffer give one result and one ERR.NO_CT.
Results leave in the order of the starts. START_EN acts on starts only, so
a start that was accepted gives its result even if START_EN is cleared
before its passes begin.

A buffer or a key counts for starts from the second rising edge of
core_clk after its last beat is transferred. Let T be the edge that
transfers beat 512 with ct_last, or beat 2,048 with wt_last. The outcome
of a start taken near T is given below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Start taken at
     - Buffer completing at T
     - Key completing at T
   * - T or earlier
     - not seen: ERR.NO_CT, unless an older complete buffer is unclaimed
     - not seen: ERR.NO_KEY
   * - T + 1
     - not seen: ERR.NO_CT, unless an older complete buffer is unclaimed
     - not seen: ERR.NO_KEY
   * - T + 2 and later
     - seen: the start may claim it
     - seen: a start accepted then uses the new key

A start never uses the key before the new one, because that key became
invalid when the first beat of the new key was offered.

A write to CTRL reaches the core by a handshake that repeats on its own.
A start taken within 8 ring_clk cycles plus 12 core_clk cycles after the
ring_clk edge that takes the data byte of the write is judged with either
the old or the new START_EN. A start taken later is judged with the new
value. A start in that time therefore gives either ERR.DISABLED or the
outcome it would have with START_EN at 1.

3.5 Syndromes
-------------

Each accepted start gives 64 beats, with syn_last on beat 64. seq_done is
high for one cycle, in the cycle after the transfer of beat 64. syn_ready
may stay low for any time without loss. syn_valid stays high from beat 1
until beat 64 is transferred. With three layers per pass, beat 1 of a
result is offered exactly 2,299 cycles after its start when the engine is
idle with a valid key and a complete buffer, whatever syn_ready is, and
leaves then if syn_ready is high. In a back-to-back workload with
syn_ready high, one result leaves every 1,560 cycles or less, and the
limit is 3,300.

4. Resets
=========

Each clock has its own reset, asserted asynchronously and released through
a two-flop synchronizer (test_mode bypasses the synchronizer). Each reset
must be held low for at least 4 cycles of its own clock. Either reset can
be asserted alone or with the other, in any cycle.

The effect of each reset is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - core_rst_n
     - clears both ciphertext buffers, the key valid flag, accepted
       starts, the pipeline, the result store and the syndrome stream, and
       ERR and DONE_CNT. ct_ready, wt_ready, syn_valid and seq_done are 0
       from the assertion until the second rising edge of core_clk after
       release. The first transfer can take place at the third rising edge
       after core_rst_n rises, and no later than the fourth. The ring
       keeps working, and STATUS, ERR and DONE_CNT read as 0 while the core
       is in reset. Memory contents are kept. The core's copy of START_EN
       returns to 1 and takes CTRL's value again within 8 ring_clk cycles
       plus 12 core_clk cycles of release. A start in that time is judged
       with START_EN 1, and since no key is valid it sets ERR.NO_KEY even
       while CTRL is 0.
   * - ring_rst_n
     - resets the ring node and the registers of the ring domain, and CTRL
       returns to 0x01. The core keeps running with its last CTRL setting
       until the reset value has crossed (within 12 core_clk cycles plus 4
       ring_clk cycles of release). ring_o_valid is 0 during the reset and
       for 3 ring_clk cycles after release. Bytes that arrive in that time
       are dropped and not forwarded. In revisions C and D it also resets
       the core side of the status snapshot handshake (section 5.2).
       With ring_rst_n held low and ring_clk stopped, the core works with
       START_EN at 1.

After releasing ring_rst_n, the ring master must wait 4 ring_clk cycles and
then keep ring_i_valid low for one more cycle before the first byte of a
frame. The low cycle ends any frame that was cut by the reset in every
node downstream. A write in that first frame acts as any
other write, and a write to CTRL then crosses to the core as section 3.4
gives.

5. Register ring
================

5.1 Frames
----------

A frame is one unbroken run of ring_i_valid, one byte per ring_clk cycle.
A cycle with ring_i_valid low ends the frame and returns every node's
parser to the first byte, so the master must never pause inside a frame.
The node forwards each byte and each gap to ring_o_valid and ring_o_data
exactly 2 ring_clk cycles later. It changes one byte only, the data byte
of a read frame addressed to it, which it replaces with the register value.

The frame bytes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - header: bits 7 to 4 node id, bit 3 write (1) or read (0), bits 2 to
       0 zero
   * - 1
     - register address
   * - 2
     - write: data. Read: any value, replaced by the register value

The node id of Marcy-SYN is 0x5. A frame for another id, a frame shorter
than three bytes, and every byte after the third are forwarded unchanged
and have no effect here.

5.2 Registers
-------------

All registers are 8 bits. A write to a read-only or unused address has no
effect, and a read of an unused address returns 0x00. In revision D and
the eight-macro derivative, 0x07 holds REV and the unused addresses begin
at 0x08. In every other configuration they begin at 0x07. A write to 0x07
has no effect in any configuration. The map is given below.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - ro
     - 0x5C
     - block identifier
   * - 0x01
     - CTRL
     - rw
     - 0x01
     - bit 0 START_EN (starts accepted), bits 7 to 1 read 0
   * - 0x02
     - STATUS
     - ro
     - 0x00
     - bit 0 KEY_VALID, bit 1 KEY_LOADING (key beats offered and the key
       not yet complete or failed, 0 while beats are dropped), bit 2
       CT_FULL0 and bit 3 CT_FULL1 (buffer complete, claimed or not, until
       it is freed), bit 4 BUSY (an accepted start not yet done), bit 5
       STORE_BUSY (from the last pass's first group reaching the folding
       unit until beat 64 is transferred), bits 7 and 6 zero
   * - 0x03
     - ERR
     - ro, sticky
     - 0x00
     - bit 0 CT_FRAME, bit 1 WT_FRAME, bit 2 NO_KEY, bit 3 NO_CT, bit 4
       DISABLED, bits 7 to 5 zero
   * - 0x04
     - ERR_CLR
     - wo
     - \-
     - writing 1 to bit n clears ERR bit n, and a read returns 0x00
   * - 0x05
     - DONE_CNT
     - ro
     - 0x00
     - results completed, modulo 256
   * - 0x06
     - LAYERS
     - ro
     - 0x03
     - butterfly layers per pass (0x02 in the eight-macro derivative)
   * - 0x07
     - REV
     - ro
     - 0x04
     - revision D and the eight-macro derivative: stepping number (base
       1, B 2, C 3, D 4). Unused in every other configuration, where it
       reads 0x00

STATUS, ERR and DONE_CNT are core-domain values. They reach the ring domain
as one snapshot by a request and acknowledge handshake that repeats
continuously, so a read returns a value at most 8 ring_clk cycles plus 8
core_clk cycles old. CTRL and ERR_CLR reach the core by a second
handshake. An ERR_CLR write acts once, within 8 ring_clk cycles plus 12
core_clk cycles of the ring_clk edge that takes its data byte. An ERR bit
that is set in the same cycle as its clear stays set.

In the base and in revision B, a core reset alone can cut a snapshot that
the ring domain has already sampled. The ring can then take the snapshot
register while the core writes its first value after the reset, so a read
of STATUS, ERR or DONE_CNT in the first 16 ring_clk cycles after core_rst_n
rises may return bits from before and after the reset. Reads after that
window return the current value. A ring reset, alone or with the core
reset, does not have this effect.

In revisions C and D the core side of the snapshot handshake is reset by
ring_rst_n, through a synchronizer of core_clk, and core_rst_n does not act
on it. A core reset therefore never cuts a snapshot, and the snapshot
register is never written in a ring_clk cycle in which the ring domain may
capture it. A read of STATUS, ERR or DONE_CNT returns the value that all
three registers held at one core_clk edge, at most 8 ring_clk cycles plus 8
core_clk cycles old, or 0x00 before the first snapshot after a ring reset
has crossed, and once core_clk has stopped for 18 ring_clk cycles. The
snapshots go on while the core is in reset and carry the reset values, so
the three registers read 0x00 once a snapshot taken in the reset has
crossed, within 8 ring_clk cycles plus 8 core_clk cycles of the assertion.
A core reset of the minimum 4 core_clk cycles is shorter than one ring_clk
cycle and can fall between two snapshots. No read then returns 0x00 for
it, and the reads pass from a snapshot taken before the reset to one taken
after it. If core_clk stops, no snapshot arrives, so the three registers
read 0x00 as given above. core_clk may stop and start again in any cycle
without loss, and a CTRL or ERR_CLR write made while it is stopped acts
within 8 ring_clk cycles plus 12 core_clk cycles after it starts again.

A core reset that asserts within the setup and hold window of the core_clk
edge at which a snapshot is taken can still give that snapshot some bits
from before the reset and some after it, because the reset clears the
registers that the snapshot reads at any time and the snapshot register
itself has no reset. The next snapshot, within 8 ring_clk cycles plus 8
core_clk cycles, is whole. This case is open in revisions C and D.

Firmware reads REV to choose how it reads STATUS, ERR and DONE_CNT after a
core reset. REV 0x04 means revision C's snapshot crossing, so only the
mixed snapshot above can occur. Firmware then reads them no earlier than
8 ring_clk cycles plus 8 core_clk cycles (about 470 ns) after core_rst_n
rises, or reads them twice, at least that far apart, until the two values
agree. Two reads closer together can return the same mixed snapshot.
REV 0x00 does not tell the base and revision B from the later
configurations, so firmware keeps the base's rule and reads none of them
in the base's window after core_rst_n rises.

6. Order where requests meet
============================

The table below gives the outcome wherever two requests meet on one
resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - seq_start in the cycle where ct_last completes a buffer
     - the start does not see that buffer (ERR.NO_CT if no other buffer)
   * - seq_start in the cycle where wt_last completes a key
     - the start does not see that key (ERR.NO_KEY)
   * - seq_start while the first beat of a new key is offered
     - ERR.NO_KEY, because the key counts as invalid from that cycle
   * - new key offered while starts are pending
     - beat 1 waits until every accepted start has read its weights
   * - key beat while a first pass reads the weights
     - the beat waits (wt_ready low)
   * - ciphertext beats while both buffers are full or claimed
     - the beats wait (ct_ready low)
   * - a last pass while the previous result is still in the store
     - the pass waits until the last beat of that result is transferred,
       and the next result's first beat then leaves 1,274 cycles after
       that last beat is transferred
   * - ring write to CTRL and a start in the same core cycle
     - order free: the start sees either the old or the new START_EN
   * - ERR bit set and cleared in the same core cycle
     - the bit stays set

7. Eight-macro derivative
=========================

The eight-macro derivative (marcy_syn_1k) reads each group of the working
vector in two cycles and runs two layers per pass. Its ports, transfers,
resets and registers are revision D's, and every statement of sections 2
to 6 about revision D holds for it, apart from the differences given here.
Its pins lie on the base's edges in the base's order along each edge.

7.1 Registers
-------------

The registers that tell the configurations apart read as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Register
     - Revision D
     - Eight-macro derivative
   * - ID (0x00)
     - 0x5C
     - 0x5C
   * - LAYERS (0x06)
     - 0x03
     - 0x02
   * - REV (0x07)
     - 0x04
     - 0x04

Firmware tells the derivative from revision D by LAYERS. REV 0x04 means
revision C's snapshot crossing in both, so the firmware rule of section
5.2 applies unchanged.

7.2 Timing at the ports
-----------------------

The derivative's passes take longer, which a top sees at the five points
listed below. Cycles count as section 3 gives.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Derivative
   * - ciphertext buffer freed
     - when the first pass that reads the buffer has read its last word.
       After a start on an idle engine with the other buffer complete,
       ct_ready is first high 1,029 cycles after the start, against 518
       in revision D, so 511 cycles later
   * - key beats during a first pass
     - a first pass reads the weight memories for 1,024 cycles, and key
       beats wait (wt_ready low) for that time as section 3.3 gives
   * - first beat after an idle start
     - a fixed number of cycles after the start when the engine is idle
       with a valid key and a complete buffer and syn_ready is high, given
       with its derivation in the Marcy-SYN design specification, section
       14.4
   * - back to back, syn_ready high
     - one result every 4,128 cycles or less, exactly 4,096 when no pass
       boundary stalls, which is the expected case. The limit is 4,200.
   * - last pass that waited for the result store (section 6)
     - the next result's first beat leaves 1,785 cycles after the last
       beat of the previous result is transferred, against 1,274 in
       revision D

The 64 beats, seq_done, the order at the result store and every outcome of
sections 3.2 to 3.4 and 6 are as in revision D.

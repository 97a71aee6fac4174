Specification
=============

Chirk-AES is a masked AES-128 encryption coprocessor with fault detection for a secure element. It
is one flat block, ``chirk_aes``, on IHP SG13G2 at 155 MHz. Two blocks run at once in two slots, and
every byte of the datapath is held as two replicated sets of two shares, which gives first-order
masking and detects any single fault. The ports and registers are given in :doc:`interface`.

The masking scheme follows the inner-product encoding with fault detection (IPM-FD) of the paper
*A Masked Processing Unit for IPM-FD* (sections II-A and III-B), at two shares per set and two sets.

Encoding and operations
-----------------------

A byte *s* is held as set A (a0, a1) with s = a0 ^ LA*a1 and set B (b0, b1) with s = b0 ^ LB*b1,
with LA = 0x02 and LB = 0x03. Multiplication is in GF(2^8) modulo 0x11B.

Fused squaring
   x^(2^k) for k in {0, 1, 2, 4} is GF(2)-linear. Share 0 becomes x0^(2^k) and the mask share
   becomes L^(2^k - 1) * x1^(2^k), so the result keeps the code L of its set.

Operand refresh
   A sharing (x0, x1) under code L is refreshed with a random byte u as (x0 ^ L*u, x1 ^ u).

Masked multiply
   For operands x and y under code L and a random byte r, the product z = x*y is

   - p00 = x0*y0 ^ L*r, p01 = x0*y1 ^ r, p10 = x1*y0, p11 = L*x1*y1
   - t = p01 ^ p10
   - z0 = p00, z1 = t ^ p11

   with every group above taken from registered values, in that grouping.

Homogenization
   Set B is moved to set A's mask share. With d = z1B ^ z1A, the result is b0 = z0B ^ LB*d and
   b1 = z1A.

Output refresh
   The homogenized product is refreshed with one random byte v for both sets, as
   a0 ^ LA*v, a1 ^ v, b0 ^ LB*v, b1 ^ v.

Affine map
   The S-box's affine map A·x ^ 0x63 is applied as A·x0 ^ 0x63 on share 0 of each set, and as
   M_L·x1 on the mask share, with M_L the bit matrix of L^-1·A·L for that set's code.

MixColumns, ShiftRows and key addition act on each share alone.

Consistency test
   A result byte is consistent when a0 ^ b0 = LA*a1 ^ LB*b1. The two sides are registered apart
   before they are compared, because a0 ^ LA*a1 is the unmasked value.

Inversion chain
---------------

The S-box input x is inverted as x^254 by four dependent products. Each operand is a chain register
of the lane, passed through a fused squaring.

.. list-table::
   :header-rows: 1

   * - product
     - f
     - g
     - result
     - written to
   * - P1
     - X squared once
     - XR (x refreshed)
     - x^3
     - X3, and XR as a second refresh
   * - P2
     - X3 to the fourth
     - XR (x^3 refreshed)
     - x^15
     - XH
   * - P3
     - X3 to the fourth
     - XH to the sixteenth
     - x^252
     - XH
   * - P4
     - X squared once
     - XH
     - x^254
     - XH

Products P1 and P2 multiply two sharings of one value. Their second operand is therefore a second
sharing, refreshed with its own random byte and held in the register XR, so that no cross term of
the multiply depends on both shares of one sharing. The first operand f always comes from X or X3 and
the second operand g from XR or XH. With that order, a glitch in the operand select never shows both
shares of one sharing to one partial product, which the order x^240*x^12 and x^252*x^2 would do. XR is written with x refreshed when the chain is
loaded, and with x^3 refreshed by a second random byte w when P1 returns. Each chain holds four
registers of 32 bits (X, XR, X3 and XH).

Lane
----

A lane issues one masked multiply a cycle across both sets. Its pipeline has four registers, so
that a product issued in cycle c is in its chain register, and can be issued again, in cycle c+4.

.. list-table::
   :header-rows: 1

   * - register
     - written at the end of
     - contents, for each set
   * - R1
     - c
     - p00, p01, p10, p11 from the squared operands and r
   * - R2
     - c+1
     - z0 = p00, t = p01 ^ p10, p11
   * - R3
     - c+2
     - z0A, z0B, z1A = tA ^ p11A, d = tA ^ p11A ^ tB ^ p11B
   * - R4
     - c+3
     - the chain register, homogenized and refreshed

Every subset of the inputs of each stage's logic was checked against first-order leakage, so the
grouping holds with glitches in the logic between registers. d is registered before it meets z0B.
The registers of each stage must not be merged, moved or retimed by synthesis.

Each lane has its own keystream generator, a Trivium generator with 288 bits of state, unrolled to
give 64 bits a cycle. The bits are used as follows.

.. list-table::
   :header-rows: 1

   * - bits
     - use
   * - 7 to 0
     - r of set A
   * - 15 to 8
     - r of set B
   * - 23 to 16
     - output refresh v
   * - 31 to 24
     - second refresh w of P1's result
   * - 32+8j+7 to 32+8j
     - refresh u of chain j's XR at load (j below four)

A reseed XORs a 32-bit pool word into bits 31 to 0 of the state while the generator runs. After
``core_rst_n`` the state is a constant that differs from lane to lane, the generator counts its
folds, and it reports seeded after nine folds and 32 further cycles.

The lane's control is split by set. Set A's half (a0 and a1 of every register) and set B's half each
have their own clock gate, issue control, pipeline tags and load enable, all driven by their own
copy of the sequencer's control. The lane compares the two halves' pipeline tags every cycle and
reports a mismatch.

Schedule
--------

The design has ``LANES`` lanes (4 to 8, 8 as built). A slot holds 16 chains, one for each byte, and
each lane holds CPL = 16/LANES chains of each slot. Chain j of lane l serves byte l*CPL + j.

Slot A issues on even cycles and slot B on odd cycles. The phase p of a slot counts the cycles of its
round from 0. Chain j issues product k at phase 2j + 2*CPL*k, so the last product issues at
8*CPL - 2 and returns at 8*CPL + 2. The round length is R = 8*CPL + 4, 20 cycles at eight lanes and
36 at four.

.. list-table::
   :header-rows: 1

   * - phase
     - action
   * - 0 to 8*CPL - 2, even
     - issue of chain j product k, for 2j + 2*CPL*k = phase
   * - 0, 2, 4, 6
     - key read of words 0 to 3 of the round's key, set A control
   * - 8, 10, 12, 14
     - key read of words 4 to 7, set B control
   * - R - 2
     - the state takes the affine map of x^254 from every chain
   * - R - 1
     - the state takes ShiftRows, MixColumns (not in round 10) and the round key, and the lanes load
       X and XR from that value

At eight lanes (CPL = 2) a slot's round runs as below. At four lanes (CPL = 4) chains 0 to 3 issue
at phases 0, 2, 4 and 6 and again every eight cycles, the last product issues at phase 30 and
returns at 34, and phases 34 and 35 hold the linear layer.

.. list-table:: Round of one slot at eight lanes
   :header-rows: 1

   * - phase
     - 0
     - 2
     - 4
     - 6
     - 8
     - 10
     - 12
     - 14
     - 16
     - 18
     - 19
   * - issue
     - c0 P1
     - c1 P1
     - c0 P2
     - c1 P2
     - c0 P3
     - c1 P3
     - c0 P4
     - c1 P4
     -
     -
     -
   * - returns
     -
     -
     - c0 x^3
     - c1 x^3
     - c0 x^15
     - c1 x^15
     - c0 x^252
     - c1 x^252
     - c0 x^254
     - c1 x^254
     -
   * - key read
     - w0
     - w1
     - w2
     - w3
     - w4
     - w5
     - w6
     - w7
     -
     -
     -
   * - state
     -
     -
     -
     -
     -
     -
     -
     -
     -
     - affine
     - linear, key

Each product returns four cycles after its issue, in time for the chain's next product, and the
other slot uses the odd phases of this slot's round.

A block's last input beat is taken in cycle T. Its slot is loaded from the input buffer at the end of
T+1, round 1 starts at T+2, and round r ends at phase R-1 in cycle T+1+r*R. In round 10 the output
buffer takes the result at that same edge, with both sides of the consistency test. The check and the
zeroing take one more cycle, and output beat 0 is seen in cycle T+3+10R, 203 cycles after the last
input beat at eight lanes and 363 at four. The slot can load its next block at the same edge at which
the result leaves it, so each slot takes 10R cycles a block, and the two slots give one block per
100 cycles at eight lanes.

The input beat 3 is taken in cycle T only when the slot will be free at T+1 and T+2 has the slot's
parity. The two slots' blocks leave at least five cycles apart, so the output buffer, which is busy
for four cycles a block, never meets two at once.

Key store
---------

Eleven banks of ``RM_IHPSG13_1P_256x64_c2_bm_bist`` hold the masked round keys, bank r for round key
r of all 32 slots. The address is {slot, word}, and word w holds share w/2, bytes 8(w mod 2) to
8(w mod 2)+7. A key beat is therefore two words.

Round reads follow the schedule above, and at most one read a cycle is made over all banks, since
each slot reads only at its even phases. A read's address is registered next to the bank, the bank
register at the macro's output pins takes the word in the following cycle, and a registered mux per
set carries it to the slot's key register. Words reach the key register within four cycles of the
read and are all there by phase R-2. Set A's and set B's reads have their own bank select, address and
return path.

The key port's write register takes a beat whenever it is empty and writes its two words in cycles in
which the scheduled reads do not use that bank. The beat's slot number is held twice, and a beat
whose copies differ is dropped and ends the loads of both slots it names, as KEY_CANCEL does.

Round key 0 is read from bank 0 by the input buffer, which is the only reader of bank 0. The reads
of a block follow a step counter that starts when the block's slot lookup finds the slot valid, one
counter for each set.

.. list-table::
   :header-rows: 1

   * - cycle after the lookup
     - set A
     - set B
   * - 1 to 4
     - reads words 0 to 3
     -
   * - 5 to 8
     - adds words 0 to 3
     - reads words 4 to 7
   * - 9 to 12
     -
     - adds words 4 to 7
   * - 13
     - key complete
     - key complete

Each word is added into its buffer half four cycles after its read, and the counter stops at the
last step, so a block always becomes ready for its last beat 13 cycles after its lookup.

Each slot has a valid bit and a loading bit, held twice, one copy for each set's lookup in the input
buffer, and compared every cycle. Each block in flight (in the input buffer or in a slot) carries an
admitted bit. A load beat of slot k is held in the write register while an admitted block with tag k
is in flight. A load goes on while either copy says loading, and its writes stop only when both copies
say valid, so that an upset of one copy can neither admit a block to a half-written key nor cut a load
short. The two copies are equal again once the load ends.

Entropy
-------

Entropy words cross from ``trng_clk`` in an eight-word FIFO with Gray-coded pointers into the core
domain, where they are written into a ``RM_IHPSG13_1P_256x32_c2_bm_bist`` pool used as a ring. The
pool's read port hands words to the lanes in turn, one a cycle while any lane is unseeded and one
every RESEED_INTERVAL cycles after that.

Register port
-------------

The register file is in the core domain. The cfg_clk half of the port turns each four-phase request
into a toggle, with address and data held stable, and the core half performs the access and returns
its read data with a toggle of its own. Each half takes both domains' resets. A reset of the other
domain is synchronized to the local clock at assertion and at release and acts as a synchronous
clear, so that neither half changes state at an unsynchronized edge.

Checker and alarm
-----------------

The output buffer holds the result block with both sides of the consistency test of each byte. In
the next cycle every byte is compared, and a mismatch anywhere zeroes the block, sets ``dout_fault``
and sets ``alarm``. The control state below is kept twice, one copy for each set, and compared
every cycle into a registered mismatch flag of its unit. Any mismatch flag raises ``alarm`` in the
same way.

.. list-table::
   :header-rows: 1

   * - unit
     - compared copies
   * - sequencer
     - counters, issue, read, state and capture controls, and each slot's faulted mark
   * - lane
     - pipeline tags and load controls
   * - key store
     - slot valid and loading bits, and the held key beat's slot number, and a read by both sets
       in one cycle
   * - input buffer
     - expected beat, ``din_ready``, lookup wait flag and round key 0 read step
   * - output
     - the two output sequencers

A sequencer mismatch also marks the blocks in both slots as faulted, and a load clears the mark of
its slot. The input buffer takes a beat only when both copies of ``din_ready`` are high, and takes
it in order when it is the next beat of either copy of the expected beat, so one upset copy neither
drops a beat nor takes the last beat outside its window.

Set A's half of the buffer and the side a0 ^ b0 are clocked by copy A's capture and load only when
copy B captures in the same cycle, and set B's half and the other side the other way round. A
capture by one copy alone therefore changes nothing, and a capture missed by one copy leaves both the
half and its side from the previous block, which the comparison finds. The output beats are counted
twice, by a sequencer under each copy of the capture, with its own valid, no-key and faulted flags.
The port shows ``dout_valid`` when either sequencer sends and raises ``dout_fault`` in any beat in
which the two disagree, and a block that arrives while beats are sent marks the rest of the block.

The sequencer's slot select for the state's round mux is held in sixteen register copies a set, one
for each byte position, so that its fanout of 512 mux inputs a set does not lie on the path from the
state into the lanes. Each copy is compared with the other set's copy.

Release 1.1 keeps, beside ``alarm`` in the checker, one sticky flip-flop for each of its six
causes: the output check (``block_alarm``, the code error of a keyed block or a capture by one copy
alone) and the mismatch flags of the output sequencers, the sequencer, the lanes (any lane), the key
store and the input port. Each is set by its cause at the edge that sets ``alarm``, and cleared by a
write of 1 to its bit of ALARM_CAUSE in the cycle of the access, an event in that cycle winning, or
by the core reset. The register port's core half reads the six bits at address 0x30. The bits hold
no share, so they are neither masked nor kept twice. The alarm flip-flop itself is held in three
copies, each written with the new faults or the copies' majority, and the majority drives the port
and the STATUS bit, so that an upset of one copy can neither raise an alarm without a cause nor hide
one. Release 1.0 has none of this.

Release 1.2 gates the clear term of the three alarm copies with ALARM_CAUSE: a write of ALARM_CLEAR
releases the alarm only in a cycle in which all six cause bits are 0, and a new fault in that cycle
still sets every copy. The version field of ID reads 3. Release 1.2 is made as a metal-only change
of release 1.1's layout, from the spare gates that release 1.1 placed (doc/integration.rst).

Clocking
--------

``core_clk`` clocks the whole datapath through integrated clock gates (``sg13g2_slgcp_1`` behind the
wrapper ``chirk_clock_gate``). Each lane has one gate for each share set, the state has one for each
slot and set, the key registers one for each word, and the output buffer one for each set. A gate is
enabled only in the cycles in which its registers are written, and ``test_mode`` opens every gate.

``cfg_clk`` clocks only the request half of the register port, and ``trng_clk`` only the write half
of the entropy FIFO. The crossings between the three domains are these.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - register request toggle
     - cfg_clk
     - core_clk
     - three-stage synchronizer
   * - request address, data and direction
     - cfg_clk
     - core_clk
     - held, qualified by the request toggle
   * - register acknowledge toggle
     - core_clk
     - cfg_clk
     - three-stage synchronizer
   * - read data
     - core_clk
     - cfg_clk
     - held, qualified by the acknowledge toggle
   * - FIFO write pointer (Gray)
     - trng_clk
     - core_clk
     - three-stage synchronizer
   * - FIFO words
     - trng_clk
     - core_clk
     - held, qualified by the write pointer
   * - FIFO read pointer (Gray)
     - core_clk
     - trng_clk
     - three-stage synchronizer
   * - overrun toggle, clearing flag
     - trng_clk
     - core_clk
     - synchronizer
   * - each domain's released reset
     - its domain
     - the other half of each crossing
     - two-stage synchronizer, applied as a synchronous clear

The toggles and pointers cross in three stages and the reset views in two, so that a change caused by
a reset never arrives before the reset itself, whatever the synchronizers' latency.

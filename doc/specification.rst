Specification
=============

Chirk-AES is a masked AES-128 encryption coprocessor with fault detection for a secure element. It
is one flat block, ``chirk_aes``, on IHP SG13G2 at 155 MHz, and at 170 MHz in releases 2.0 and 2.1
(section `170 MHz grade`_). Two blocks run at once in two slots, and every byte of the datapath is held as
two replicated sets of two shares, which gives first-order masking and detects any single fault. The
ports and registers are given in ``doc/interface.rst``.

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
counter for each set. The lookup is made in the cycle after beat 0 is taken, and again in each cycle
while the slot is loading.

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
is in flight. The input buffer and each slot give the admitted bit and tag of their own block, and a
block that enters a slot is still given by the input buffer in the cycle of its load. A load goes on while either copy says loading, and its writes stop only when both copies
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

170 MHz grade
-------------

Releases 2.0 and 2.1 run the function of releases 1.2 and 1.3 with ``core_clk`` at 5.88 ns
(170 MHz). The schedule and every cycle count above hold unchanged, so a block takes 100 cycles with
both slots busy (217.6 Mb/s at 170 MHz) and output beat 0 follows the last input beat by 203 cycles.
The grade is a second implementation. It is synthesized and laid out anew from the copy of the
sources that the 155 MHz release of the same function reads, with ``grade/din_take.patch`` applied
last, under the constraints
``constraints/func_170.sdc`` and the flow settings ``flow/settings_170.tcl``, which are read over
``flow/config.tcl``. The constraints differ from ``constraints/func.sdc`` in ``core_period`` alone.
The figures of this section are release 2.0's (runs 25 and 26) unless they name release 2.1, whose
sign-off figures are in ``doc/releases.rst``.

Timing figures in this section are taken at the slow corner (1.08 V, 125 C) with 5% derates and
0.2 ns setup uncertainty, unless a corner is named.

Period and port windows
~~~~~~~~~~~~~~~~~~~~~~~

The port budgets keep their 155 MHz values in ns, so the window left to the block shrinks by the
full 0.57 ns of the shorter period. A port's window is the period less its budget less the setup
uncertainty, for inputs and outputs alike. ``cfg_clk``, ``trng_clk`` and the scan shift mode are
those of the 155 MHz design.

.. list-table:: ``core_clk`` ports at 5.88 ns
   :header-rows: 1

   * - ports
     - budget (ns)
     - window (ns)
   * - ``din_*`` inputs, ``din_ready``
     - 2.9
     - 2.78
   * - ``key_*`` inputs, ``key_ready``
     - 3.2
     - 2.48
   * - ``alarm``
     - 3.2
     - 2.48
   * - ``dout_*`` outputs
     - 2.6
     - 3.08

Outline
~~~~~~~

The floorplan stage sizes the core from the grade's synthesized netlist by the rule of
``doc/floorplan.rst``: every flip-flop at the area of its scan twin, times the growth of 1.155 that
release 1.0 measured from synthesis to the routed design, plus the macros. The grade's die is held
to the 7 mm2 ceiling and not to 5.05 mm2, so it is sized at 62.0%, the middle of the band, rather
than at 1.0's 62.6%. Release 2.1 keeps 2.0's outline (``die_width`` and ``die_height`` in the
grade's settings), which its own cells would have made 0.96 um narrower.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - cells, synthesized at 5.88 ns
     - 81,877 with the 12 macros, 14,835 of them flip-flops (1.2 at 6.45 ns: 81,853)
     - synthesis, run 26
   * - area, synthesized at 5.88 ns
     - 2,611,178 um2 with the macros, of which 1,536,704 um2 logic (1.2 at 6.45 ns: 2,606,704 um2)
     - synthesis, run 26 (``build/grade/synth/counts.txt``)
   * - cell area, flops as scan twins
     - 1,752,514 um2
     - floorplan stage, run 26
   * - with growth 1.155
     - 2,024,154 um2
     - floorplan stage, run 26
   * - macros
     - 1,074,474 um2
     - floorplan stage, run 26
   * - core target at 62.0%
     - 4,997,788 um2
     - floorplan stage, run 26
   * - core
     - 2,745.12 x 1,821.96 um
     - floorplan stage, run 26
   * - die
     - 2,765.28 x 1,844.64 um, 5.101 mm2, aspect 1.499
     - floorplan stage, run 26
   * - routed utilization
     - 62.03% (band 61 to 63%)
     - floorplan check, run 26

The die is 16.32 um wider and 11.34 um taller than the 155 MHz die (2,748.96 x 1,833.30 um). The
macros stand in 1.0's two bands, placed by the same query (``flow/macros.tcl``) with their pin
edges facing the channel between the two rows of a band. That channel is 150 um in release 2.1 and
was 130 um in 2.0, against 120 um in 1.0, because the bank registers and the late group's clock
cells (below) crowd it. With 120 um the global route after repair ran one track short at the mouth
of the south band's east gap column, with 130 um release 2.1's netlist left gcell edges over
capacity there, and with 140 um the route after repair took a read mux net around a macro row
(run 28). The pins keep their sides and layers and are spread over
the new edges (``doc/integration.rst``).

SRAM read offset
~~~~~~~~~~~~~~~~

The read from a key bank into its bank register is the longest path of the design, because the
macro's clock-to-output takes most of the period. Release 1.0's clock tree already clocks each macro
one stage ahead of its registers where the slew allows, and puts a buffer at the macro's clock pin
(``clkbuf_macro``) where it does not. At 5.88 ns that is not enough, so the registers that take the
read data of the banks and the pool are clocked later than the other ``core_clk`` registers.

The offset is derived from release 1.2's signed-off read path, bank 4 into ``bank_word[39]`` in
``build/signoff/chirk_aes_metal/timing/func/slow_1p08V_125C/setup.rpt`` (run 24). The macro of
that bank is clocked through ``clkbuf_macro``.

.. list-table::
   :header-rows: 1

   * - quantity
     - value (ns)
   * - clock arrival at the macro's ``A_CLK``
     - 2.067
   * - clock-to-output of the macro
     - 5.469
   * - data arrival at ``bank_word[39]``
     - 7.696
   * - capture clock arrival at ``bank_word[39]``, after the edge
     - 1.884
   * - setup of the register
     - 0.331
   * - setup uncertainty
     - 0.2
   * - slack at 6.45 ns
     - +0.2326
   * - slack at 5.88 ns
     - -0.337

The capture clock is timed with the early derate, so the delay added to it must be at least
0.337 x 1.05 = 0.354 ns on top of 1.0's tree. With a margin of 0.1 ns the planned offset is
0.45 ns (``late_clock_offset``). Placement times the late registers with that latency on their clock
pins (``flow/place.tcl``). The tree builder does not build a latency that is set on pins, so after
the tree the clock tree stage puts a delay cell (``sg13g2_dlygate4sd3_1``) and a buffer
(``sg13g2_buf_4``) in front of the late registers on each leaf that clocks them (``flow/cts.tcl``).
The late group holds 736 registers on 99 leaves: the 704 ``bank_word`` bits of the eleven banks and
the 32 ``reseed_data`` bits of the entropy pool. The one-stage move of the macros is kept.

.. list-table:: Clock arrival on the routed grade, ``scripts/clock_report.py`` (2.0: run 26, 2.1: run 28)
   :header-rows: 1

   * - release, corner
     - late group, mean (ns)
     - other ``core_clk`` registers, mean (ns)
     - offset (ns)
   * - 2.0, slow
     - 2.618
     - 1.829
     - 0.789
   * - 2.0, fast
     - 1.140
     - 0.799
     - 0.340
   * - 2.1, slow
     - 2.698
     - 1.889
     - 0.808
   * - 2.1, fast
     - 1.194
     - 0.839
     - 0.355

The built offset at the slow corner is larger than the planned 0.45 ns. The smallest delay cell
(``sg13g2_dlygate4sd1_1``) was tried once (run 26), and with it the route after repair ran one track
short, so ``sg13g2_dlygate4sd3_1`` is kept. The paths that start at a late register pay for the
offset. The bank register's next stage over the read bus has +0.895 ns at sign-off (run 26), and
the scan links into the late registers are repaired for hold in the shift mode. The sign-off checks
hold with the offset at both corners in both modes.

No port register is clocked late. The scan stitching keeps the late registers off the chain ends
(``flow/scan_stitch.tcl``), because a late register at a chain end is a port register of its
``scan_in`` or ``scan_out``, and with one there the sign-off's port skew reached 0.654 ns against
its limit of 0.5 ns. The sign-off configuration therefore declares no register clocked apart from
its port (no ``[[timing.offset]]`` entry).

Path classes
~~~~~~~~~~~~

Release 1.2's routed database, timed at 5.88 ns on the sign-off's parasitics of that layout
(run 25), fails 883 setup endpoints (WNS -0.341 ns, TNS -75.687 ns) in three classes. The classes
are those of ``scripts/path_classes.py``. The table gives each class of the grade with its figure in
run 25, the fix, and its worst setup slack in the sign-off of the grade (run 26).

.. list-table::
   :header-rows: 1
   :widths: 24 22 32 22

   * - class
     - run 25, 1.2's layout at 5.88 ns
     - fix
     - sign-off, run 26
   * - SRAM read into the bank and pool registers
     - 517 endpoints, worst -0.341 ns
     - the late group's clock offset (above)
     - +0.484 ns
   * - bank register to its next stage over the read bus
     - passes
     - none, it pays the offset
     - +0.895 ns
   * - inputs ``din_valid``, ``din_beat``
     - 365 endpoints, worst -0.3175 ns
     - ``grade/din_take.patch`` (below)
     - +0.164 ns, and ``din_data`` +0.279 ns
   * - output ``alarm``
     - 1 endpoint, -0.193 ns
     - the alarm's cone placed beside its pin
     - +1.061 ns
   * - input ``key_valid``
     - +0.112 ns
     - none
     - +0.373 ns
   * - lanes, linear layer and key adder
     - +0.787 ns
     - none
     - +0.467 ns
   * - crossing bounds
     - +3.61 ns
     - none
     - +3.878 ns
   * - ``core_rst_n`` bound
     - +1.94 ns
     - none
     - +2.798 ns
   * - reset release into the registers (recovery)
     - +1.316 ns
     - none
     - +1.300 ns

The crossing bounds and the ``core_rst_n`` bound are set to one ``core_clk`` period and shrink with
it, which is why they are classes of their own although they pass by a wide margin.

The ``din_valid`` and ``din_beat`` paths failed on the enables of the input buffer, which fan out
over the 512 bits of its beat registers. The patch changes only ``chirk_din`` and fixes the fanout
at its source in three steps.

#. The beats that either copy of the framing expects are decoded from the registers alone
   (``beat_due``), so ``din_valid`` and ``din_beat`` pass one gate to each beat's enable.
#. The buffer's load enable is dropped, since a half adds nothing unless its beat or its key word
   is taken. The port's beat enable and data then meet the register's key sum at its last two
   gates.
#. Each group of 16 bits of a half takes separate copies of the beat enables (``first_group``,
   ``beat_group``), which synthesis keeps apart, and no enable drives more than 16 registers.

In the flow's timing of the grade (run 26) the worst placed setup went from -0.60 ns without the
patch to -0.24 ns with the decode and -0.10 ns without the load enable, and the copies took the
global route's worst from -0.86 to -0.22 ns. The patch changes no cycle count, and leaves the
four-cycle product loop and the split of the control by share set as they are.

``key_valid`` ends at the enable of the key store's clock gate ``u_write_gate``. The gate's clock
arrives ahead of the register mean from which the port budgets count, so the path has less time
than its window. The path is short, and it passes without a fix (+0.373 ns, run 26).

The alarm's three copies and their vote (6 cells, of which 3 are registers) are moved beside the
south ``alarm`` pin after the timing-driven placement (``pin_placed_ports`` in the grade's
settings), so that the output window pays for the vote and not for a wire across the die.

Interface
=========

Chirk-AES encrypts masked 128-bit blocks with masked AES-128 round keys that an outside key manager
has expanded. Data, keys and results never appear unmasked at the ports. This chapter gives what is
seen at the ports and registers, and it is the reference for the testbench.

The chapter describes release 1.0. Release 1.1 adds one register, ALARM_CAUSE, reads version 2 in
ID and holds the alarm in three flip-flops; the section `Release 1.1`_ gives these changes. Release
1.2 lets ALARM_CLEAR take effect only while ALARM_CAUSE is 0 and reads version 3 in ID (section
`Release 1.2`_). Release 2.0 is release 1.2 at 170 MHz, and the section `Releases 2.0 and 2.1`_ gives
the port timing at that clock. Releases 1.3 and 2.1 are release 1.2's function at 155 and 170 MHz,
and the key port behaves in them exactly as `Key slots`_ gives; the section `Releases 1.3 and 2.1`_
gives the one case in which the earlier releases differ. Every other statement holds for every
release.

Encoding
--------

Every byte *s* of a block or round key travels as four shares in GF(2^8) with the AES polynomial
x^8 + x^4 + x^3 + x + 1 (0x11B). Shares 0 and 1 form set A and shares 2 and 3 form set B.

.. math::

   s = a_0 \oplus L_A a_1 = b_0 \oplus L_B b_1

The codes are the public constants L_A = 0x02 and L_B = 0x03. A codeword is consistent when
a0 ^ b0 = LA*a1 ^ LB*b1. The encoder may choose a1 and b1 freely, and they need not be equal.

A block or a round key is sent as four beats of 128 bits. Beat *k* carries share *k* of all sixteen
bytes, and byte *i* (in the byte order of FIPS-197, input byte 0 first) occupies bits 8i+7 to 8i.

Ports
-----

All ports are active high unless the name ends in ``_n``. Every input is sampled on the rising edge
of its clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - datapath clock, 155 MHz (170 MHz in release 2.0)
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, asynchronous assertion
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 50 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - register port reset
   * - ``trng_clk``
     - in
     - 1
     -
     - entropy input clock, 24 MHz
   * - ``trng_rst_n``
     - in
     - 1
     -
     - entropy input reset
   * - ``din_valid``
     - in
     - 1
     - core_clk
     - input beat offered
   * - ``din_ready``
     - out
     - 1
     - core_clk
     - input beat taken when both are high
   * - ``din_data``
     - in
     - 128
     - core_clk
     - one share of the sixteen plaintext bytes
   * - ``din_beat``
     - in
     - 2
     - core_clk
     - share index of the beat
   * - ``din_tag``
     - in
     - 5
     - core_clk
     - key slot, held for all four beats
   * - ``dout_valid``
     - out
     - 1
     - core_clk
     - output beat, no back pressure
   * - ``dout_data``
     - out
     - 128
     - core_clk
     - one share of the ciphertext, zero when faulted
   * - ``dout_beat``
     - out
     - 2
     - core_clk
     - share index of the beat
   * - ``dout_fault``
     - out
     - 1
     - core_clk
     - the block failed its check or had no key
   * - ``key_valid``
     - in
     - 1
     - core_clk
     - round-key beat offered
   * - ``key_ready``
     - out
     - 1
     - core_clk
     - round-key beat taken when both are high
   * - ``key_data``
     - in
     - 128
     - core_clk
     - one share of a round key
   * - ``key_slot``
     - in
     - 5
     - core_clk
     - key slot 0 to 31
   * - ``key_round``
     - in
     - 4
     - core_clk
     - round key 0 to 10
   * - ``key_beat``
     - in
     - 2
     - core_clk
     - share index
   * - ``trng_valid``
     - in
     - 1
     - trng_clk
     - entropy word offered, taken in the same cycle
   * - ``trng_data``
     - in
     - 32
     - trng_clk
     - entropy word
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - register access request, four-phase
   * - ``cfg_we``
     - in
     - 1
     - cfg_clk
     - write when 1
   * - ``cfg_addr``
     - in
     - 8
     - cfg_clk
     - byte address, bits 1 and 0 ignored
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid while ``cfg_ack`` is high
   * - ``alarm``
     - out
     - 1
     - core_clk
     - fault alarm, held until cleared
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - S
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - S
     - per chain
     - scan chain outputs

``key_ready``, ``dout_data``, ``alarm``, ``cfg_ack`` and ``cfg_rdata`` are driven directly by
flip-flops, except that release 1.1 drives ``alarm`` from the majority of three flip-flops. ``din_ready`` is the AND of two flip-flops, one for each copy of the input framing.
``dout_valid``, ``dout_beat`` and ``dout_fault`` come from the flip-flops of the two output
sequencers through a few gates that combine them. None of these outputs has a path from any input. ``test_mode`` and ``scan_en`` must be 0 in functional operation.

Input port
----------

A block is four beats in the order 0, 1, 2, 3, with ``din_tag`` equal on all four. A beat is taken
in a cycle in which ``din_valid`` and ``din_ready`` are both high. The port holds one block. Beats
0 to 2 are taken as soon as the buffer has room. The last beat is taken only when the block can
enter a slot in the next cycle, so a block can wait with three beats taken for as long as both
slots are busy. With a slot free, the last beat can be taken from the fourth cycle after beat 2,
and that of a block whose slot is valid at its beat 0 not before the 17th cycle after beat 0.

A beat 0 always starts a new block and discards any beats already taken of an unfinished one. A
beat whose ``din_beat`` is not the next one expected is dropped, and sets the sticky status bit
FRAMING. After ``core_rst_n`` the port therefore drops beats until a beat 0.

``din_ready`` is low while ``core_rst_n`` is asserted and after it until every keystream generator
is seeded (status bit SEEDED, see Entropy).

Key slots
---------

A round key is loaded as 44 beats, round 0 beat 0 first and round 10 beat 3 last. Beats of one
load may come in any order between the first and the last, and beats of loads of several slots may be interleaved.
Each slot has a valid and a loading bit.

- A beat of round 0 beat 0 starts a load. The slot becomes loading and not valid. A second such beat
  while the slot is loading restarts the load and changes nothing else.
- Any other beat for a slot that is not loading is dropped, and sets the sticky status bit KEYSEQ.
- The slot becomes valid, and stops loading, when its round 10 beat 3 has been written.
- ``core_rst_n`` clears every valid and loading bit.
- Writing KEY_CANCEL with a slot number clears that slot's loading bit. A loading slot is then
  neither valid nor loading, and a valid slot stays valid. A beat of that slot that waits in the key
  port is dropped.

A block takes its slot's state when its beat 0 is taken. A block whose slot is valid then is an
admitted block, and it runs with the key that the slot held at that time, however long it waits. A
load into that slot writes nothing until every admitted block of the slot has left its slot. The key
port holds one beat, so ``key_ready`` stays low meanwhile. With every beat offered as soon as it can be
taken, the longest such wait is two block times and a beat, 410 cycles at eight lanes and 730 at
four.

A block whose slot is loading when its beat 0 is taken waits, with beats 0 to 2 taken and no key
added, until the slot becomes valid, and then runs with the new key. If the load is cancelled, the
block is answered as a block with no key.

A block whose slot is neither valid nor loading is a block with no key. It runs through the design
with the normal latency, and its result is a zero block with ``dout_fault`` set. It sets the sticky
status bit NOKEY, and it does not raise ``alarm``. A block that a new beat 0 discards before its last
beat may leave NOKEY clear.

``key_ready`` is low while ``core_rst_n`` is asserted. It falls in the cycle after a beat is taken
and rises again once that beat is written. When no bound block and no scheduled read delays the
write, it is high again in the third cycle after the beat was taken, and in the fourth for the first
beat of a load into a valid slot, which waits one cycle more for a block that binds to the old key
in the cycle of the beat. After a beat that is dropped it is high again in the second cycle.

Output port
-----------

The result of a block is sent as four beats in consecutive cycles, beats 0 to 3, with
``dout_valid`` high and ``dout_beat`` giving the share. ``dout_fault`` has the same value on all
four beats of a block. The port has no back pressure.

The receiver takes a block only when its four beats arrive in order in consecutive cycles with
``dout_fault`` low on every beat, and discards it otherwise. An upset inside the output stage while a
block leaves can raise ``dout_fault`` from a later beat of that block on, or send beats outside a
block with ``dout_fault`` high, and never shows a wrong beat with ``dout_fault`` low.

With a slot free and the generators seeded, beat 0 of the result comes exactly 203 cycles after
the cycle in which the last input beat was taken, at eight lanes (363 cycles at four lanes). The
figure is the same for every block, for data, keys and faults alike.

With both slots busy the design delivers one block every 100 cycles at eight lanes (180 at four).

Fault detection
---------------

Every result byte is checked against its code before it leaves. Where any byte fails, all sixteen
bytes of all four beats are sent as zero, ``dout_fault`` is set and ``alarm`` rises. An
inconsistent codeword in an input block or in a round key therefore gives a faulted result, since
the check runs on the result. A disagreement between the two copies of the control also raises
``alarm``, and the block in flight is then faulted or the mismatch is caught by the check.

.. list-table:: Causes of ``alarm``
   :header-rows: 1

   * - unit
     - cause
   * - output check
     - a result byte of a block with a key fails its code, or one output sequencer captures alone
   * - output sequencers
     - their beat, valid, sending or faulted copies differ
   * - sequencer
     - the copies of its counters, issue, read, state and capture controls, or of the faulted marks
       of its two slots differ
   * - lanes
     - the tags or load controls of a lane's two halves differ
   * - key store
     - the valid or loading copies of a slot differ, both sets read in one cycle, or the two copies
       of the slot number of a held key beat differ
   * - input port
     - the copies of the expected beat, of ``din_ready``, of the slot lookup's wait flag or of the
       round key 0 read step differ

A key beat whose two slot numbers differ is dropped, and the loads of both slots it names end as on
KEY_CANCEL, so that a block waiting for either slot is answered as a block with no key. The input
port takes a beat only when both copies of ``din_ready`` are high, and takes it as the next beat
when either copy of the expected beat agrees, so an upset of one copy neither drops a beat nor takes
the last beat outside its window. Round key 0 is read for a block in a fixed number of cycles from
its slot lookup, so that a block with three beats taken always comes to offer its last beat.

``alarm`` stays high until ALARM_CLEAR is written, and the clear takes effect only when no new fault
arrives in the same cycle. FAULT_COUNT counts faulted blocks and control mismatches, saturating at
0xFFFF. A block with no key is not counted.

Entropy
-------

``trng_data`` is taken in each ``trng_clk`` cycle in which ``trng_valid`` is high, into an
eight-word FIFO, and from there into a pool of 256 words. Where the FIFO is full, the word is
dropped, the sticky status bit OVERRUN is set and OVERRUN_COUNT counts it. The FIFO is full while
the pool is full, so an unread pool overruns.

Each multiply lane has its own keystream generator. After ``core_rst_n`` the generators are
unseeded. Each must fold in nine pool words and then run 32 cycles before the status bit SEEDED
rises, and ``din_ready`` stays low until it does. Pool words are handed out one a cycle, to the
lanes in turn, as they arrive, until every generator reports seeded. At eight lanes seeding takes
at least 72 pool words, and the words that arrive during the last generator's 32 cycles of warm-up
are handed out as well (77 at 155 MHz and 76 at 170 MHz when words arrive in every ``trng_clk``
cycle; at four lanes at least 36 words, 41 at 155 MHz).

Once seeded, one lane in turn folds in a new pool word every RESEED_INTERVAL cycles, whether or not
blocks are in flight.
When the pool is empty at that time, the reseed is skipped and counted in SKIPPED_RESEEDS. A reseed
read and a pool write in the same cycle are both done, the write one cycle later.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. The host raises ``cfg_req`` with ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` held stable. The block performs the access in the core clock domain
and raises ``cfg_ack``, with ``cfg_rdata`` valid for a read. The host then drops ``cfg_req``, and
the block drops ``cfg_ack`` at the first rising edge of ``cfg_clk`` at which ``cfg_req`` is low. The next request may start once ``cfg_ack`` is low. ``cfg_ack`` rises
five ``cfg_clk`` cycles after the edge that takes ``cfg_req``, or six when a synchronizer takes an
extra cycle. This holds for a request taken from the fifth rising edge of ``cfg_clk`` after the
release of ``cfg_rst_n`` and of ``core_rst_n``, and an earlier request can be acknowledged later. A write returns ``cfg_rdata`` as 0, and ``cfg_rdata`` keeps its value after ``cfg_ack``
falls.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0xC4AE01nn
     - bits 7 to 0 give LANES, bits 15 to 8 the version (1; 2 in release 1.1)
   * - 0x04
     - CTRL
     - RW
     - 0x00000001
     - bit 0 enables periodic reseeds (seeding after reset is never disabled)
   * - 0x08
     - STATUS
     - RO, W1C
     - 0x00000020
     - bit 0 SEEDED, 1 ALARM, 2 NOKEY, 3 KEYSEQ, 4 FRAMING, 5 POOL_EMPTY, 6 OVERRUN
   * - 0x0C
     - ALARM_CLEAR
     - WO
     -
     - writing bit 0 as 1 clears ``alarm``
   * - 0x10
     - FAULT_COUNT
     - RO
     - 0
     - bits 15 to 0, faulted blocks and control mismatches
   * - 0x14
     - POOL_LEVEL
     - RO
     - 0
     - bits 8 to 0, words in the pool
   * - 0x18
     - SKIPPED_RESEEDS
     - RO
     - 0
     - bits 15 to 0
   * - 0x1C
     - RESEED_INTERVAL
     - RW
     - 256
     - bits 15 to 0, cycles between reseeds. Values below 16 act as 16, and a new value also applies
       to the count in progress.
   * - 0x20
     - KEY_VALID
     - RO
     - 0
     - one bit for each key slot
   * - 0x24
     - KEY_LOADING
     - RO
     - 0
     - one bit for each key slot
   * - 0x28
     - KEY_CANCEL
     - WO
     -
     - bits 4 to 0 slot, bit 8 as 1 cancels that slot's load
   * - 0x2C
     - OVERRUN_COUNT
     - RO
     - 0
     - bits 15 to 0, entropy words dropped

STATUS bits 0, 1 and 5 follow the design. Bits 2, 3, 4 and 6 are sticky and are cleared by writing
1 to them. An event in the same cycle as the clear leaves the bit set. Counters saturate. Addresses
not listed read as 0 and ignore writes. Bits that the table does not give read as 0, and so do the
write-only registers. A read returns the value in the core cycle of the access.

Release 1.1
~~~~~~~~~~~

Release 1.1 adds the register ALARM_CAUSE, changes the version field of ID and holds the alarm in
three flip-flops. Nothing else changes: without an upset, ``alarm``, ``dout_fault``, FAULT_COUNT,
STATUS, the schedule, the latency, the ports and every other register behave as in release 1.0. In release 1.0 address 0x30 reads as 0 and ignores
writes, as any unlisted address does.

.. list-table:: Registers added or changed in release 1.1
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0xC4AE02nn
     - bits 7 to 0 give LANES, bits 15 to 8 the version (2)
   * - 0x30
     - ALARM_CAUSE
     - RO, W1C
     - 0
     - one sticky bit for each cause of ``alarm``, bits 5 to 0

.. list-table:: ALARM_CAUSE bits
   :header-rows: 1

   * - bit
     - cause
   * - 0
     - output check: a code error of a keyed block, or a capture by one output sequencer alone
   * - 1
     - output sequencers: their two copies differ
   * - 2
     - sequencer: its two copies differ
   * - 3
     - lanes: the two halves of any lane differ
   * - 4
     - key store: its two copies differ
   * - 5
     - input port: its two copies differ

A bit is set at the same ``core_clk`` edge at which its cause sets ``alarm``, and several bits can
be set at one edge. A bit stays set until 1 is written to it at ALARM_CAUSE; a write clears the bits
written as 1 in the core cycle of the access, and an event in the same cycle as the clear leaves
the bit set. ``core_rst_n`` clears ALARM_CAUSE, and ``cfg_rst_n`` alone does not. ALARM_CLEAR does
not change ALARM_CAUSE, and a write to ALARM_CAUSE does not change ``alarm``, FAULT_COUNT or STATUS.
An alarm raised by one of the six causes after the last clear of ALARM_CAUSE therefore always leaves
at least one bit set.

The alarm is held in three flip-flops, and ``alarm`` and the STATUS bit carry their majority. Each
copy takes the majority back at every ``core_clk`` edge (a new fault sets all three, and ALARM_CLEAR
clears all three), so an upset of one copy neither raises nor clears ``alarm`` and is gone after the
next edge. An alarm therefore always has a cause, unless two copies are upset in the same cycle. ALARM_CAUSE holds no share and no key material, and has one copy: an upset
in it changes only the report.

Release 1.2
~~~~~~~~~~~

Release 1.2 keeps ``alarm`` raised until every logged cause has been acknowledged. A write of 1 to
bit 0 of ALARM_CLEAR clears ``alarm`` only when ALARM_CAUSE is 0 in the core cycle of the access.
Otherwise the write is acknowledged and changes nothing. ALARM_CAUSE, STATUS, FAULT_COUNT,
``dout_fault``, the schedule, the latency, the ports and every other register behave as in release
1.1.

.. list-table:: Registers changed in release 1.2
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0xC4AE03nn
     - bits 7 to 0 give LANES, bits 15 to 8 the version (3)
   * - 0x0C
     - ALARM_CLEAR
     - WO
     - 0
     - bit 0 written as 1 clears ``alarm`` when ALARM_CAUSE is 0 in the cycle of the access

A cause that fires in the cycle of the clear sets ``alarm`` and its bit as in release 1.1, since a
new fault wins over a clear in every copy. An alarm without a cause (two copies upset in one cycle)
clears as in release 1.1.

A handler acknowledges an alarm in this order:

#. read FAULT_COUNT and ALARM_CAUSE,
#. write the value read back to ALARM_CAUSE,
#. read FAULT_COUNT again, and start over from step 1 if it moved,
#. write 1 to ALARM_CLEAR and read STATUS to see that the alarm has dropped.

A second event of a cause whose bit is already set merges with the first, as in any sticky status
bit, and only FAULT_COUNT shows it. The compare in step 3 catches such an event between the read and
the write-back, until FAULT_COUNT saturates at 0xFFFF. ALARM_CAUSE has one copy, so an upset that
clears the only set bit lets a later ALARM_CLEAR drop ``alarm`` with nothing logged. This needs an
upset and a write to 0x0C, and it is a limit of release 1.2 beside the two-copy upset of the alarm.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. A
reset must last at least 125 ns for ``core_rst_n`` and ``trng_rst_n``, and 60 ns for ``cfg_rst_n``,
which is three cycles of the slowest clock that each one meets. The resets may be asserted in any
order and at any time, alone or together.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what survives
     - accesses in progress
   * - ``core_rst_n``
     - blocks in flight and their results, key valid and loading bits, generators, pool level,
       alarm, status and all registers
     - pool and key bank contents (unreachable)
     - a register access is held and performed once the core leaves reset. An access whose
       ``cfg_ack`` rises at the first or second ``cfg_clk`` edge of the reset was performed before
       it, and the reset clears what it wrote. Entropy words are dropped.
   * - ``cfg_rst_n``
     - the register port's handshake
     - all core state and registers
     - a register access is abandoned with no acknowledge
   * - ``trng_rst_n``
     - the entropy FIFO and its words
     - the pool and everything else
     - none

No port takes a transfer while the logic behind it is in reset. ``din_ready`` and ``key_ready`` are
low during ``core_rst_n``. ``cfg_ack`` stays low during ``cfg_rst_n``, and a request made during
``core_rst_n`` is acknowledged only after the core leaves it. ``trng_valid`` is ignored during
``trng_rst_n`` and during ``core_rst_n``.

A beat offered in the first cycle after ``core_rst_n`` is released is not taken, because
``din_ready`` stays low until seeding ends. A round-key beat is taken from the third ``core_clk``
cycle after release. A register request raised before the second rising edge of ``cfg_clk`` after
``cfg_rst_n`` is released, with ``core_rst_n`` high, is served, and ``cfg_ack`` rises at the tenth rising edge of
``cfg_clk`` after the release, or at the eleventh when a synchronizer takes an extra cycle.

Scan
----

With ``test_mode`` high every clock gate is open and every reset synchronizer passes its reset port
straight through. With ``scan_en`` high the flip-flops form S chains from ``scan_in[i]`` to
``scan_out[i]``, each chain in one clock domain and no longer than 600 flip-flops. The chain order is
written by the layout flow.

Releases 2.0 and 2.1
--------------------

Releases 2.0 and 2.1 run ``core_clk`` at 170 MHz (5.88 ns). Their function, register map and ID
(version 3) are those of releases 1.2 and 1.3, and so are the schedule and every figure in cycles: one block every 100
cycles with both slots busy (217.6 Mb/s at 170 MHz) and 203 cycles from the last input beat to
output beat 0. The port budgets keep their values in ns, so only the time left inside the block
changes.

Each budget is the share of the period that lies outside the block, before the pin for an input and
after it for an output, counted from the mean clock arrival at the block's registers
(``doc/integration.rst``). The window is what remains for the path inside the block: the period less
the budget less the setup uncertainty of 0.2 ns. Every minimum delay is 0, and the hold uncertainty
is 0.05 ns. The figures are those of the slow corner with 5% derates.

.. list-table:: Port timing in functional mode
   :header-rows: 1

   * - ports
     - clock
     - budget (ns)
     - window at 170 MHz (ns)
     - window at 155 MHz (ns)
   * - ``din_*`` inputs, ``din_ready``
     - core_clk
     - 2.9
     - 2.78
     - 3.35
   * - ``key_*`` inputs, ``key_ready``
     - core_clk
     - 3.2
     - 2.48
     - 3.05
   * - ``alarm``
     - core_clk
     - 3.2
     - 2.48
     - 3.05
   * - ``dout_*`` outputs
     - core_clk
     - 2.6
     - 3.08
     - 3.65
   * - ``test_mode``, ``scan_en``
     - core_clk
     - 30% of the period (1.764 at 170 MHz, 1.935 at 155 MHz)
     - 3.916
     - 4.315
   * - ``cfg_*`` inputs, ``cfg_ack``, ``cfg_rdata``
     - cfg_clk
     - 9
     - 10.8
     - 10.8
   * - ``trng_valid``, ``trng_data``
     - trng_clk
     - 18
     - 23.46
     - 23.46

``cfg_clk`` (50 MHz), ``trng_clk`` (24 MHz) and the scan shift mode (every chain at 25 MHz, 12 ns
budgets) are unchanged.

Releases 1.3 and 2.1
--------------------

Releases 1.3 and 2.1 run release 1.2's function, with its register map and ID (version 3), at 155
and 170 MHz. They differ from the earlier releases only in the cycle in which a block enters a slot
that a block of another tag leaves. In releases 1.0 to 1.2 and 2.0 the key store then binds the
entering block's tag with the admitted bit of the leaving block. A key beat of the entering block's
slot can then be held for a cycle with no admitted block of that slot in flight, so that
``key_ready`` rises in the fourth cycle after the beat instead of the third. A beat of the leaving
block's slot, which has read its last round key by then, can be written a cycle early.

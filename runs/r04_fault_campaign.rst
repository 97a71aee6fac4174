Run 4: fault campaign on the control registers
==============================================

``make fault-campaign`` on the RTL of commit 4af5d7e, which is unchanged up to 3b78251. The
testbench ``tests/fault/chirk_fault_tb.sv`` was built once with Verilator 5.046, and the 6741 runs
took 551 s on four processes, the 60 s build included. The campaign fails, because 36 runs gave
an output that is wrong with ``dout_fault`` low. No run failed to run.

Method
------

``scripts/fault_targets.py`` lists every register written in an always_ff block and every clock
gate of the sequencer (both control copies), the lanes and their keystream counters, the state, the
checker, the output buffer, the input buffer and the key store, each as control or as data. It
stops when the RTL holds a register or gate that the list does not name, or when a listed one is
gone (``make fault-targets-selftest`` renames ``window_delay`` in a copy of the RTL and needs that
stop). The 260 control registers and gates, 963 bits, are written into ``tests/fault/targets.sv``,
and the testbench compares each width with ``$bits`` of the design before every run. Every bit is
flipped. Data registers (shares, chain registers, keys, keystream, the checker's two sides, the
output data) are not.

A register bit is forced to its inverse 0.2 ns after the edge that starts the chosen cycle and
released 0.2 ns before the next edge, and the flipped value is written back at the release. The
register's next value is therefore computed from the flipped one, and a register that is not
written keeps it, as after an upset. A clock gate's enable latch is inverted across the edge that
ends the chosen cycle, so that exactly one pulse of the gated clock is added or dropped.

Each run resets the design, seeds the generators from a word in every ``trng_clk`` cycle, loads
slot 0 with key 0 and slot 3 with key 1, and sends block A (slot 0) and block B (slot 3) back to
back, so that both slots are busy. Slots 7 and 9 are loaded with keys 2 and 3 while A and B run, so
the key port's write register is busy at the early points. After B has left, ALARM_CLEAR is written
with bit 0 set and blocks C, D, E and F follow on slots 7, 9, 0 and 3. Every output block is
unmasked as a0 ^ 0x02·a1 and as b0 ^ 0x03·b1 and compared with ``tests/cases/kat_expect.hex``. A
block is expected 203 cycles after its last input beat was taken.

.. list-table:: Injection points, counted from block A
   :header-rows: 1

   * - point
     - cycle
   * - ``input``
     - two cycles after beat 0 was taken (beat 2, key-0 reads in flight)
   * - ``r1p2``
     - round 1, phase 2
   * - ``r5p9``
     - round 5, phase 9
   * - ``r9p19``
     - round 9, phase R-1 (MixColumns, key, lane loads)
   * - ``r10p18``
     - round 10, phase R-2 (affine map)
   * - ``r10p19``
     - round 10, phase R-1 (capture into the output buffer)
   * - ``output``
     - output beat 1 of block A

Before the runs the campaign makes one run without a fault, which must give six correct blocks and
no alarm, and one run that flips bit 5 of ``u_dout.dout_data`` in output beat 1, which must be
judged a failure. Both behaved as required.

Results
-------

.. list-table:: Outcomes of blocks A and B
   :header-rows: 1

   * - class
     - runs
     - meaning
   * - masked
     - 2900
     - both blocks correct, no alarm
   * - alarm only
     - 1729
     - both blocks correct, alarm raised by a control mismatch
   * - detected
     - 2037
     - a block sent as zero with ``dout_fault``, alarm raised
   * - detected, no alarm
     - 11
     - a block sent with ``dout_fault``, alarm low
   * - hang
     - 28
     - a block never left, or the input port stopped taking beats
   * - FAIL
     - 36
     - a block or stray beats with ``dout_fault`` low and wrong contents

.. list-table:: Outcomes by unit
   :header-rows: 1

   * - unit
     - masked
     - alarm only
     - detected
     - detected, no alarm
     - hang
     - FAIL
   * - ``chirk_seq_control``
     - 224
     - 165
     - 1258
     - 0
     - 12
     - 7
   * - ``chirk_seq``
     - 4
     - 1
     - 6
     - 10
     - 0
     - 0
   * - ``chirk_lane``
     - 16
     - 1542
     - 626
     - 0
     - 0
     - 0
   * - ``chirk_keystream``
     - 392
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``chirk_state``
     - 124
     - 0
     - 16
     - 0
     - 0
     - 0
   * - ``chirk_check``
     - 40
     - 14
     - 2
     - 0
     - 0
     - 7
   * - ``chirk_dout``
     - 29
     - 0
     - 0
     - 0
     - 0
     - 20
   * - ``chirk_din``
     - 231
     - 0
     - 55
     - 0
     - 15
     - 0
   * - ``chirk_keystore``
     - 1840
     - 7
     - 74
     - 1
     - 1
     - 2

The copies of the sequencer's control, the lane tags and the state's gates behave as the review
item requires, except where noted below. The 36 failures fall into four groups, and all of them are
weaknesses of the design.

.. list-table:: Failures
   :header-rows: 1

   * - register
     - bits and points
     - what came out
   * - ``u_dout.sending``, ``u_dout.dout_valid``
     - bit 0 at all seven points
     - beats 1 to 3, or a lone beat 0, with ``dout_fault`` low outside any block, carrying the
       buffer's old shares or zero. At ``output``, block A is cut short.
   * - ``u_dout.dout_beat``
     - bits 0 and 1 at ``output``
     - block A cut after beat 0 or beat 3 out of order, then a second run of beats 0 to 3
   * - ``u_dout.dout_fault``
     - bit 0 at ``output``
     - beat 0 with ``dout_fault`` low, beats 1 to 3 zero with it high
   * - ``u_dout.u_buffer_a_gate``, ``u_buffer_b_gate``
     - capture at ``r10p19``, and B at ``output``
     - one half of the output buffer not written (zero) or rewritten while block A leaves, so set A
       or set B of A is wrong with ``dout_fault`` low, since the check ran on the result
   * - ``u_check.valid_q``
     - bit 0 at all seven points
     - a whole block of four beats with ``dout_fault`` low and no block due, holding the buffer's
       last contents (zero before the first result). At ``output``, A is cut after beat 1.
   * - ``u_seq.u_control_a.phase``, ``capture``
     - phase bits 0, 1 and 10 at ``r10p19``, capture at ``output``
     - a second capture by copy A alone: A is cut after one to three correct beats, then a faulted
       block follows. Alarm raised.
   * - ``u_seq.u_control_b.phase``, ``capture``
     - phase bits 0 and 10 at ``r10p19``, capture at ``output``
     - a second capture by copy B alone rewrites set B's half of the buffer while A leaves. Set A
       decodes right and set B wrong (for example ``89381c4c...`` for ``5ac5b470...``), with
       ``dout_fault`` low. Alarm raised.
   * - ``u_keystore.slot_valid``
     - bit 9 at ``r9p19`` and ``output``
     - slot 9 marked valid during its load. Block D then runs with the partly written key and
       leaves as a consistent codeword of a wrong ciphertext (``0b129b3e...`` in both sets for
       ``eee7b0d8...``). No alarm.

The output stage is held once. Its valid, beat and fault registers, its beat sequencer and the
check's ``valid_q`` each decide alone what leaves the port, and the check does not cover the output
buffer after the capture. A capture by one control copy after the check changes the buffer, and the
split it causes faults only a block that copy A starts. The key store's valid and loading bits are
also held once, so a flipped valid bit admits a block to a slot whose key is not complete, which is
the silent wrong result that the review item is about.

Eleven runs were detected without an alarm. Ten flip ``u_seq.faulted``, which zeroes a correct block
without a mismatch, and one clears the valid bit of slot 3 before B binds, so B is answered as a
block with no key.

The 28 hangs are lost blocks (``u_control_a.busy`` ends a slot's block in copy A, which paces the
output) and stalls of the input port. A flip of the input buffer's key-0 read state (``count_a``,
``run_a``, ``run_b``, ``word_a``, ``return_a``, ``count_b``) or of ``expected`` or ``din_ready``
leaves a block that never becomes pending, and ``u_keystore.write_slot`` bit 2 in the first beat of
the slot 7 load starts a load of slot 3 that never ends, so B waits for ever. Only a reset ends
these stalls.

In 391 runs a later block was not correct after the alarm clear: 638 later blocks were faulted, 48
were not taken because of the stalls above, and 2 were wrong (the ``slot_valid`` failures). A
flipped tag, round, parity, nokey or bound of one sequencer copy is held until its slot loads
again, so the mismatch stays, the alarm comes back after the clear, and the next block of each
slot is faulted. Faults in the key port's write register and bank addresses during the loads of
slots 7 and 9 leave an inconsistent key, and the first block on that slot is faulted.

Not covered
-----------

- The register port, the entropy unit and the reset synchronizers, whose registers are listed as
  out of scope by the generator.
- Data registers, multi-bit faults, faults that last longer than one cycle, and faults at points
  other than the seven above (for example during seeding, or with only one slot busy).
- Faults on combinational nets and on the clock-gate enables before their latches, and timing of
  the netlist. The campaign runs on the RTL, so registers that synthesis might merge are not seen.
- Blocks with no key, cancelled loads and reloads of a slot in use during the fault.
- The rows of slots 7 and 9 read as zero in the simulation before their first load. A bank that
  holds an older key of the slot would turn more key store faults into wrong results, and the
  campaign does not try that.

Run 9: fault-campaign fixes and the setup miss
==============================================

Two RTL changes, committed together as bb53644, answer the two open misses of run 6: the 36
control faults of run 4 that left a wrong output without ``dout_fault``, and the setup miss at the
slow corner. The layout was then rebuilt with ``make finish`` and judged by the sign-off command's
slack check alone (``signoff run signoff/chirk_aes.toml --only slack``), and the campaign ran again
on the new RTL (``make fault-campaign``, 5 processes, 469 s).

Fault campaign
--------------

Each of run 4's failure groups had one register, gate or flag that decided alone what left the
port. The changes give each a second copy under the other control copy, or make it need both.

.. list-table::
   :header-rows: 1

   * - run 4 failure
     - change
   * - ``u_dout.sending``, ``dout_valid``, ``dout_beat``, ``dout_fault``
     - two beat sequencers, one started by each copy's capture; the port shows a beat when either
       sends, and ``dout_fault`` in any beat in which they disagree; the beat number is the OR of
       both, so that beat 0 shows only where both start a block
   * - ``u_check.valid_q``
     - valid, no-key and faulted flags held once for each sequencer
   * - buffer gates, and a second capture by one copy
     - each half and its check side share one copy's gated clock and load only when the other copy
       captures in the same cycle, so one copy alone changes nothing, and a missed capture leaves
       the check sides of different blocks
   * - ``u_keystore.slot_valid``
     - valid and loading bits held once for each set's lookup and compared; a load goes on while
       either copy says loading, and its writes stop only when both say valid

A block that arrives while the output sends one is itself a fault, and marks the rest of the block.
The campaign's judge now takes a block as a receiver does (``doc/interface.rst``): a block with
``dout_fault`` on any beat is discarded. A burst with no flagged beat that is not a correct block
of four beats in order still fails, as do stray beats without ``dout_fault``. Under run 4's judge,
which wanted the same ``dout_fault`` on all four beats, the first campaign on the new RTL had two
failures at the output point (copy A's ``sending`` and ``beat``), in which the port showed beat 0
from copy A while copy B still sent, and a clean burst of one or two beats was cut off. The OR of
the beat numbers removed both.

.. code-block:: text

   targets: 269 registers and gates, 1065 bits, 7 points, 7455 runs
   masked                 2440
   alarm only             2690
   detected               2299
   detected, no alarm       10
   hang                     16
   FAIL                      0
   later blocks not correct  413

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 4
     - run 9
   * - runs
     - 6741
     - 7455
   * - wrong without ``dout_fault``
     - 36
     - 0
   * - hangs
     - 28
     - 16
   * - detected without an alarm
     - 11
     - 10

The 16 hangs are all in the input buffer's key-0 read state (``run_a``, ``count_a``, ``run_b``,
``count_b``, ``return_a``, ``word_a``), in ``expected`` and ``din_ready``, and in one key store
write slot bit. Each leaves a block that never becomes pending, or a load that never ends, and only
a reset ends it. The ten runs detected without an alarm flip ``u_seq.faulted``, which zeroes a
correct block with no mismatch. A flipped valid or loading copy of the key store is held until the
slot loads again, so its mismatch, and ``alarm``, come back after ALARM_CLEAR until then.

Setup
-----

Run 6's failing path started at the single ``mix_slot`` register of each sequencer copy, which
selects between the two slots' state and round keys for 512 mux inputs a set. Its buffer tree took
1.0 ns before the first mux. The select is now held in sixteen register copies a set, one for each
byte position, written with ``mix_slot``'s next value and compared with the other set's copies. On
the new layout the worst path starts at one of these copies; its buffer tree takes 0.8 ns to 32
loads, because the copy sits near the sequencer and its loads spread along the state.

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 177 s
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
         chirk_aes:slack:setup/func/slow_1p08V_125C: remove the row
   figures: period_ns=6.45 setup_slack_ns=0.009033 hold_slack_ns=0.10837

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 9
   * - setup, slow corner (sign-off)
     - -0.065 ns
     - +0.009 ns
   * - setup, slow corner (flow, nominal RC)
     - +0.048 ns
     - +0.025 ns
   * - hold (sign-off)
     - +0.125 ns
     - +0.108 ns
   * - placement WNS
     - +0.066 ns
     - +0.195 ns
   * - synthesized cells
     - 79,862
     - 81,472
   * - flip-flops
     - 14,723
     - 14,827
   * - die
     - 2783.5 x 1856.0 um
     - 2796.5 x 1867.3 um

The margin of 9 ps is small. The path still runs from the state through ShiftRows, MixColumns and
the round key into a lane's XR register across the spine, with a single-drive mux cell
(``sg13g2_a22oi_1``) driving 84 fF at a slew of 1.1 ns. Loading XR from a registered copy of the
state's next value would remove that stage from the cycle, at the cost of 512 flip-flops and a
change of the load schedule, and was not made.

Routing
-------

With the larger netlist, every set of global-route layer adjustments left two gcell edges over the
adjustments' reduced capacity, beside the west edge of bank 5 and in the north macro channel, while
the router reported free tracks on both and the congestion report gave their usage as equal to
their capacity. The gate before detailed routing now counts only edges whose usage exceeds their
tracks (commit d0be573). Detailed routing then ended with 0 violations in 9 s.

Not checked in this run: everything but slack. The whole sign-off of this RTL is run 10.

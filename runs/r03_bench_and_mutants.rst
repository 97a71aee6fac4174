Run 3: testbench and mutants
============================

``signoff run signoff/chirk_aes.toml --only lock,design,bench,mutants`` on the RTL. All eleven
bench runs pass in 24 s together, with ``FIGURE block_interval_cycles 100`` from the workload run
and ``FIGURE latency_cycles 203`` from every run that measures it.

The first mutant run caught 25 of 30 mutants over all modules (85% needed) and 16 of 20 in control
logic. Two changes followed.

- The bench had no key load of one slot during a stream on another, so no key write ever met a
  scheduled read of its bank. The ``keyload`` run now makes one, and it catches the mutant that
  drops the key store's read-conflict test (the write was then counted as done while the read took
  the bank).
- A survivor that showed only with ``test_mode`` at 1 on a clock gate's test pin was set aside once
  the configuration held ``test_mode`` at 0 under ``[[inserted]]``, as it is in functional operation.
  The scan shift simulation is the test of that pin, and it is not written yet.

After them, 26 of 30 and 16 of 20 were caught, and the check passed.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 279 s
   note: survivor 6 (all): rtl/chirk_keystream.sv:47: ... state_q[254] stuck at 0 in 'stream_next[i] = ...'
   note: survivor 20 (all): rtl/chirk_rst_sync.sv:22: ... test_mode stuck at 1 ... u_regs.u_cfg_reset.u_rst_sync
   note: survivor 23 (all): rtl/chirk_sram_256x32.sv:13: u_entropy.u_pool.u_pool.write inverted in 'enable & write'
   note: survivor 32 (all): rtl/chirk_keystream.sv:47: 'stream_next[i] = ...' stuck at 0

The survivors that remain are listed as weaknesses of the bench. Four change only the randomness
(two keystream output bits, the pool's write enable and the FIFO's word index), which the bench
cannot see at the ports because every result is checked after unmasking. One bypasses the cfg_clk
reset synchronizer's release, which changes the first access after ``cfg_rst_n`` by two cycles that
the specification does not fix. The other three are a saturating counter's top bit, a clock enable
that only saves power, and a lane tag bit whose stale write rewrites a value already held.

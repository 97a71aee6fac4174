Run 28: the key store binding mend, and releases 1.3 and 2.1 as new layouts
===========================================================================

A bug report against releases 1.2 and 2.0 gave a case in which ``key_ready`` rose in the fourth
cycle after a key beat instead of the third: a block with no key entered a slot in the cycle after
its last beat, as an admitted block of another tag left that slot, and a key beat of the entering
block's tag was taken in the cycle of the last beat. In that load cycle the slot's entry of the key
store binding (``rtl/chirk_seq.sv``) took the leaving block's admitted bit with the entering block's
tag, so ``bound_hit`` held the write for a cycle. ``binding/rtl.patch`` makes each slot entry give
only the block in the slot. The input buffer's entry already gives the entering block through its
load cycle, and it clears its bound bit and takes its tag at the same edge, so it needed no change.

Both laid-out grades carry the changed RTL, so each was built again from synthesis in the working
checkout: release 1.3 at 155 MHz with 1.0's flow and outline, and release 2.1 at 170 MHz with 2.0's
settings and outline. The ECO layouts of 1.1 and 1.2 are no longer built.

The bench case
--------------

The case went in as ``binding/tb.patch``, written from the report and the interface documents, not
from the mend. Its first form, a run of its own, failed the sign-off's design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/runs: 13 runs (at most 12)

The five hand-overs now end the ``keyload`` run. Each puts two keyed blocks in both slots, a block
with no key behind them with beats 0 to 2 taken, and a load of that block's empty slot whose round 5
beat 2 is held back and offered from two cycles before the block's last beat to two cycles after it.
Each hand-over fails with ``hand-over not built`` when the cycles, the load or the bank schedule are
not as planned, and ten copies of the bench with one change each were seen to fail there.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``keyload`` run
   * - release 1.2 (6.45 ns)
     - BENCH FAIL: ``key_ready low in cycle 7868, the third cycle after a key beat of slot 5 taken in
       cycle 7865``, and the same at offset -1 on slot 6; offsets -2, 1 and 2 pass
   * - release 2.0's RTL (5.88 ns)
     - BENCH FAIL at offsets 0 and -1
   * - with the mend, 6.45 and 5.88 ns
     - BENCH PASS, and the other eleven runs pass

``grade-binding-selftest`` runs ``keyload`` on each grade's RTL with ``binding/rtl.patch`` reversed
and passes only on BENCH FAIL with a late ``key_ready`` (2 lines on each grade). The alarm cause
bench passes on both grades and fails on its six wrong RTLs.

Layouts
-------

Timing below is the flow's at the slow corner, which reads the restricted cell views.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - stage reached
     - worst setup (ns)
     - what failed
   * - 155-a
     - synthesis at 6.45 ns (81,556 cells), 1.0's settings and outline, the alarm's copies beside
       their pin
     - final
     - placed +0.084, global route -0.023, after repair +0.027, final +0.076, hold +0.057
     - nothing
   * - 170-a
     - synthesis at 5.88 ns (81,847 cells), 2.0's settings, the outline from the new netlist
     - floorplan
     - not judged
     - the die came out 0.96 um narrower than 2.0's, so the outline was fixed at 2.0's
   * - 170-b
     - 2.0's outline, channels of 130 um
     - global route
     - placed +0.088
     - 1, 14 and 14 gcell edges over capacity at the three adjustment sets, at the pin edge of bank 5
       and at the mouth of the south band's east gap, where the channel is full of bank registers
       and late clock cells
   * - 170-c
     - channels of 140 um
     - global route
     - -0.254, after repair -0.847 (TNS -0.883)
     - the incremental route after repair rerouted around an overflow of 2,138 and took the net of a
       read mux gate (``sg13g2_a22oi_1`` in the channel, its load over the macro row) around the
       row: 0.20 pF, 2.53 ns slew, into ``u_keystore.rd_data_a[34]``
   * - 170-d
     - channels of 150 um
     - final
     - placed +0.121, global route -0.205, after repair +0.180, final +0.114, hold +0.052
     - nothing

The 150 um route passed at the third adjustment set (Metal2 and Metal3 at 0.2) after 1 and 6 edges
over at the first two, and its incremental route after repair rerouted around an overflow of 992,
against 2,138 at 140 um. The spine, whose height the fixed outline pays for the wider channels, did
not congest. A trial of 170-d in a folder of its own gave the same timing as the run in the grade's
folder. 2.0's late group is kept as it was (a ``sg13g2_dlygate4sd3_1`` and a ``sg13g2_buf_4`` on each
leaf), now on 101 leaves.

Sign-off in the working checkout
--------------------------------

``make -j2 GRADE=155 grade-signoff`` and then ``make -j2 GRADE=170 grade-signoff`` ran in the
working checkout, with ``--record``.

.. code-block:: text

   SIGNOFF PASS chirk_aes_155: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chirk_aes_170: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 2.1
     - 2.0 (run 27)
   * - setup, slow corner (ns)
     - +0.2105
     - +0.2478
     - +0.1637
   * - hold, fast corner (ns)
     - +0.0691
     - +0.0788
     - +0.0959
   * - worst slew, slow corner (ns)
     - 0.6771
     - 0.7361
     - 0.7431
   * - power, typical corner (mW)
     - 162.97
     - 191.76
     - 187.91
   * - late group offset, slow and fast (ns)
     -
     - 0.808, 0.355
     - 0.789, 0.340

On 1.3 the RTL fault campaign passed its 7,469 runs, and the project's checks passed until the scan
share self-test failed one of its three cases:

.. code-block:: text

   self-test behind: u_lane[7].u_lane.x_a[34]$_DFFE_PP_ (a0, scan_in[5]) and
     u_check.alarm_cause[0]$_DFF_PP0_ (none/compare, scan_in[21]) trade places
   JOIN scan_in[5]: u_lane[7].u_lane.x_a[7]$_DFFE_PP_ (a0) -> u_check.alarm_cause[0]$_DFF_PP0_
   JOIN scan_in[21]: u_lane[7].u_lane.x_a[34]$_DFFE_PP_ (a0) -> u_check.alarm_b$_DFF_PP0_
   self-test behind: MISSED, the check reported 1 of the 1 joining links made by the swap and 1 others

In 1.3's chains cause bit 0 stands in front of ``u_check.alarm_b``, whose D cone holds both set-A
shares, so the swap made two joining links and the check found both. The self-test expected only
the first. It now expects the second too where the flip-flop after the cause bit has a mixed cone
that holds ``a1``, and it passes on 1.3 with 4, 2 and 2 links in its three cases. On 2.1 the
project's checks, both fault campaigns (7,469 RTL runs and 5,474 netlist runs, none in a failing
class) and the campaigns' self-tests passed; its views were not made, since the make was stopped
after a comment change in the grade's settings made it lay the grade out again.

Under ``make -j2`` the sign-off run and the grade's sub-make made the grade's copy of the sources
at once, and the design file got the copy's path twice (the sign-off's gatesim found no bench), so
``grade-built`` now makes the copy before its sub-make starts.

The pin placer chooses the pins' places on their edges from the netlist, so the fixed outlines keep
the footprints of 1.0 and 2.0 but not their pin places: 540 of 1.3's 593 pins stand elsewhere than
in 1.0's layout, and 416 of 2.1's elsewhere than in 2.0's floorplan, rebuilt at commit a60fd70.

The working checkout's final DEFs of both grades are byte-identical to those of run 29's clean
clone, so the figures above are also the release's. Release 1.3's netlist fault campaign, the
views and the pictures of both grades, and release 1.0's sign-off were left to run 29.

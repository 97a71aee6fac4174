Run 20: sign-off of release 1.1 with the lock and the record compared
=====================================================================

Run 19's clone stood outside the folder that holds the lock and wrote the record instead of
comparing it. ``make eco-signoff-run`` in the working checkout at commit 9ed5038, beside the lock
folder, ran the whole sign-off of ``chirk_aes_eco`` once more on the same layout (routed DEF
``895c1203...``; make reran only the match stage, whose plan was unchanged), in 26 minutes at -j 12:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        39 of 39 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chirk_aes_eco: 31 passed; not applicable: rebuilt, levels, faults

The lock matched and all 19 figures agreed with the rows that run 19 recorded: setup +0.2326 ns,
hold +0.0860 ns, 550 cells added and 346 nets rerouted. The mutant survivors were 7, 92 and 93 again
(29 of 30, 18 of 20). The final CI rehearsal, on a clean clone of commit 9ed5038 with an empty
HOME and nothing else running, passed all 25 targets in 34.8 minutes.

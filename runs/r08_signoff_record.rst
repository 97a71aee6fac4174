Run 8: sign-off with the record of figures
==========================================

The whole sign-off ran again on the layout of run 6 (the commits in between changed no input of
the layout), with ``--record``, which wrote ``runs/signoff.csv`` from the run's figures. The
sign-off command generates that file, and later runs compare their main figures with it. The
results equal run 6's, and the only failing check is setup at the slow corner, -0.0652 ns on the
same path. With ``signoff/pending`` listing that item, the verdict is SIGNOFF OPEN.

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 249 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL chirk_aes (not signed off): 27 passed; failed: slack

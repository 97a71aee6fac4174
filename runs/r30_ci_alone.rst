Run 30: CI timed alone
======================

A clean clone of commit e88c650, with an empty HOME and an empty build folder, ran ``.ci/run``
with nothing else on the 15 cores. It took 31 min 32 s (real; 275 min user) and ended with exit 0:

.. code-block:: text

   test: 29 passed, 0 failed

This is the time that run 29 left unmeasured: CI builds 1.0's layout and the layouts of both grades
(1.3 and 2.1) side by side, and run 29 timed it at 95 min 19 s while the release sign-off shared
the cores. The commit differs from 6ed5818 in documents and records only, so the layouts are those
of run 29.

The routed-design checks of the three designs (sign-off command, ``--only placement, macros, grid,
routing, antenna, slack``) passed and gave:

.. list-table::
   :header-rows: 1

   * - design
     - period (ns)
     - setup (ns)
     - hold (ns)
     - cell area (mm2)
   * - ``chirk_aes`` (1.0)
     - 6.45
     - +0.2326
     - +0.0859
     - 2.001
   * - ``chirk_aes_155`` (1.3)
     - 6.45
     - +0.2105
     - +0.0691
     - 1.997
   * - ``chirk_aes_170`` (2.1)
     - 5.88
     - +0.2478
     - +0.0788
     - 2.029

1.0's netlist and final DEF matched run 24's digests, and the digest self-test failed on a moved
component, a missing file and an unread line, as it must. The final netlists of 1.0 and of both
grades were proved equivalent to their RTL.

Not checked in this run
-----------------------

This run is CI only, not a whole sign-off: DRC, LVS, power, IR drop, the corners and the fault
campaigns were not run. The sign-off of these layouts is run 29's.

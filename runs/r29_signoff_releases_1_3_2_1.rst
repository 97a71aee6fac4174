Run 29: the whole sign-off of releases 1.3 and 2.1 from a clean clone
=====================================================================

A clean clone of commit 6ed5818 beside the lock folder, with an empty build folder and an empty
HOME, ran ``make -k -j3 signoff SIGNOFF_RUN_ARGS=--record``. It took 228 minutes, on cores shared
with the CI rehearsal below and with run 28's last checks, and make ran to its last line (exit 0). The commit holds the binding mend, both grades and every script of run 28; the commits after
it change documents and records only.

.. code-block:: text

   SIGNOFF PASS chirk_aes_155: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chirk_aes_170: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chirk_aes: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock was compared in all three. The rewritten ``runs/signoff.csv`` holds the same rows of
``chirk_aes_155`` and ``chirk_aes_170`` as run 28 wrote in the working checkout, and ``chirk_aes``'s
rows unchanged. Release 1.0's final DEF is run 24's (``f9bbef82...``) and its views matched run 24's
digests.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - 1.3, ``chirk_aes_155``
     - 2.1, ``chirk_aes_170``
     - 1.0, ``chirk_aes``
   * - setup, slow corner (ns)
     - +0.2105
     - +0.2478
     - +0.2326
   * - hold, fast corner (ns)
     - +0.0691
     - +0.0788
     - +0.0859
   * - worst slew, slow corner (ns)
     - 0.6771
     - 0.7361
     - 0.7047
   * - power, typical corner (mW)
     - 162.97
     - 191.76
     - 164.87
   * - static IR drop, worst rail
     - 0.18%
     - 0.23%
     - 0.27%
   * - synthesized cells
     - 81,556
     - 81,847
     - 81,679
   * - routed utilization (floorplan check)
     - 62.16%
     - 62.05%
     - 62.24%
   * - final DEF (SHA-256)
     - 00192e8e...
     - 62505a62...
     - f9bbef82..., as released

The same make ran, on each of the three designs, the equivalence of the final netlist with its RTL,
the cell audit, the control copies, the floorplan check, the clock report, the four-state run, the
scan shift through all 29 chains, the cone check, the scan share check and its self-test, and the
hand-off views with their checks and self-test. All passed, the scan share self-test on each grade
with its case of a share flip-flop behind cause bit 0, and release 1.0's views matched run 24's
digests (``check-digests: PASS, 16 files``). On each grade it also ran the alarm cause bench and its
six wrong RTLs, which it caught.

.. list-table:: Fault campaigns, no run in a failing class
   :header-rows: 1

   * - design
     - RTL runs
     - final netlist runs
   * - 1.0
     - 7,455
     - 5,474
   * - 1.3
     - 7,469
     - 5,474
   * - 2.1
     - 7,469
     - 5,474

The self-tests of the grades' netlist campaigns failed as they must, with ``dout_fault`` tied low in
each netlist (4 runs judged FAIL), and so did 1.0's in the CI rehearsal.

The mutant check caught 28 of the 30 mutants of the whole draw on each grade, and 18 (1.3) and 19
(2.1) of the 20 in control logic. Mutants 2 and 7 survive on both, 93 on both and 92 on 1.3. Run 28
had 7, 32, 92 and 93 on 1.3 and 7, 32 and 93 on 2.1: which mutants survive changes with the proofs
that the check settles.

CI
--

A clean clone of 6ed5818 with an empty HOME ran ``.ci/run`` while this run was under way:
``test: 29 passed, 0 failed`` in 95 min 19 s. The release run's sign-off runs (``-j 12``) and
fault campaigns shared the 15 cores, with a load average of 18 to 28, so the figure is far above
what CI takes alone, which was not measured. The two grades' tests ran beside 1.0's, each through
the flow, the routed-design checks and the final equivalence, and 1.0's netlist and DEF matched
their digests. All three final DEFs equal those of this run.

Not checked in this run
-----------------------

As in run 27: the kit's extra and density DRC rules, the inside of the SRAMs and glitch power. The
layouts of 1.1, 1.2 and 2.0 were not built.

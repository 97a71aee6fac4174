Run 25: release 1.2's routed layout timed at 5.88 ns, the 170 MHz grade's first timing
======================================================================================

The 170 MHz grade keeps release 1.2's function and cycle counts and runs ``core_clk`` at 5.88 ns
instead of 6.45 ns. Its constraints, ``constraints/func_170.sdc``, differ from
``constraints/func.sdc`` in ``core_period`` alone, so the crossing and reset bounds that are set
to one period shrink with it, while the port budgets stay at their values in ns. This run times
release 1.2's final layout, unchanged, against the grade's constraints and sorts every failing
setup endpoint by path class. Nothing of the grade was built for it.

Method
------

The database is release 1.2's final layout, ``build/metal/layout/6_final.odb`` (final DEF
``e0eff898...``), from the build folder of the working checkout at commit aaa97ad. The parasitics
are the sign-off's own extraction of that layout in ``build/signoff/chirk_aes_metal/parasitics``,
the files that the sign-off of run 24 read. They are already scaled to their corner, so each is
read once with ``read_spef -corner``.

``flow/period_timing.tcl`` reads the database, the libraries of both corners and the two SPEF
files, and stops if a driver of a loaded net has no parasitics (433 drivers lack them, all of them
free spare outputs or unread ports). It reads the constraints once, on the extracted wires, since
the port budgets take the mean clock arrival when they are read. The functional mode is timed at
the slow corner alone (``func_slow``), as the sign-off times it, because the reference pin of the
port budgets is chosen over every corner of a mode. ``shift_slow`` and ``shift_fast`` come with
it. For every scene the script lists the worst path of each endpoint under the threshold (0 ns)
in ``failing_endpoints.tsv``, with its startpoint, slack, kind, path group and clocks, and writes
the 20 worst paths of each path group and the full report of every failing path.

Three checks compare the table with the timer before it is written:

- every endpoint of the timer under the threshold has a row, and every row is such an endpoint;
- at 0 ns the rows match the timer's count of violating endpoints;
- at 0 ns the rows of each scene add up to the timer's total negative slack.

The timer also lists the inputs of two reset muxes (``_072249_/A0`` and ``_072250_/A0``) as
endpoints and gives them the slack of the recovery paths that pass them. Such a pin is accepted
only where a path through it has exactly its slack. The first form of the check had no such
case, and it stopped on these two pins at a threshold of 2.6 ns.

``scripts/path_classes.py`` sorts the rows into classes by the names of the RTL units and ports.
A path that fits no class stops it, and so does a line that it cannot parse. Register paths that
fit no named class go to a class named by their start and end units. Each endpoint is counted once,
under its worst path, so the ``din_data`` paths, which end at the beat registers behind the
``din_beat`` decode, are counted with ``din_beat``.

.. code-block:: text

   PERIOD_DB=build/metal/layout/6_final.odb \
   PERIOD_SPEF_SLOW=build/signoff/chirk_aes_metal/parasitics/slow_1p08V_125C.spef \
   PERIOD_SPEF_FAST=build/signoff/chirk_aes_metal/parasitics/fast_1p32V_m40C.spef \
   PERIOD_SDC=constraints/func_170.sdc PERIOD_OUT=OUT \
   LAYOUT_LIB_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2/lib \
     $(PNR_RUN) flow/period_timing.tcl > OUT/period_timing.log 2>&1
   $(LAYOUT_PYTHON) scripts/path_classes.py OUT/failing_endpoints.tsv --out OUT/classes.tsv

The same command ran with ``constraints/func.sdc`` for the comparison with the sign-off, and both
ran again without ``LAYOUT_LIB_DIR``, on the restricted views in ``build/lib``. Each run took 34 to
50 s at 4 threads and 4.5 GB, most of it in reading the constraints.

Library views
-------------

Run with ``constraints/func.sdc`` on the restricted views, the script found +0.139 ns, where the
sign-off found +0.2326 ns. The difference is in the cell views. The restricted views are the kit's
Liberty files, whose input pins carry capacitance ranges above their nominal values (the falling
input of ``sg13g2_inv_8``: 20.7 fF nominal, up to 24.1 fF), and the timer takes the top of the
range on these paths (the net of ``input31903`` reads 24.6 fF, against the sign-off's 21.1 fF).
The sign-off's figures match the kit's views in the flow platform's folder
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``), where the ranges are closed to the nominal values and
some delay tables differ as well. On those views the script comes within 4 ps of the sign-off, so
the grade's figures below are taken on them. The restricted views give the flow's
own reading, which is up to 114 ps more pessimistic than the sign-off on port paths and 32 ps on
the SRAM reads.

The flow's stages read the restricted views too, and the finish stage of 1.2 reported +0.143 ns on
its own extraction. This is the likely cause of the rest of the gap that run 16 recorded between
the flow's +0.160 ns and the sign-off's +0.233 ns, which was not rerun here.

Failing endpoints at 5.88 ns
----------------------------

.. list-table:: Failing setup endpoints of release 1.2's layout at 5.88 ns, func_slow
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
     - TNS (ns)
     - endpoints, restricted views
     - worst (ns), restricted views
     - TNS (ns), restricted views
   * - SRAM read into the bank and pool registers
     - 517
     - -0.3411
     - -40.049
     - 534
     - -0.3693
     - -54.221
   * - inputs ``din_valid``, ``din_beat``
     - 365
     - -0.3175
     - -35.445
     - 491
     - -0.4312
     - -84.662
   * - outputs ``alarm``, ``din_ready``, ``key_ready``
     - 1
     - -0.1928
     - -0.193
     - 1
     - -0.2998
     - -0.300
   * - other: ``u_dout`` to ``u_dout``
     - 0
     -
     - 0
     - 6
     - -0.0672
     - -0.192
   * - the 15 other classes
     - 0
     -
     - 0
     - 0
     -
     - 0
   * - all (WNS, TNS)
     - 883
     - -0.3411
     - -75.687
     - 1,032
     - -0.4312
     - -139.375

The 883 failing endpoints are 2.3% of the timer's 39,239 setup endpoints. The shift scenes have no
failing endpoint (worst +20.393 ns). The SRAM class is every bit of banks 0, 1, 3, 4, 6, 7, 9 and
10 (512), two bits of bank 8, one each of banks 2 and 5, and one bit of the pool's reseed
register. The input class is 300 endpoints behind ``din_beat[0]`` and 65 behind ``din_beat[1]``:
359 beat registers, four tag registers, ``nokey_b`` and ``blk_pending``.

The worst path of each failing class, on the platform's views:

.. code-block:: text

   SRAM read, -0.3411 ns: the macro's clock-to-output takes 5.469 of the 5.88 ns, and the macro's
   clock arrives 0.18 ns later than the register's
                    0.0432    0.0005    2.0670 ^ u_keystore.u_bank[4].u_sram.u_macro/A_CLK
     1    0.0146    0.0934    5.4686    7.5356 ^ u_keystore.u_bank[4].u_sram.u_macro/A_DOUT[39]
                    0.0918    0.0199    7.7005 ^ u_keystore.u_bank[4].bank_word[39]$_DFF_P_/D
                    0.0799    0.0063    7.7644 ^ u_keystore.u_bank[4].bank_word[39]$_DFF_P_/CLK
                             -0.3309    7.3595   library setup time

   din_beat, -0.3175 ns: the 2.9 ns input budget, then 2.56 ns through the beat decode
                              2.9000    4.9652 v input external delay
     1    0.0211    0.0714    0.1461    5.1161 v input31903/X (sg13g2_buf_2)
     1    0.0105    0.0809    0.3454    6.2781 v _101762_/X (sg13g2_or3_2)
                    0.0459    0.0003    7.5273 ^ u_din.beat_data[435]$_DFF_P_/D (sg13g2_sdfrbpq_2)

   alarm, -0.1928 ns: the 3.2 ns output budget, and 0.79 ns in the vote's nand2 at 148 fF
     3    0.0186    0.0899    0.4338    2.5551 v u_check.alarm$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
     3    0.1478    0.7472    0.7900    3.7111 v eco_vote_12/Y (sg13g2_nand2_2)
                    0.0667    0.0012    4.6241 v alarm (out)
                             -3.2000    4.4313   output external delay

The pool's worst bit (``reseed_data[15]``, -0.2333 ns) is the same kind of path, with the
256x32 macro's clock-to-output of 5.430 ns. On the restricted views six bits of the output
register (``u_dout.dout_data``) fail too, by at most 0.067 ns, on the path from the compared
buffer ``left_q[47]`` through the output select's buffer chain. On the platform's views the same
path has +0.052 ns.

The same run with the threshold at 20 ns classified all 37,020 endpoints under it without a stop.
The closest of the passing classes at 5.88 ns:

.. list-table:: Worst slack of classes that pass at 5.88 ns (platform's views)
   :header-rows: 1

   * - class
     - worst (ns)
   * - other: ``u_dout`` to ``u_dout``
     - +0.052
   * - input ``key_valid``
     - +0.112
   * - outputs ``dout_*``
     - +0.177
   * - other: ``u_seq`` to ``u_lane``
     - +0.270
   * - lanes, linear layer and key adder
     - +0.787
   * - reset release into the registers (recovery)
     - +1.316
   * - ``core_rst_n`` bound
     - +1.937
   * - crossing bounds
     - +3.613

Comparison with the sign-off at 6.45 ns
---------------------------------------

With ``constraints/func.sdc`` no endpoint fails, and the worst setup is +0.2289 ns on the
platform's views, 3.7 ps under the sign-off's +0.2326 ns on the same path. The 22 paths of the
sign-off's report that the script's report also holds come within 0.1 to 3.7 ps of the sign-off's
figures, always lower.

.. list-table:: Setup slack at 6.45 ns (ns)
   :header-rows: 1

   * - path
     - sign-off
     - this script
     - restricted views
   * - ``u_bank[4].u_sram`` to ``bank_word[39]``
     - +0.2326
     - +0.2289
     - +0.2007
   * - ``u_bank[4].u_sram`` to ``bank_word[29]``
     - +0.2517
     - +0.2504
     - +0.2236
   * - ``din_beat[0]`` to ``beat_data[435]``
     - +0.2526
     - +0.2525
     - +0.1388
   * - ``u_rst_sync.stage2`` to ``state_q[173]`` (recovery)
     - +1.8867
     - +1.8859
     - +1.8310
   * - ``core_rst_n`` to ``_072249_/A1`` (bound)
     - +2.7093
     - +2.7084
     - +2.6770
   * - ``cfg_req`` to ``request_toggle``
     - +8.2212
     - +8.2205
     - +8.1213
   * - ``trng_valid`` to ``words[238]``
     - +19.5344
     - +19.5342
     - +19.4275

The 3.7 ps on the SRAM reads are the router's timer: it puts 0.093 ns of slew on the macro's output
pin where the sign-off has 0.082 ns. The same commands in OpenROAD, on the final DEF with the
platform's cell views, gave the sign-off's slacks exactly. The router reports the ``core_rst_n``
bounds into the synchronizers' reset pins in the asynchronous group, where the sign-off reports
them as path delays, so three of the sign-off's 25 paths are not among the script's 20 worst of
their group. Their slack in the table at 5.88 ns is +1.937 ns, which is the sign-off's +2.5074 ns
less the 0.57 ns of the shorter period, to within 1 ps.

Checks seen to fail
-------------------

- The script stopped on the sign-off's SPEF files of release 1.1, read on the 1.2 database
  (``driver _132779_/X of a loaded net has no parasitics``), and on a missing ``PERIOD_DB``.
- ``python3 scripts/path_classes.py --selftest`` passes: one made-up row of each of the 18 named
  classes and one of an "other" class come out one each, and a row with a field missing, a slack
  that is no number, a register path outside every unit and a bound from no crossing register each
  stop the script. On a copy of the script with ``din_tag`` put into the ``din_data`` class the
  self-test failed (``class din_data has 2 rows, not 1``).
- The script exits 1 on the 5.88 ns table with a row of three fields appended.

Not checked
-----------

- Hold was not judged, and the functional mode was not timed at the fast corner.
- Slew, capacitance and the other electrical checks were not run, nor the sign-off command at
  5.88 ns.
- Only the sign-off's extraction was read. The flow's own extraction of 1.2 was not timed at
  5.88 ns.

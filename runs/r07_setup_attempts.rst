Run 7: two attempts at the setup miss
=====================================

Both attempts were made from clean clones of commit d0f08ec with the change applied, and both were
reverted.

.. list-table::
   :header-rows: 1

   * - attempt
     - reasoning
     - result
   * - repair after the tree and after routing with a setup margin of 0.15 ns
     - sign-off reads the path 0.11 ns worse than the flow, so the flow should aim that far above zero
     - the flow ended at +0.014 ns (worse than the +0.048 ns without it), so the repair did not
       converge on this path, and sign-off would read it below zero
   * - ``repair_design -max_wire_length`` at 400 um (placement and routing) and at 600 um
       (placement alone)
     - the slow stages are long nets behind single-drive XOR cells, which only buffering speeds up
     - at 400 um the buffers added after global routing left 15 gcell edges over capacity, and at
       600 um every set of layer adjustments left edges over capacity before detailed routing

A third attempt is still to be made, and the miss stands in ``signoff/pending``. The cause lies in
the RTL's structure: one select register of each copy steers 256 bytes of the state into the
lanes' load. Registering a copy of the slot select for each group of lanes, or loading XR one cycle
later from the registered state, would shorten the path at its source. The latter moves the
refresh of XR into a cycle in which the lane has time, and it must keep the four-cycle product loop
and the latency.

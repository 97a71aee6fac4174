Run 5: first route from a clean build
=====================================

The clock tree, routing and finishing stages ran from a clean clone of commit 4af5d7e, after the
key store's write decision had moved into each bank. The build stopped before detailed routing,
as the flow is written to do, because global routing left gcell edges over capacity under each of
its three sets of layer adjustments.

.. code-block:: text

   global route with Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.0 TopMetal1 0.0: 1 gcell edges over capacity
   global route with Metal2 0.45 Metal3 0.4 Metal4 0.1 Metal5 0.0 TopMetal1 0.0: 1 gcell edges over capacity
   global route with Metal2 0.2 Metal3 0.2 Metal4 0.0 Metal5 0.0 TopMetal1 0.0: 1 gcell edges over capacity
   violation type: Horizontal congestion ... u_keystore.u_bank[8].access_data, u_keystore.u_bank[8].bank_word ...
   comment: capacity:19 usage:20 congestion:1
   bbox = (770.4000, 172.8000) - (777.6000, 180.0000)

The one edge lies in the channel between the two rows of the south band, at its mouth beside
bank 8 and the west gap column. Bank 8's request and output registers sit in that channel, and
their nets and the register port's data leave it there. The channel was 80 um. At 96 um
(commit 3b78251) the first set of adjustments routed with no overflow, and the spine lost 32 um of
height, which it has to spare. The earlier route (on the netlist before the key store's change)
had routed at 80 um, so the margin there was one track.

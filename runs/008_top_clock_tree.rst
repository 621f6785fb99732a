008: first clock trees of the top
=================================

The clock-tree stage of the top (``flow/scaup_emb/cts.tcl``) was run on the
placed top of run 007, with slice views written from the slice's own
clock-tree database, since the routed slice did not exist yet. The stage
does not complete: hold repair overfills the west lane bands and the
legalizer stops.

.. list-table:: Top clock-tree attempts (SS unless stated, ps)
   :header-rows: 1

   * - attempt
     - tree
     - latency
     - spread
     - result
   * - 1
     - stock tree builder, slice views from placement
     - -
     - -
     - 12,393 delay buffers, stopped: the placed slice's clock pin has
       4,387 fF and a clock tree path of 3,033 ps in its view
   * - 2
     - stock tree builder, slice views from the slice's tree
     - 1,662 to 2,426
     - 764
     - setup -1,875, hold -677 before repair, stopped
   * - 3
     - as 2, clusters of 20 within 50 um, 80 um between buffers
     - 652 to 1,741
     - 1,089
     - stopped
   * - 4
     - own trunk: south buffer, island centre, a buffer at each island
       corner for its two slices, register branches for the island, the
       west lanes and the east channel; delay chains at the branch roots
       balance each branch's mean arrival to the slices' registers
     - branch means 1,039 to 1,056
     - island branch 352 to 1,408
     - 14,796 hold buffers, DPL-0036 in lane 1
   * - 5
     - as 4, island in four quadrant branches, the BIST clock gate on a
       branch of its own
     - branch means 910 to 928
     - quadrants 110 to 260, west 51, east 55
     - setup -724, hold -195 before repair; 10,380 hold buffers,
       DPL-0036 in lane 1
   * - 6
     - as 5, island in a 3 x 3 grid of branches, each rooted at the centre
       of its sinks
     - branch means 899 to 915
     - island branches 20 to 290, west 51
     - setup -376, hold -261 before repair (stopped before repair)
   * - 7
     - as 6, balanced on the early arrivals at FF with the slice's fast
       view
     - branch means 542 to 553 at FF
     - island branches 18 to 208 at FF
     - setup -434 (SS), hold -254 (FF) before repair (stopped)

.. code-block:: text

   balanced island_ne   1530 sinks, mean   912.0, min   762.9, max  1021.5 ps
   balanced west        3688 sinks, mean   916.2, min   898.4, max   949.6 ps
   balanced corner_sw      2 sinks, mean   614.4, min   611.5, max   617.3 ps
   Tree built, before repair (ps)
     slow setup WNS   -724.0  TNS  -150151.6  hold WNS   -194.6  TNS   -73846.0
     fast setup WNS   -112.3  TNS     -495.6  hold WNS   -174.0  TNS   -99548.3
   [INFO RSZ-0032] Inserted 10380 hold buffers.
   [ERROR DPL-0036] Detailed placement failed.

Diagnosis:

* The stock tree builder balances the slices' clock pins against their
  views' insertion delay (258 to 363 ps at SS in the slice's own tree) and
  grows one register tree over the west channel, the island and the east
  channel, whose sinks it cannot cluster well around the slices.
* With the trunk placed by the stage, the west and east branches come out
  within about 50 ps, but the island's quadrant trees spread over 110 to
  260 ps, and the whole tree sits near 1 ns at SS, so 5% OCV alone costs
  about 100 ps on every crossing between branches.
* The balance holds at SS only. The west branch carries a 230 um clock
  wire across the west column, whose delay does not shrink at FF as the
  delay chains do, so hold at FF fails between the branches and the
  slices. The hold buffers then overfill the 12 um lane bands.
* The worst setup paths are timed only because the flow leaves
  ``test_mode`` free: ``rst_n`` through the reset bypass to every reset
  register, one cycle from the pin. The constraint on ``rst_n`` and
  ``trst_n`` had followed the tree's latency with its input delay; it now
  ties them to their clock pins, so that the one-cycle bound counts from
  the port.

The hold misses before repair fall mostly on the west lanes' input ports
(1,100 endpoints from ``lookup_*``, ``pooled_ready`` and ``row_data``) and
inside the hub (about 600), where the island branches spread widest. The
sign-off's clock check wants the registers on port paths within 5% of the
period of the mean arrival at every corner, so the west and east branches
must track the island at SS and FF alike.

A global route of the placed top, to count the wires across the west
column (R11) ahead of a finished tree, was also run (``groute.tcl`` on the
placed database, 4 threads, the unbuffered ``clk`` net of 7,394 pins routed
as a signal). After pin access it spent 75 minutes in 21 of its 30 extra
iterations without clearing the overflow and was stopped, so the
congestion across the west column is still not measured.

Next: a shallower tree shared further down, the island branch split so
that the tree builder sees compact sink groups, and balance judged at both
corners; the slice's own spread of 105 ps already exceeds the 100 ps
budget through the hierarchy and must shrink in the slice's tree. Not run:
global route, routing, GDS and sign-off of the top.

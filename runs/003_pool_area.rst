003: pooling area
=================

The slice's first synthesis in the flow (``make slice-synth``) gave 89,404
cells and 16,387 um2 with its macros, against a size bar of 75,000 logic
cells. ``emb_pool`` was the largest unit at 27,116 cells and 4,160 um2. Most of
it was two wide selects: every adder lane read its operand over all K sets and
all eight element positions, and the pooled output read over every set and
every pair of elements.

Fix. Each accumulator set is now a ring of 32/``POOL_LANES`` groups behind one
clock gate. A write-back shifts the ring by one group, so after a row time
the set is back in place, every accumulator flop has one fixed data source,
and the adder reads through a K x 4 one-hot select (the four positions cover
the adder's four stages). The pooled output always reads position 0. Odd ring
positions hold inverted data, because the only scan flop gives QN and a plain
ring would need an inverter after every flop.

.. list-table:: ``emb_pool`` with adders and pooled output, Yosys and ABC on RVT cells at SS
   :header-rows: 1

   * - POOL_LANES, K
     - version
     - cells
     - flops
     - area (um2)
   * - 4, 6
     - before
     - 24,582
     - 7,902
     - 4,274.6
   * - 4, 6
     - after
     - 18,788
     - 7,689
     - 3,367.6
   * - 8, 8
     - before
     - 32,764
     - 10,215
     - 5,598.5
   * - 8, 8
     - after
     - 31,856
     - 10,215
     - 5,203.2

In the flow's own slice synthesis, ``emb_pool`` without its adders went from
27,116 cells (4,160 um2) to 14,430 cells (2,720 um2), and the slice from
89,404 cells (16,387 um2) to 78,322 (15,101 um2). The slice figure also holds
other changes that were in the tree at the time, so only the pool's figures
compare cleanly.

All twelve bench logs were identical with and without the change (the runs
that failed then failed the same way, for reasons outside pooling).

Not checked: timing and hold of the rings, and their power. A set that pools
a row now clocks all its 1,024 flops every cycle of that row, where before only
the group written toggled.

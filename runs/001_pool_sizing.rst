001: sizing pooling (POOL_LANES and K)
=====================================

The hub and pooling model (``make model``) showed that K = 4 open samples per
pooling lane cannot hold the sustained rate at ``POOL_LANES`` = 8. A sample
that waits for a miss keeps its accumulator set for more than 100 cycles, and
the sample credits run out.

.. code-block:: text

   pool_lanes 8 open_samples 4 ... rga2 0.2151   (goal 0.2250)
   pool_lanes 8 open_samples 8 ... rga2 0.2381
   pool_lanes 4 open_samples 4 ... rga2 0.1161   (goal 0.1125)
   pool_lanes 4 open_samples 6 ... rga2 0.1198

We then synthesized the pooling unit alone (``emb_pool`` with
``emb_fp32_add`` and ``emb_pooled_out``) with Yosys and ABC onto the ASAP7 RVT
cells at SS, for the three pairs that meet the goal or come near it. The
script is ``build/exp/run.sh LANES K``, a scratch experiment, so the figures
below are typed in from its logs.

.. list-table::
   :header-rows: 1

   * - POOL_LANES
     - K
     - cells
     - flops
     - model lookups a cycle, share of the rate
   * - 8
     - 8
     - 31,058
     - 10,027
     - 0.2381, 95%
   * - 4
     - 6
     - 25,562
     - 7,714
     - 0.1198, 96%
   * - 4
     - 4
     - 20,449
     - 5,575
     - 0.1161, 93%

The rest of the slice (cache core, row buffer, crossbar source, registers and
collar) comes to about 25,000 cells on its own, so the slice lands near 56,000
cells at 8 lanes and near 50,000 at 4 lanes with K = 6. Neither is near the
planned 25,000. The plan's estimate counted K = 4 at 8 lanes, which the model
rules out, and about 2,000 flops of queues, where the staging pool and the
slot table alone hold about 4,700.

Decision: ``POOL_LANES`` = 4, which comes nearer the planned size, and K = 6,
which leaves 6% over the throughput goal where K = 4 leaves 3%. A slice then
pools one lookup every 8 cycles. Function is unchanged, and nothing was added
or removed to reach a size.

Not checked here: timing of either size, and the slice's cell count after the
flow's own synthesis, which run 002 records.

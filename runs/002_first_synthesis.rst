002: first synthesis and placement of the slice
==============================================

The first synthesis of ``emb_slice`` in the flow (``make slice-synth``, ORFS
and Yosys at the WC corner, LVT and RVT cells, ``POOL_LANES`` = 4, K = 6) gave
far more than the plan's 25,000 cells. The top (``make top-synth``, slices as
macros) gave 45,448 cells, of which 4,505 were synthesis buffers.

.. list-table:: First synthesis
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area (um2)
     - largest units (um2)
   * - ``emb_slice``
     - 89,404
     - 16,530
     - 11,915
     - ``emb_pool`` 4,160, ``emb_slot_table`` 2,754, ``emb_row_buffer`` 1,441, ``emb_miss_queue`` 1,204
   * - ``scaup_emb`` (own logic)
     - 45,448
     - 7,381
     - -
     - ``emb_hub``, the eight west lanes

The flops alone are twice the plan's 8,800: accumulators 6,144 at K = 6, the
slot table about 3,200, the staging pool 1,568, the row buffer's fill write
buffers about 1,650 and the release queues about 1,000. The plan's outline
rule then gave a slice of 224.64 x 155.52 um at 51.8% (the script rounds the
sides to the top's grids).

Placement with the scan swap, chains and repair (``flow/emb_slice/place.tcl``,
8 threads, 13 min 44 s) reached, at SS with ideal clocks:

.. code-block:: text

   Mode func, corner SS, placed, ideal clocks
   worst slack max -388.12
   tns max -1603278.00
   worst slack min 13.53
   Scan chains: 2067 2067 2066 2066 2066 2066 2066 2066 flops, 48 lockup latches, 49 clock branches

.. list-table:: Worst groups in ``func`` (ps)
   :header-rows: 1

   * - start -> end
     - endpoints
     - worst
   * - port ``request_credit`` -> ``u_cache/u_miss_queue``
     - 39
     - -388
   * - port ``xbar_out_grant`` -> ``u_row_buffer`` and the bank macros
     - 1,927
     - -367
   * - ``u_pool`` -> adders
     - 258
     - -356
   * - ``u_cache/u_bucket`` -> slot table, waiter list, release
     - 3,185
     - -297
   * - port ``rst_n`` -> miss queue, slot table, pool
     - 389
     - -273

Diagnosis. Every slice input is budgeted with 60% of the period outside
(``constraints/emb_slice/ports.sdc``), but four inputs fed logic directly, and
the grant addressed the row buffer unregistered. Inside, the cache's decision
stage and the pool's operand select were too deep. ``shift`` met (3,142 ps) and
``capture`` and ``bist`` read as ``func``.

Fixes that followed: the pooling rewrite (run 003) and registered slice
inputs with a decision stage split for timing (run 004).

004: slice placed within the period
===================================

Run 002 left the slice at -388 ps. Two causes: four slice inputs fed logic
directly although the port budget leaves 60% of the period outside, and the
cache's decision stage ran from the way choice through a 128:1 read of the
slot table, the owner compare and the go signal to every slot-table, waiter
and release write, about 30 gate levels.

Fixes (commit "Slice timing: ..."):

* ``request_credit``, ``request_taken``, ``xbar_out_grant`` and ``rst_n`` are
  registered at the slice's edge, ``rst_n`` once for each unit. The grant's
  register moves the crossbar by one cycle (beats at g+3 to g+6), which the hub
  follows with one more select stage. The pooling read now takes 7 of its 9
  cycles.
* A look-ahead stage reads the slot-table entries of all four ways of the
  bucket in parallel with the tag compare, and registers owned, filled,
  pin-full and evictable flags and the victim and free-slot choice. The
  decision stage starts from registers. The same-bucket resolution stays in
  one cycle, since a lookup enters the decision stage only when it is empty.

The flow was then run from synthesis on the committed RTL (``make slice-place
slice-views slice-image slice-timing``, 8 threads, synthesis to views in 18
minutes).

.. code-block:: text

   Outline: cells 11108 um2 (1209 more after the scan swap), macros 4565 um2
   Outline: die 219.456 x 151.200 um, core 32386 um2, utilization 52.1%
   Scan chains: 2074 2074 2074 2073 2073 2073 2073 2073 flops, 9 lockup latches, 10 clock branches
   Mode func, corner SS, placed, ideal clocks
   worst slack max 27.60
   tns max 0.00
   worst slack min 13.38

.. list-table:: Placed slice, SS, ideal clocks (ps)
   :header-rows: 1

   * - mode
     - setup WNS
     - TNS
     - hold WNS
   * - ``func``
     - +27.6
     - 0
     - +13.4
   * - ``capture``
     - +27.6
     - 0
     - +13.4
   * - ``bist``
     - +27.6
     - 0
     - +13.4
   * - ``shift``
     - +3,648.6
     - 0
     - +13.4

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 002
     - this run
   * - synthesized cells
     - 89,404
     - 82,143
   * - cell area with macros (um2)
     - 16,387
     - 15,580
   * - slice outline (um)
     - 224.64 x 155.52
     - 219.456 x 151.200
   * - func WNS (ps)
     - -388
     - +27.6
   * - SLVT share of placed cells
     - -
     - 21.1% (16,556 of 78,435, taps left out)

``make check-floorplan-slice`` passed all 13 items on this database, and
``signoff run signoff/emb_slice.toml --early build/emb_slice/place.odb`` gave
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing.

The picture of this run was replaced by run 005's, which differs only by the smaller buffers.

Not checked here: clock tree, hold with a built tree, routing, and the fast
corner. The SLVT share was counted by a one-off query, not a committed script.
The views in ``build/emb_slice/views`` come from this placed database with
ideal clocks, so the top's timing against them is an estimate.

028: the top with the port, BIST crossing, lockup latch and bump repairs, to global route
=========================================================================================

This build lays out the top once with every repair since run 025: configuration
reads that leave the lookup entry at once and wait in a four-entry status queue
per lane, LINK bit 2, shard credit pulses gated by the copy of
``request_link_up`` beside the east pins (``credit_q`` has no reset from the
island any more), the BIST start and status crossing rebuilt as one request and
one answer a run, a reset controller that counts a slice's link bit only after
it has been seen low, the top's chains stitched again on the tree's leaf nets
(run 027) and the 50 um checkerboard bump array (run 026). It is build R, made
at ``bb88333`` on the tree views of the slice rebuilt below, at 4 threads.

The slice was rebuilt from a clean checkout with the flow of run 025. It routed
with 0 violations after detailed-route iterations 37,242, 6,805, 5,228 and so
on down to 1, 1 and 0, and its final views were written. Its sign-off run was
not repeated because neither its RTL nor its flow changed before that build.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - build D (run 025)
     - build R
   * - tree stage, repaired: setup SS / hold SS / hold FF (ps)
     - not recorded
     - -32.8 (TNS -272.3) / +5.8 / +4.1
   * - global route overflow (M6)
     - 3,053 (2,290)
     - 3,831 (2,191)
   * - global route, before repair: setup SS (TNS)
     - -199.7 (-23,904)
     - -329.8 (-19,028.1)
   * - after hold repair: setup SS / hold SS / hold FF
     - -199.7 / +3.6 / -4.0
     - -329.8 / +5.3 / +2.6
   * - top chains 8 to 11, latches
     - 2,825 to 2,826 flops, 1 latch
     - 3,026 to 3,027 flops, 644 latches on 640 leaf nets, 56 hop latches on the launching slice's net

Lines from the logs::

    Tree built, repaired (ps)
      slow setup WNS    -32.8  TNS     -272.3  hold WNS      5.8  TNS        0.0
      fast setup WNS    162.9  TNS        0.0  hold WNS      4.1  TNS        0.0
    Total         18504158       3908975           21.12%            16 / 16 / 3831
    Global route, repaired (ps)
      slow setup WNS   -329.8  TNS   -18342.6  hold WNS      5.3  TNS        0.0
      fast setup WNS    115.4  TNS        0.0  hold WNS      2.6  TNS        0.0

The tree stage no longer ends far below zero (build M of run 025: -151.3 ps),
since the core reset no longer reaches the east shard-credit registers. The
global route is worse than build D's on both counts. The worst setup path at
global route was not traced in this session, and neither was the overflow's
growth. The picture ``runs/img/028_groute_overflow.png`` maps the overflow.

Not done: detailed route (the overflow is not near zero), the final stage, the
top's sign-off, the unit skew script, scan shift and BIST simulation on the new
chains, and a slice built with the slice's own chains stitched on its tree.

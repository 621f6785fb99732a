025: the slice rebuilt from a clean checkout, and the inner lanes' bands moved
=============================================================================

The build machine was replaced after run 024, so every database was gone.
We rebuilt the slice from a clean checkout to GDS and ran its whole
sign-off again, built the top on views of the slice's tree database to
global route, traced where its overflow lay, and moved the bands of the
inner west lanes.

The slice from a clean checkout
-------------------------------

``make slice-views slice-final`` on commit ``bef1160`` took 7 minutes to
placement, 70 minutes of detailed route at 8 threads (28 GB at its peak) and
ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Detailed route: 0 violations left
     slow setup WNS     10.7  TNS        0.0  hold WNS     13.9  TNS        0.0
     fast setup WNS    187.4  TNS        0.0  hold WNS      5.5  TNS        0.0

The global route gave +4.9 ps of setup at SS and +7.2 ps of hold at FF,
as in run 018. The whole sign-off run with ``--record`` took 66 minutes at
4 jobs:

.. code-block:: text

   SIGNOFF PASS emb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every recorded figure equals run 021's, so runs/signoff.csv did not change
(setup +5.1 ps, hold +5.5 ps, 51.01 mW, 12,036 um2 of cells). The deck of the drc
check ran on 66 of the die's 330 windows, as it draws them. The mutant
check passed its bars with three survivors. Two are the ones listed since
run 019 (``emb_hash.sv:12`` and ``emb_row_buffer.sv:153``). The third is
new to the list:

.. code-block:: text

   survivor 26 (all): u_cache.u_bucket.insert_way[1] stuck at 0 in 'memwr_v2', in the logic of
   u_cache.u_slot_table.owner_way (Yosys's $memwr_v2, pin DATA, bit 1 of 2)

With it, an insert into bucket way 2 or 3 names way 0 or 1 as the slot's
owner, so a later lookup of that row misses and asks for the row again. The
sums stay right, and the bench did not count the requests. The mutant
changes only slot 71's write port, which no test had put in way 2 or 3 and
hit again. The directed run now fills 32 buckets of slice 0 with four rows
each after a core reset and looks all 128 rows up again with no request
allowed, in two passes offset by two ways (``5686eed``). A copy of the RTL
with the mutant made by hand fails it (``2 filled rows of slice 0 missed
again with 2 requests``), the twelve runs pass, and the slice's mutant check
gives 29 of 30 (survivor 16 left) and 19 of 20 in control logic (survivor
101 left).

The four-state run with this slice's final netlist and build C's
synthesized top passes (links up after 264 cycles, ``FOURSTATE PASS after
975 cycles``), with the flop models' 10 ps output delay of ``ed3486b``.

Where the top overflows
-----------------------

The top of commit ``bef1160`` (build C, on the views of the slice's tree
database) ended its 12 global-route iterations with 6,123 overflows, against
6,096 for the same RTL in run 024. Binned from the congestion report:

.. list-table:: Overflow at global route by area
   :header-rows: 1

   * - area (um)
     - build C
     - build D
   * - west edge, x 0 to 40
     - 3,566
     - 652
   * - W column, x 40 to 225 (mostly its east edge)
     - 205
     - 816
   * - island's south-west corner
     - 1,028
     - 614
   * - island's north-west corner
     - 731
     - 782
   * - strip, x 236 to 316
     - 426
     - 51
   * - elsewhere
     - 167
     - 138
   * - total
     - 6,123
     - 3,053

At the west edge the overflow lay in two stretches of the edge channel, y 110
to 160 and y 330 to 390, 1,800 of it on the channel's vertical layers. Its
nets there were mostly those of the lane 1 and lane 4 pooled ports
(7,192 and 5,509 gcell crossings), then the wires of lanes 7 and 0 in the
south and of lanes 5 and 6 in the north. The edge pairs' bands lie at the
die's corners, beside the SW and NW slices' macro corners, where the slices
block M6. Their wires climb the channel to the free M6 above the SW slice's
macro corner (y 108 to 158) and below the NW slice's (y 327 to 378). The
inner pairs' bands were centred on their pin groups, so the lower half of
the southern inner band (lane 1, y 115 to 163) and the upper half of the
northern one (lane 4, y 322 to 370) stood in those same stretches, with up to
320 cells in 10 um of channel. Between the two inner bands, beside the W
slice's macro corner, 63 um of channel held no band.

The fix
-------

The inner pairs' bands now stand 24 um from their pin groups toward the
die's middle (lane 1 y 139 to 187, lane 2 187 to 235, lane 3 250 to 298,
lane 4 298 to 346). Lane 2's and lane 3's registers lie up to 60 um from
their pins, and the west input and output groups still meet their budgets
at placement. Build D is build C with this
placement:

.. list-table:: The top at global route, SS ``func`` (ps)
   :header-rows: 1

   * -
     - build C
     - build D
   * - overflow after 12 iterations (M6)
     - 6,123 (2,879)
     - 3,053 (2,290)
   * - overflow on M2, M3, M4, M5, M7
     - 483, 877, 452, 677, 755
     - 151, 175, 104, 176, 157
   * - setup before repair (TNS)
     - -290.6 (-31,646.6)
     - -199.7 (-23,903.5)
   * - after the hold repair: setup / hold SS / hold FF
     - -290.6 / +5.0 / -4.8
     - -199.7 / +3.6 / -4.0
   * - wires across the middle of the W column
     - 1,137
     - 1,116

The committed flow on the routed slice's views (build M, at ``225ca8b``
with the bands above) confirms it:

.. code-block:: text

   Total         18510675       3798045           20.52%            14 / 12 / 2729
   west column crossing at x 117.936 um: 1136 wires on 4265 usable tracks
     slow setup WNS   -243.1  TNS   -19096.6  hold WNS    -30.2  TNS     -697.3

.. list-table:: Build M against run 024's build on the same views, SS ``func`` (ps)
   :header-rows: 1

   * -
     - run 024
     - build M
   * - after the clock tree, setup / hold SS / hold FF
     - -3.9 / +5.6 / -0.2
     - -151.3 / +6.1 / +4.4
   * - overflow after 12 iterations (M6)
     - 6,096 (2,953)
     - 2,729 (2,036)
   * - setup before repair (TNS)
     - -210.3 (-16,559.4)
     - -243.1 (-19,096.6)
   * - after the hold repair, setup / hold SS / hold FF
     - -210.3 / +5.3 / -4.1
     - -243.1 / +5.1 / -1.2

The worst path at global route is the same as in run 024, the core reset
from the reset controller to the shard credit registers beside the east
pins. The tree stage's repair met setup (+0.013 ns) and then ended at
-151.3 ps after the hold repair and legalization, where run 024 ended at
-3.9 ps. Build C, without the band change, ended that stage at -143.8 ps
on the tree views, so the bands are not the cause. The cause was not
traced.

.. image:: img/025_groute_overflow.png

The picture shows the overflow of builds C (left) and D (right), one pixel a
micron, north up. The west edge is almost clear. What is left lies over the
east edge of the W column and at the island's two west corners. Every west
lane enters the island through its 149 um west edge, on M6 over the W slice or
through the two corner channels, together with the pins of the SW, W and NW
slices that face those channels. By our count of the lanes and the
slices' pin edges about 3,000 wires cross that line, close to the tracks that
M6 and the corner channels give there (an estimate, not measured from the
guides), so the remainder needs fewer wires across the line rather than
another placement.

Detailed-route trial of build D
-------------------------------

Build D went through the hold repair at global route (setup -199.7 ps,
hold +3.6 ps at SS and -4.0 ps at FF) and then two detailed-route
iterations at 6 threads (``TOP_ROUTE_END_ITER=1``), 55 and 50 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 64777.
   [INFO DRT-0199]   Number of violations = 28385.
   Detailed route: 25184 violations left

Run 024's build gave 83,080 and 46,440 at the same points, and run 022's
build P 53,741 and 23,511. The markers of the report lie in the strip
(9,540), in the west edge channel (8,060, of which 7,057 between y 120 and
200, on M2 to M5), in the island east of the strip (4,282) and at the
island's west corners (3,106). Shorts (6,380) and end-of-line rules make up
most of them. The west edge channel keeps most of its markers where lane 1's
band now lies (y 139 to 187), beside the free M6 above the SW slice's macro
corner, while the global route shows only 652 overflows on the whole west
edge, so the channel's cell density there matters as much as its tracks. In
the north, where lane 4's band moved away from the free M6 below the NW
slice, only 542 markers remain.

Not done in this run
--------------------

* Build C's detailed-route trial was killed by the out-of-memory killer
  during its first iteration (at 70% with 57,216 violations, 19.9 GB), while
  the slice's sign-off and build D's global route ran beside it. Build D's
  detailed-route trial was started after that.
* Build D's route was not taken further than two iterations, and has no
  sign-off run. Its final database gave the picture below, supply grid and
  fill hidden.

.. image:: img/025_top_routed.png
* Builds C and D are on the slice's tree views, whose clock latency is up to
  40 ps off the routed slice's. The figures judge the placement, not hold at
  sign-off.

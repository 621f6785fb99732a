027: lockup latches on the leaf nets of the top's clock tree
============================================================

The top's chains are stitched at placement, ahead of the tree, and a lockup
latch went in only where two neighbours had different clock nets at that
time, which is only at a clock gate. The tree stage then splits the clock
port's sinks into island tiles, channel tiles, west edge groups and the east
group, and the tree builder clusters each of them into leaf nets of up to
about 20 sinks. The placed chains crossed those leaf nets with no latch, and
the hop latches between slices ended up on whatever island leaf stood near
them. This run built the top from synthesis to the clock tree on the slice's
tree views (slice build of this session, ``views_cts``) and compared the
stage as it was with the stage that stitches chains 8 to 11 again.

Crossings in the placed chains
------------------------------

The chain report, which now compares the nets at the clock pins, on the tree
stage's database as it was:

.. code-block:: text

   Scan chains of scaup_emb: lengths 15765 ... 2826 2826 2826 2825, 129 lockup latches
   Crossings between leaf nets of the built tree: 5119, 5086 without a lockup latch, 57 latches off their launching element's net
     unlatched u_bist_controller.bist_en[0]$_SDFF_PP0_ to u_bist_controller.bist_en[2]$_SDFF_PP0_ (clknet_leaf_13_u_bist_controller.gated_clk to clknet_leaf_11_u_bist_controller.gated_clk)

The 11,303 flops of chains 8 to 11 sit on 604 leaf nets of 1 to 22 flops.
Their placement order changes leaf net 5,087 times. The 56 hop latches were
all on island leaf nets, and the worst setup skew of the stage was one of
them (``scan_hop_lockup_6_0`` at 836 ps against the S slice's pin at
356 ps, 484.9 ps of skew).

Method
------

Two ways to put a latch at every crossing were counted on that database. The
scan wire is the sum of the Manhattan distances between neighbours.

.. list-table:: Chains 8 to 11 (2,825 to 2,826 flops each)
   :header-rows: 1

   * - method
     - latches
     - scan wire (um)
   * - latch at each crossing of the placed chains
     - 5,087
     - 34,668
   * - stitched again, leaf nets by centroid in bands of 8 rows
     - 609
     - 47,003
   * - stitched again, leaf nets in a snake of 10 um bands
     - 608
     - 33,078
   * - stitched again, 20 um bands
     - 608
     - 32,977
   * - stitched again, 40 um bands
     - 608
     - 34,581
   * - stitched again, 80 um bands
     - 609
     - 39,958

We stitch again after the tree, in 20 um bands. Each chain still starts in
the island, passes its share of the west lanes and comes back, the east port
registers stay in the middle of the island's order, and the chains stay
within one flop of each other. Each latch stands beside its launching flop,
so its leaf net keeps its extent. The latches of the placement stage leave
the clock before the tree, so the tree neither clusters nor balances them.

Hop latches
-----------

Each hop latch goes on the clock net of the slice that launches into it,
the net of its island corner. Left at the next slice's scan input, the four
hops between corners put 130 to 227 um of corner wire on the latch's clock:

.. code-block:: text

   scan_hop_lockup_2_0    clk_corner_sw   180.9 um from driver, slew 344.360260, fall arrival 1131.870605
   scan_hop_lockup_6_4    clk_corner_ne   227.1 um from driver, slew 442.181885, fall arrival 1179.068115

The latches therefore move beside the launching slice's scan output. The
corner net reaches the slice pins about 300 ps ahead of the slice's
registers (the view's insertion delay is 258 to 363 ps at SS), so the latch
opens early enough for the wire to the next slice to come after it. The
-181 ps of run record 023 came from a latch at that pin on a leaf balanced
to the registers.

Results
-------

.. list-table:: Top clock tree stage, on the same placed database (ps)
   :header-rows: 1

   * -
     - stage as it was
     - hop latches at the next slice's pin
     - hop latches at the launching slice's pin (kept)
   * - lockup latches, chains 8 to 11 and hops
     - 1 and 56
     - 608 and 56
     - 608 and 56
   * - crossings at leaf nets without a latch, latches off their net
     - 5,086 and 57
     - 0 and 0
     - 0 and 0
   * - setup WNS and TNS at SS, repaired
     - -126.3, -11,873.3
     - -88.7, -6,630.0
     - -126.8, -13,817.3
   * - hold WNS at SS and FF, repaired
     - +5.9, +2.0
     - +7.2, -4.6 (TNS -10.7)
     - +6.2, +4.7
   * - worst setup skew at SS, hold skew at FF
     - 484.9, -300.1
     - 472.4, -300.9
     - 480.3, -297.2
   * - top registers' spread over the branches at SS and FF
     - 66.5, 81.4
     - 68.8, 48.5
     - 68.8, 41.2
   * - slice pins at SS
     - 383.7 to 398.2
     - 393.3 to 409.0
     - 389.3 to 404.0
   * - hold endpoints before repair, hold buffers
     - 2,990, 844
     - 2,466, 590
     - 2,494, 448
   * - worst clock slew at a hop latch, SS
     - -
     - 442
     - -

Hold gets better at both corners and the skew report no longer names a hop
latch. Setup WNS is the same within 0.5 ps, on the west lanes' strip
registers as before, but the TNS is 1,944 ps worse. The hop latches at the
next slice's pin gave a better setup figure on that build, with clock slews
that no latch can take, so we keep the launching pin and leave the TNS to
the repair at global route. Every placed latch is legal
(``check_placement``). The branch spread at SS grows by 2.3 ps because the
tree clusters 57 sinks fewer, and it falls by 40.2 ps at FF.

Checks
------

``make scan-report-top`` and the floorplan and scan check now count
crossings at the nets on the clock pins, which are the leaf nets once the
tree is built, and fail on a crossing without a latch or a latch off its
launching element's net. ``make check-scan-tree`` runs the check on the
tree stage's database, and ``make check-scan-tree-fault`` takes one latch
out of its chain in one copy and moves one onto the capturing flop's leaf
net in another:

.. code-block:: text

   PASS top_chains: chains 0-7 of 15765 to 15765 flops through 8 slices, chains 8-11 of 2825 to 2826 flops
   PASS top_scan_latches: 640 crossings between leaf nets of the built tree, 664 lockup latches, each crossing with a latch on the launching net
   EDIT removed scan_lockup_9_184 before u_hub.hold_data\[1\]\[88\]$_DFF_P_
   FAIL top_scan_latches: 640 crossings between leaf nets of the built tree, 663 lockup latches, 1 faults: chain 9: u_hub.hold_data\[4\]\[45\]$_DFF_P_ to u_hub.hold_data\[1\]\[88\]$_DFF_P_ (clknet_leaf_10_clk_island_13 to clknet_leaf_9_clk_island_13) without a latch
   EDIT reclocked scan_lockup_9_184 before u_hub.hold_data\[1\]\[88\]$_DFF_P_
   FAIL top_scan_latches: 640 crossings between leaf nets of the built tree, 664 lockup latches, 1 faults: chain 9: scan_lockup_9_184 on clknet_leaf_9_clk_island_13 after u_hub.hold_data\[4\]\[45\]$_DFF_P_ on clknet_leaf_10_clk_island_13

The 640 crossings are the 608 of chains 8 to 11 and the 32 hops between
slices at different island corners. The chain report on the same database
gives 640 crossings and none without a latch. On the placed top, ahead of
the tree, the check passes with 1 crossing and 57 latches.

Slice
-----

The slice's chains are counted the same way on its tree database of this
session: 15,765 flops on 908 leaf nets, 4,721 crossings, 4,712 of them
without a latch, and its 9 latches are off their launching flop's leaf net.
Stitched again like the top, it would need about 900 latches. The slice's
flow is unchanged, so ``scan-report-slice`` on a slice with a tree now fails
and stands in the pending list.

Not run
-------

The global route and later stages of the top, the shift simulation on the
new chains, and sign-off. The unit's skew script counts every latch among
the registers, and the hop latches now arrive with the slice pins, about
300 ps ahead of the registers, which that script has not been run on.

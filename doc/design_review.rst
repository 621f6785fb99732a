Scaup-EMB design review
=======================

The plan was reviewed before any design work by reviewers who had no part in
writing it and had only the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets, and reported only the
faults they could show with a failing case. Rows R1 to R20 come from that
review, and each was fixed in the plan or is kept with its reason. Rows S1 to
S4 come from a second review of the plan against the requirements. Rows L1 to
L4 come from a review of a proposed change to the floorplan after run record
012: all of the west lanes' logic moved from the west edge channel into a
strip along the island's west edge, with only pin buffers left in the
channel. The reviewer had the requirements, the plan and the proposal, and
measured the cases below on the clock-tree database of run record 011 with
the lanes' cells moved in memory. Rows P1 and P2 come from a review of the
floorplan of run record 014 (pins in four groups facing the horizontal
channels, pooled ports beside them, lanes in the strip), by a reviewer with
the requirements, the plan and that run's scripts and record. Rows M1 to M5
come from a review of the fixes for P1 and P2 (the slice leaves M6 outside
its macro corner to the top, and the top's tree is balanced at both
corners), with the requirements, the plan, the changed scripts and the
figures of the trials in run record 016. Rows Q1 to Q6 come from a review
of the floorplan change in run record 017 (west pins paired in ring order,
pooled-port bands of 96 um, the reset synchronizer moved, the west clock
groups found by gaps, route adjustments by layer), with the requirements,
the plan, the changed scripts and the trial databases of that record. Rows
Q7 to Q12 come from a review of a layout that spread the slice's pins over its
inner edges (run record 018), with the requirements, the plan, the changed pin
script and the trial of that record, and row Q13 from the top's placement with
that layout. The layout was taken back. Rows Q14 to Q18 come from a review of
the floorplan change in run record 019 (both vertical channels blocked, the
strip moved off the island's corners, cells pulled into their areas by
depth, and the reworked top tree), with the requirements and the plan, and
the scripts read afterwards to confirm each case.

The last column names the bench run, model or flow record that covers each
case. The bench runs are selected with ``test=NAME`` and all twelve pass
(``make bench``). ``make model`` runs the Murphi models ``miss_protocol`` and
``bucket_pipeline`` and the hub model ``hub_pool_sim``, and all three pass. A
row is covered only when the run or model exists, passes and exercises the
case. Otherwise it is partly covered, with what is missing, or planned.

Since the review, ``POOL_LANES`` has become 4 and K 6 (run record 001). Rows
R1, R4 and R5 keep their failing cases as found. At 4 lanes a slice pools one
lookup every 8 cycles, and the limits become samples of at least 2 lookups
and a miss ratio below 1/4.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Each crossbar source had a single output register ahead of arbitration.
       A beat waiting for a busy destination held back rows for idle ones. An
       8x8 switch with FIFO inputs saturates near 62% of its ports, about 6.5
       cycles a lookup against the 4 needed at 8 pooling lanes.
     - serious
     - Each source keeps one queue for each destination. A request-grant-accept
       matcher with at least two iterations grants whole rows before the
       source reads its row buffer.
     - ``hub_pool_sim`` at 4 lanes and K = 6: 0.1198 lookups a cycle per
       slice against 0.1125 (FIFO switch 0.0825). ``test=workload``:
       ``pool_rate_ratio`` 1.023 against 1.10. Covered.
   * - R2
     - With K accumulator sets and no rule for opening samples, the rows of a
       fifth open sample took the path to the pooling slice and waited there.
       The rows that would close the first four samples waited behind them,
       and nothing moved.
     - serious
     - Lane credits (``lookup_credit``). The dispatcher opens a sample only
       with a credit for its pooling lane, so a released row always finds a
       set.
     - ``miss_protocol`` (lane credits, liveness of every open sample).
       ``test=directed`` queues 12 samples on every pooling lane against
       K = 6, and every run checks credits plus open samples against K.
       Covered.
   * - R3
     - The 9-cycle request latency was met only between slice ports. From
       the west pin to the east pin the planned stages added up to 10 to 14
       cycles.
     - serious
     - The latency is counted from the transfer at the west pins to
       ``request_valid`` at the east pin, with 8 stages planned, 9 since the
       lookup port moved to the pins (Q20).
     - ``test=latency``: ``request_latency_cycles`` 9, goal at most 9. The
       top asserts that every offer it takes reaches the east pins. Covered.
   * - R4
     - The single 128-bit returned-row port takes four cycles a row, so it
       carries 0.25 rows a cycle while the unit pools 2 lookups a cycle. Any
       miss ratio above 1/8 throttles every slice.
     - serious
     - No change. The port is fixed by the requirements. The limit is stated
       in the specification, and the sustained workload runs a warm cache with
       at most 10% misses.
     - ``test=workload`` prints ``miss_ratio`` 0.0364. Covered.
   * - R5
     - A sum takes 16 beats of 64 bits on its pooled lane, so a sample of
       fewer than 4 lookups cannot be pooled at one lookup in 4 cycles.
     - serious
     - No change. Wider lanes would add to the wires that already load the
       channels across the west column. The limit is stated, and the workload
       uses samples of 4 to 16 lookups.
     - ``test=workload`` (samples of 4 to 16). ``test=directed``: samples
       of one lookup at 16.00 cycles each. Covered.
   * - R6
     - A core reset in mid-traffic cleared slots and credit counts while
       requests and rows were still in flight. A reused slot received an old
       row, and shard credits were counted twice.
     - serious
     - Link outputs that are low during reset. The engine drops this unit's
       traffic while they are low, shard credits restart at zero, and
       ``row_valid`` is ignored.
     - ``test=core_reset``: reset with rows outstanding, rows offered while
       the link is down, packets waiting for the first cycle of the links,
       exact check of the first sample. Covered.
   * - R7
     - BIST started with misses outstanding. Returned rows were written into
       macros under test, and March data replaced cached rows that were hit
       afterwards.
     - serious
     - BIST takes the links down and discards the cache. After the run the
       buckets are swept as after a reset.
     - ``test=bist_busy``: BIST with at least 8 misses outstanding, their
       rows returned during the run, then traffic in which every first
       lookup must miss. Covered.
   * - R8
     - Two lookups to one full bucket in consecutive cycles. The second read
       the bucket before the first wrote it back, so it could hit the way just
       evicted or take the same victim slot.
     - serious
     - The merged bucket in flight replaces the second lookup's read data, and
       its choice uses the slot table as the first insert left it.
     - ``bucket_pipeline`` (cover of the pair hit 774 times).
       ``test=directed``: two new rows to a full bucket back to back get
       different slots and both stay cached. A fifth row held on a bucket of
       four pending rows takes the way and slot of the first row to be read
       out, after which the other four rows hit and the displaced row misses
       once. ``test=core_reset``: one row twice in consecutive cycles to an
       empty bucket sends one request, on four lanes. Covered.
   * - R9
     - The bucket SRAM is never written before use. After reset the first
       lookups compare unknown tags, and control outputs go unknown in a
       four-state simulation.
     - serious
     - A 256-cycle sweep to zero after every reset and BIST, with the links
       down. A way hits only while the slot table names it as owner.
     - Every bench run checks that the first lookup of a row after a reset
       misses, and ``test=core_reset`` offers packets in the first cycle
       after link-up. The four-state Icarus run (``make fourstate``) checks
       that no control output is unknown after reset, through idle cycles
       and one missed lookup, on the RTL and on the synthesized netlists;
       the final netlists are not built yet.
   * - R10
     - The floorplan had a 64 um spine between the slice rows, more than five
       times the specification's limit of 12 um for a channel, taking 18% of
       the die for about 15,000 cells.
     - serious
     - Eight slices in a ring around a central island of one slice's size.
       Every channel is 12 um.
     - Covered. ``make check-floorplan`` passed the die ratio, ring and
       orientations, channel widths (10.8 to 11.99 um) and keep-out on the
       placed top of run record 006.
   * - R11
     - In the spine floorplan about 1,400 wires had to pass the keep-out
       against about 1,310 usable tracks, and that count left out scan, BIST
       and configuration nets.
     - serious
     - Ring floorplan. The west-column crossing is counted with every net,
       about 1,400 wires against 2,310 usable tracks on M2, M4 and M6, and the
       channels stay free of cells. If it overflows, the slice leaves a band
       of M6 free for the top.
     - Failing. Run record 012: 1,215 nets cross the middle of the west
       column, 402 of them in the inner channels (1,090 tracks) and 813 over the
       slices, because the lane logic in the west edge channel (4,360
       registers) fills M2 and M3 where they leave it. Total overflow about
       one million. The M6 band alone does not cure it; the lane logic has
       to shrink or move. The change was reviewed (rows L1 to L4). Run
       record 014, with the lanes split and their pins facing the channels:
       the crossing takes 268 to 805 of 2,180 tracks, but the overflow
       (642,090 and 805,177 in two placements) moves to wherever the lanes'
       logic stands, beside the slices or in the strip. Still failing.
   * - R12
     - The slice's standard-cell estimate of 3,300 um2 was below the area of
       its own storage, about 8,800 flops, so the outline was too small.
     - serious
     - The slice is sized from its storage, about 17,100 um2 at 53%, and
       planned at 158 x 108 um. The first synthesis re-derives it.
     - Run record 003 gives the first synthesis (89,404 cells, 16,387
       um2 with macros), and the slice floorplan stage derives the outline
       from the netlist. Covered.
   * - R13
     - Slice chains are equal only within two flops. Unit chains that each
       took the same chain index from every slice could differ by 16.
     - minor
     - Unit chain ``i`` takes chain (``i`` + ``k``) mod 8 of the slice at ring
       position ``k``.
     - Planned. The floorplan check fails its chain item, because chains
       are not stitched yet, and there is no shift simulation.
   * - R14
     - A core reset after a failing BIST erased the fail bits, and a start bit
       left set started BIST again after the reset.
     - minor
     - Done and fail are copied into ``tck`` flops that only ``trst_n``
       clears. The start handshake ignores a start written before the reset.
     - ``test=bist``: core reset after a failing run keeps the status read
       through the TAP, and the links rise after the sweep, not after a
       second run. Covered.
   * - R15
     - Fill beats must always be accepted, and they collided with release
       reads in a single-port row-buffer bank.
     - minor
     - The bank is slot bit 0 xor beat bit 0, and each bank has a fill write
       buffer.
     - ``test=workload`` (throughput), ``test=random``, and the row
       buffer's overflow assertion in every run. Covered.
   * - R16
     - Eviction and request building each needed bucket accesses of their own,
       up to five a miss.
     - minor
     - Invalidation is lazy, through slot ownership. The staged request keeps
       the row ID of its lookup.
     - ``bucket_pipeline``, ``test=directed`` (all-miss burst of 128
       rows). Covered.
   * - R17
     - Sixteen staging FIFOs of full depth do not fit in flops, and shallow
       ones stall on a burst of misses to one shard.
     - minor
     - One pool of staged entries, linked into 16 queues through a next field
       in each entry.
     - ``test=credits``: bursts of 48 misses to a shard with 2 credits and
       64 from one lane to a shard with 63. Covered.
   * - R18
     - A configuration write overtook earlier lookups on its lane through the
       short decoder path.
     - minor
     - A configuration packet takes effect only after every earlier packet on
       its lane has entered the slice.
     - ``test=config``: a write between two lookups on one lane, each
       request checked against the ``shard_field`` in force. Covered.
   * - R19
     - With a row's beats in any order the slice could not tell when the row
       was complete.
     - minor
     - The interface requires beats 0 to 3 in consecutive cycles.
     - The bench's engine asserts the rule in every run, and the slice's
       fill unit asserts it. Covered.
   * - R20
     - With shard credits held only in the top, a slice whose next request was
       for a shard without credit held back its 15 other queues.
     - minor
     - Each slice sees one credit bit for each shard and offers only requests
       that can leave. The arbiter takes the offer, and ``request_taken``
       follows one cycle later.
     - ``test=credits``: shard 3 without credit while the other shards
       carry at least 100 requests. Covered.
   * - S1
     - A row requested before a link drop returns after the link is back up
       and fills a slot that a new miss has reused, with the wrong row.
     - serious
     - The engine discards every row requested before the link last fell. The
       slice drops beats for slots that are not waiting for a row.
     - ``test=core_reset`` offers old rows while the link is down, and
       returns up to 8 rows a slice that were requested before the reset
       just after the links rise, to slices that take no lookup until then.
       It then applies five more core resets. After each, 127 slots of slice
       6 are held pending, and the old row of the free slot starts at the
       pins 0 to 4 cycles before the lookup that takes that slot, so the slot
       is allocated while the row's beats go by. Every sum stays exact.
       ``test=directed`` offers a repeat for a filled slot.
       ``miss_protocol`` covers the engine's duty. Covered.
   * - S2
     - BIST entered in mid-traffic left open samples, release queues and hub
       requests behind, and lane credits were issued only after a reset, so
       the dispatcher had none after BIST.
     - serious
     - BIST entry applies the core reset to all functional state except the
       BIST controller and the TAP. K credits are issued each time
       ``lookup_link_up`` rises.
     - ``test=bist_busy`` (BIST entered in traffic, K credits after it),
       ``test=tap_reset`` (run stopped by ``trst_n``, status zero, links up
       264 cycles later). Covered.
   * - S3
     - A reset or BIST cut a sum packet short, and the tensor cluster had no
       way to know.
     - serious
     - A ``pooled_link_up`` output, low with the other links. The cluster
       discards an unfinished sum packet when it falls.
     - ``test=core_reset`` holds ``pooled_ready`` low on a lane inside a sum
       packet until the core reset. ``pooled_link_up`` falls with the packet
       cut short, ``pooled_valid`` stays low while the link is down, and the
       lane's next packet is a whole new one of 16 beats. Covered.
   * - S4
     - A status read that waited for a sample whose sample-end packet was
       behind it on the same lane held the lane, so the sample never closed
       and the lane deadlocked.
     - serious
     - A read waits only for sum packets whose first beat had left, and a
       pending read never blocks later packets on its lane, except that a
       later configuration write waits until the decoder has taken the
       lane's earlier reads.
     - ``test=config`` and ``test=random`` place status reads directly
       ahead of sample ends on the pooling lane, and the bench fails on a
       stall. Covered.
   * - L1
     - The west port budgets cannot carry the crossing of the west column.
       ``pooled_ready`` of lane 1 reaches the island at 780 ps (310 ps of
       wire, with repeaters at the channel mouth and the island edge) and
       then fans out to 87 flops through 543 ps of gates: about -280 ps with
       OCV. ``lookup_valid`` is about -65 ps. Lanes 0, 3, 4 and 7 run
       380 to 490 um and are worse.
     - serious
     - Move only what has no logic between it and a pin. The pooled port
       register and its spare (about 170 flops a lane) stay beside the pins
       on a west clock branch of their own. The lookup pins are registered
       unconditionally in the strip behind a three-entry skid, bypassed when
       empty, so the isolated miss stays at 8 cycles.
     - Partly. Both sides are in the RTL: the lookup input registers and
       three entries, and the pooled port (a three-beat queue beside the
       pins, fed from the strip on credits). The bench's latency run still
       measures 8 cycles. In run record 014 every west port path meets its
       budget at placement, but after the clock tree ``pooled_ready`` misses
       by 47 ps behind two hold buffers, and the top's global route still
       overflows.
   * - L2
     - Bands of equal height give lanes 3 and 4 half the row area (744 um2,
       split by the keep-out) and 76 to 90% of cells with the island logic
       already there.
     - serious
     - Cut the bands by equal row area (about 1,277 um2 each) and move the
       island logic that stands in the strip east of x = 306 um.
     - Partly. The bands are cut by equal row area (run record 014). Held
       east of the strip, the request arbiter's registers left its gates
       spread over the island (-285 ps), so the island's registers stay
       free in the island and the arbiter alone is kept to a 40 um square.
   * - L3
     - The two inner channels give 1,090 usable tracks on M2, M4 and M6, not
       2,180 (that is all four horizontal channels), so at least 125 of the
       1,215 crossing nets must use the edge channels and run 150 um more.
     - minor
     - Route only nets without a port budget (configuration, test) through
       the edge channels. The plan's track count is corrected.
     - Changed. The pins stand in four groups, each facing one channel, so
       lanes 0, 1, 6 and 7 use the edge channels. They met their budgets at
       placement in run record 014; the crossing takes 268 to 805 of the
       2,180 tracks there.
   * - L4
     - Moved with the lanes, the pooled outputs miss their budget too: lane
       3's ``pooled_valid`` is about -133 ps from an x1 register driving
       221 um without a repeater.
     - minor
     - Follows from L1: the pooled port register stays beside its pins.
     - The west outputs meet their budget after the clock tree in run
       record 014. Covered at that stage; not routed.
   * - P1
     - Each slice has 428 signal pins on the east edge of its R0 outline
       and 335 on its north edge, all within 50 um of the port corner. The
       ring puts two slices' pin edges face to face in the 11.88 um gaps at
       the island's corners: at the south-east corner the S and SE slices
       send 856 wires north through a gap with 763 vertical tracks on M3, M5
       and M7, or 572 after the 0.25 adjustment, with no west lane there.
       At the north-west corner lanes 6 and 7 add about 276 more. Both
       overflow maps of run record 014 show a cluster at about (440, 140)
       um. Within 12 um channels a slice can bring out about 560 pins this
       way, against 763.
     - serious
     - The slice's router is kept off M6 everywhere but over its macro
       corner, where its wires must cross the fakerams. The rest of its M6
       holds only the supply straps, so the top routes between them and on
       M7 over every slice, and the wires of a corner gap and the west lanes
       need not stay in the channels. Bands along the port edges were tried
       first and failed (run record 016).
     - Partly. In the trials of run record 016 the slice's global route has
       no overflow and the top's first global-route iteration drops from
       642,090 to 201,355. Open until the top is routed.
   * - P2
     - The clock tree's balance stage reads only the slow corner. The east
       edge branch sat about 50 ps above the registers' mean at SS and about
       150 ps late at FF in one tree (an estimate from one register), since
       its wire share does not scale with the corner. The pooled ports'
       feeds cross the west column on about 380 um of unrepeated wire, so
       ``pooled_ready`` needs hold delay at FF (two delay cells in run record
       014), which then costs setup at SS (-47 ps).
     - serious
     - Balance at both corners. The stage reads each register's arrival at
       SS and FF, sizes each branch's delay chain for the smallest error at
       either corner with the buffer's step measured at both, balances the
       port branches last to the top's own registers (the port budgets'
       reference), and prints each branch's offset at both corners.
     - Partly. In run record 016 hold after the tree is met at both corners
       (+8.4 ps SS, +4.4 ps FF, was -10.0 ps at FF in run record 014). The
       island's branches stay about 40 ps off the slices' registers at each
       corner, since their delay is buffers and the slices' insertion is
       partly wire. The stage prints the offsets but does not fail on them
       (M1).
   * - M1
     - P2's own case is not cured by delay chains. With an 18.0 ps buffer at
       SS and 11.65 ps at FF (the slices' insertion delays 252.4 and
       163.3 ps), a branch 50 ps late at SS and 150 ps late at FF has no
       count within 30 ps at both corners. The best, seven, leaves -76 and
       +68 ps.
     - serious
     - The branch's own wire must be repeated so that its delay scales with
       the corner. Measured on the trial placement, no branch needs this.
     - Partly. Covered on the trial placement of run record 016 and by
       ``signoff run`` on the routed top, which checks the skew at port
       registers. The stage does not fail on a branch out of balance.
   * - M2
     - The search for each branch's count stopped at the count that the SS
       corner alone asked for, so a branch that needed more at FF got too
       few.
     - minor
     - The search runs to the largest count that either corner asks for,
       plus one.
     - Fixed in the tree stage before its first run.
   * - M3
     - The abstract's new guards (no M6 blockage in the slice, a slice wire
       on M6 where the top routes) had never been seen to fail, and the wire
       check passes trivially on a placed slice, which has no wires.
     - minor
     - ``make slice-views-fault`` writes the abstract from two copies of the
       placed slice, one with an M6 wire in the top's area and one without
       the blockage, and must see each stop.
     - ``make slice-views-fault``.
   * - M4
     - The global-route report of the west column counted wires in the
       channels only, so the crossing over the slices on M6 and the load on
       each corner gap went unreported.
     - minor
     - The report counts M6 over each west slice against its free tracks.
     - Partly. The west column report counts both. The corner gaps are
       judged from the overflow map only.
   * - M5
     - The change had no run record, and no slice had been routed or signed
       off with it.
     - minor
     - Run record 016, and the slice rebuilt and signed off.
     - Run record 016 and runs/signoff.csv.
   * - Q1
     - The first version moved the reset synchronizer and its bypass gates
       to the middle of the island's west edge, but not the gate that drives
       the lanes' copies. With ``test_mode`` high the path from ``rst_n``
       then ran 242 um north and 55 um back, and its slack against the
       1,176 ps bound fell from 218.2 to 16.5 ps in capture and shift mode.
     - serious
     - The synchronizer and the bypass gates stand beside the driver of the
       lanes' reset copies, found as the load with the largest fan-out
       behind them.
     - Partly. After the tree of run record 017 the bound keeps 50.8 ps
       (estimated wires); ``signoff run`` on the routed top, which times it
       in every mode, has not run.
   * - Q2
     - With one clock branch for each lane, the scan chains, which are
       stitched before the tree and run through both lanes of a pair, hop
       between branches without a lockup latch (lane 5 to lane 6, 15.5 ps
       at FF).
     - minor
     - The west groups are split at gaps above 20 um, so each pair has one
       branch again.
     - Partly. Clock-tree stage of run record 017; the unit's scan shift on
       the final netlist has not run.
   * - Q3
     - At the die's corners the pair's band cannot be centred on its pins,
       so lane 0's registers lie above its pins and lane 5's below them,
       15 to 55 um on average.
     - minor
     - Kept. The port budgets meet at placement. The plan says so.
     - Placement timing of run record 017.
   * - Q4
     - The lower route adjustments on M5 to M7 had not been measured, and
       much of the overflow after one iteration has zero capacity (over the
       macro corners and in the keep-out), which no adjustment changes.
     - minor
     - The global route of run record 017 reports both. The adjustments stay
       only if the detailed route is clean.
     - Partly. One iteration after the tree gives 144,063 against 182,697
       with 0.25 on every layer (run record 017), but the stage does not
       converge with either, and no detailed route has run.
   * - Q5
     - The edge channels carry none of the edge lanes. Lanes 7, 0, 5 and 6
       cross the SW and NW slices on M6 after running up to 100 um along
       the west edge channel.
     - minor
     - The plan describes the measured crossing.
     - Global route of run record 017.
   * - Q6
     - The tree stage's comments, the plan and this table did not follow
       the change.
     - minor
     - Comments and plan corrected, run record 017 and these rows added.
     - This table and run record 017.
   * - Q7
     - The floorplan check required every slice port within 50 um of the
       north-east corner, so it would fail in CI on the spread pins (up to
       143 um out).
     - serious
     - The check holds each interface to its inner edge, whatever its
       distance from the corner, and a fault case moves ``lookup_valid`` to
       the east edge.
     - ``make check-floorplan-slice`` and ``make check-floorplan-fault``
       (run record 018).
   * - Q8
     - The trial's gain (149,061 to 101,703) compared a route with 0.25 on
       every layer against one with the flow's adjustments, and kept the old
       group order, so it did not measure the layout that was built.
     - serious
     - Measured at equal settings after the tree, the built layout
       overflowed 168,976 against 144,063 with the old pins. The spread was
       taken back.
     - Run record 018.
   * - Q9
     - The first layout put the request offers 60 to 77 um from the corner,
       which lengthened the top's worst path (offer to arbiter) by 39 to
       51 um for six slices, about 25 ps.
     - serious
     - Request offers next to the corner, in the layout that was then taken
       back. There the arbiter's worst slack after the tree was -28.3 ps
       against -63.1 ps.
     - Run record 018.
   * - Q10
     - On the W slice the ``xbar_in_`` stretch faced the keep-out, so its
       wires from the hub had to pass north or south of it.
     - minor
     - Taken back with the spread. The route around the keep-out overflowed
       2,276 against 557 in one tile.
     - Run record 018.
   * - Q11
     - Slice wires whose pins reach into the west column's channels are
       counted by the crossing report as lane crossings.
     - minor
     - Moot with the pins back within 50 um of the corner.
     - Run record 018.
   * - Q12
     - The plan, the pin script's comment and the records did not follow the
       change, and one commit also changed the slice's repair margins and
       route threads.
     - minor
     - The plan was corrected and then restored with the old pins. The run
       record names each change.
     - Run record 018.
   * - Q13
     - With the north edge spread too (``row_`` 87 to 145 um out), the top's
       placement missed setup by 286 ps on ``row_data`` into the NW slice:
       on the W, SW and NW slices the north edge leads away from the island
       into the west column's channels, which hold no repeaters.
     - serious
     - Taken back with the spread.
     - Run record 018.
   * - Q14
     - Cells pulled into the strip by a quarter of their distance, up to
       16 um, all land on one line 16 um inside the strip's east edge once
       they come from more than 64 um away, which most cells of lanes 1 to 4
       do, since their slices are at the east corners. The wall only moves
       from x 315.9 to 299.9 um.
     - serious
     - Pulled cells go in by their rank in distance, the farthest to the
       middle of the part they enter. The placed top of the trial had 89%
       to 102% cell area in the 12 um bins at x 296 to 308 um before this.
     - Run record 019.
   * - Q15
     - The bands of lanes 2 and 3 contain the keep-out, so a cell of lane 3
       pulled from the north at x 275 um lands inside it and is legalized
       to the row along its north face, and lane 2's to its south face.
     - minor
     - Cells are pulled into the nearest part of the band's rows, which the
       keep-out splits, and parts under 4 um tall are left out.
     - Run record 019.
   * - Q16
     - The plan puts the east port registers in the east edge channel, but
       the request outputs are registered in the arbiter's square in the
       island, 263 um from the pins, of which 224 um cross the E slice with
       no row. With the vertical channel blocked no repeater can stand
       between them.
     - serious until measured
     - Measured after the tree on the first trial: the request outputs keep
       -7.7 ps at worst (``request_shard``), and -54.1 ps when stray buffers
       were pushed into the island. The arbiter's square now ends at the
       east end of the island's rows, 27 um nearer the pins, and after the
       tree the request outputs meet setup (-10.0 ps before the move). The
       plan's latency table now follows the RTL, with the arbiter's output
       registers driving the pins in cycle 8. The request pins face the
       E slice's northern band, which the slice leaves free on M6, so the
       outputs cross the slice on M6 (run record 030).
     - Run record 019, with timing after routing not measured; run record
       030, at global route.
       ``test=latency``: ``request_latency_cycles`` 8 for the plan's table.
   * - Q17
     - The tree stage balances every clock wire with M5's resistance, but
       the trunk over the S slice can only route on M7 and the jumps to the
       edge channels on M4 or M6. On M4 the 220 um jump is about 40 ps
       later than estimated, the whole 40 ps that the top is given.
     - minor
     - Open for skew. On the global route's parasitics the branches land
       17 to 64 ps after the slices' register window at SS, so the setup
       loss at global route is not in the tree but in the column crossings
       (run 020). A balance on those parasitics was tried and not kept.
     - Planned: skew on extracted parasitics (``make clock-skew``); run 020.
   * - Q18
     - The plan said the edge channels are fed through the horizontal
       channels, the vertical channels are blocked over the die's full
       height, and quoted the keep-out and gap figures of the 721 um die.
     - minor
     - The plan's clock, west port and die sections follow the scripts.
     - This document.
   * - Q19
     - Registers at the east pins fed logic in the island across the E
       slice: the shard credit counters and the returned-row slice decode
       each had a 230 um crossing plus gates in one cycle (-209.9 ps at
       global route).
     - serious
     - The returned-row port register decodes the slice at the pins, and
       the credits pass a second register in the island, one cycle later.
       No path from the east pins fails on the next global route.
     - Run record 021; bench runs ``credits`` and ``random``.
   * - Q20
     - On the top's global route, setup still fails on four kinds of path:
       a lane's pass-through mux to a slice on the island's far side, the
       configuration decoder spread over the island's height, the pooled
       ports' entries behind the strip's beat mux and the west column
       crossing, and the shared row distribution register at the island's
       east end (-272.1 ps at SS). On the extracted trial route of run 022
       the lookup pins' path into the strip (-236.2 ps), the strip's ready
       and credit outputs (-93.2 ps) and the unit's scan hops between slices
       in ``func`` (-181.0 ps) fail too. A crossing of 240 to 270 um costs
       210 to 240 ps at SS, up to 537 ps where the congested island corners
       lengthen it by 45%, and no buffer can stand over a slice.
     - serious
     - Each crossing is now a cycle of its own, from a flop to a flop with
       at most a multiplexer at its far end. A lookup port at the pins
       registers the lookup pins and drives ready and credit, and the slice
       lane leaves from the head entry alone, which makes the isolated miss
       9 cycles. The next pooled beat waits in a beat register in the
       strip, whose flops drive the crossing, and only its valid bit and
       the returned credit pass a gate at an end, since a fourth queue
       entry at the pins filled the west edge channel past routing. The
       taken configuration packet is registered in its lane and gathered
       by an OR. The returned rows pass a register for each corner of the
       island, since one register for both west corners drove four slices'
       pins through a 207 fF net around the keep-out (run record 024). The lockup latch of a hop between slices stands at the next
       slice's scan input.
     - Bench runs ``latency`` (9 cycles), ``workload`` and
       ``single_lookup_cycles_per_sample`` (16.00); run record 023.
   * - Q21
     - Long-wire repeaters for the top's crossings have no row over a
       slice, so the repair at global route put them at the column edges,
       and the incremental route of the 1,500 changed nets on the
       congested top did not end in 30 minutes.
     - serious
     - Partly fixed. The repair at global route is hold only, with an
       incremental route of its 138 buffers in under a minute. A full route
       after the slew and long-wire repair ended, but overflowed 34,030
       times against 3,963. Slew on the crossings stays open with Q20.
     - Run records 021, 022.
   * - Q22
     - The top's static drop, with every slice at the power of its own
       run and the supplies fed at the bumps, is 2.94% on VSS and 2.27% on
       VDD against the top's 2.0% share. The worst points lie in the SW
       and NE slices, away from the keep-out.
     - serious
     - Fixed in the grid, not yet signed off. The analysis attaches a
       slice's whole current to the middle of its M6 pins, and 7.2 mV of
       the 20.5 mV at the SW slice was the run along one pin to the nearest
       M7 strap. An M7 pair now stands on each slice's centre line, M8 is
       2.0 um at 6.4 um and each bump feeds four M9 straps: 1.48% and 1.39%
       by the same method on the grid stage's database, without the top's
       own cells. The plan's split of 0.4% and 2.0% stays.
     - Run records 022, 024.
   * - Q23
     - The VSS bumps stood on the VDD grid moved by half a pitch, so every
       VSS bump was 35.4 um from four VDD bumps, against the
       specification's 50 um pitch. The 254 bumps were nearly twice the 140
       sites of a 50 um array on the die, and the IR figures of Q22 rested
       on them.
     - serious
     - Fixed in the grid, not yet signed off. One 50 um array from
       (25, 25) um, VSS and VDD in a checkerboard, 70 VSS and 69 VDD
       bumps, four M9 straps under each pad column. The grid stage fails
       when two bumps stand closer than the pitch. By the method of Q22 the
       drop rises to 1.91% on VSS and 1.84% on VDD, within the top's 2.0%.
     - Run record 026.

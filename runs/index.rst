Runs
====

Each row is one run of the flow or of a decisive experiment. Slack is at SS in
``func`` unless stated, in ps. Area is the standard-cell area in um2, macros
excluded. A dash marks a figure that the run did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area
     - record
   * - 001
     - see record
     - ``emb_pool``
     - synthesis, three sizes
     - -
     - -
     - -
     - -
     - -
     - 20,449 to 31,058
     - -
     - `001 <001_pool_sizing.rst>`_
   * - 002
     - see record
     - ``emb_slice``
     - placement
     - -388
     - -1,603,278
     - 13.5
     - -
     - -
     - 89,404
     - 11,915
     - `002 <002_first_synthesis.rst>`_
   * - 003
     - see record
     - ``emb_pool``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 18,788
     - 3,368
     - `003 <003_pool_area.rst>`_
   * - 004
     - see record
     - ``emb_slice``
     - placement, views
     - +27.6
     - 0
     - +13.4
     - -
     - -
     - 82,143
     - 11,015
     - `004 <004_slice_placed.rst>`_
   * - 005
     - see record
     - ``emb_slice``
     - placement, views
     - +3.3
     - 0
     - +12.4
     - -
     - -
     - 76,779
     - 10,321
     - `005 <005_write_buffer.rst>`_
   * - 006
     - see record
     - ``scaup_emb``
     - placement
     - -580
     - -462,905
     - +7.0
     - -
     - -
     - 45,364
     - 9,192
     - `006 <006_top_placed.rst>`_
   * - 007
     - see record
     - ``scaup_emb``
     - placement
     - +3.8
     - 0
     - +12.4
     - -
     - -
     - 45,690
     - 9,543
     - `007 <007_top_timing.rst>`_
   * - 008
     - see record
     - ``scaup_emb``
     - clock tree, stopped in legalization
     - -724
     - -150,152
     - -195
     - -
     - -
     - -
     - -
     - `008 <008_top_clock_tree.rst>`_
   * - 009
     - see record
     - ``emb_slice``
     - global route
     - +11.6
     - 0
     - +9.9 (FF)
     - 0
     - -
     - 77,830
     - 11,988
     - `009 <009_slice_clock_tree.rst>`_
   * - 010
     - see record
     - ``emb_slice``
     - GDS, sign-off run
     - +27.5
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 77,830
     - 11,988
     - `010 <010_slice_routed.rst>`_
   * - 011
     - see record
     - ``scaup_emb``
     - clock tree
     - -426
     - -99,925
     - +0.9 (FF)
     - -
     - -
     - -
     - -
     - `011 <011_top_clock_tree.rst>`_
   * - 012
     - see record
     - ``scaup_emb``
     - global route, stopped
     - -
     - -
     - -
     - 1,003,041
     - -
     - -
     - -
     - `012 <012_top_global_route.rst>`_
   * - 013
     - see record
     - ``scaup_emb``
     - clock tree (two placement experiments)
     - -253
     - -109,773
     - -8.9 (FF)
     - see record
     - -
     - -
     - -
     - `013 <013_west_lanes_moved.rst>`_
   * - 014
     - see record
     - ``scaup_emb``
     - global route, stopped (and a placement experiment)
     - -164
     - -37,007
     - -10.0 (FF)
     - 642,090
     - -
     - -
     - -
     - `014 <014_west_lanes_split.rst>`_
   * - 015
     - see record
     - ``emb_slice``
     - GDS, sign-off run
     - +20.3
     - 0
     - +5.9
     - 0
     - see record
     - 77,827
     - 11,987
     - `015 <015_slice_ir.rst>`_
   * - 016
     - see record
     - ``scaup_emb``, ``emb_slice``
     - top: global route, stopped; slice: detailed route
     - -193 (top, tree)
     - -21,692 (top, tree)
     - +4.4 (top, FF)
     - 271,365 (top); 0 (slice)
     - -
     - -
     - -
     - `016 <016_m6_over_slices.rst>`_
   * - 017
     - see record
     - ``scaup_emb``, ``emb_slice``
     - top: global route, stopped; slice: sign-off (fails on slew), ECO stopped
     - -63.1 (top, tree); +10.1 (slice)
     - -6,593 (top, tree); 0 (slice)
     - +4.7 (top, FF); +4.4 (slice)
     - 144,063 (top, one iteration)
     - 0 (slice)
     - 76,779 (slice, synthesis)
     - 11,998 (slice)
     - `017 <017_west_bands.rst>`_
   * - 018
     - see record
     - ``scaup_emb``, ``emb_slice``
     - slice: global route with the slew margin; top: tree, 12 global-route iterations on trial databases
     - +4.9 (slice, global route); -36.3 (top, tree)
     - 0 (slice); -1,486 (top, tree)
     - +7.2 (slice, FF); +5.0 (top, FF)
     - 0 (slice); 29,344 (top, 12 iterations, trial)
     - -
     - -
     - -
     - `018 <018_slice_pins.rst>`_

   * - 019
     - ``5c06083``
     - ``scaup_emb``, ``emb_slice``
     - top: the flow's global route (12 iterations, repair stopped); slice: detailed route lost to the out-of-memory killer
     - -8.6 (top, tree); -344.3 (top, global route, before repair)
     - -150 (top, tree); -69,845 (top, global route)
     - +3.7 (top, FF, tree)
     - 3,610 (top, 12 iterations; 29,344 in 018)
     - -
     - -
     - -
     - `019 <019_channels_blocked.rst>`_
   * - 020
     - ``942e8fd``
     - ``emb_slice``, ``scaup_emb``
     - slice: detailed route, final, whole sign-off run (26 checks pass, electrical open); top: 12 global-route iterations on run 019's tree database, trials K, M and R
     - +6.3 (slice, sign-off); -209.9 (top, global route R, before repair; -344.3 in K)
     - 0 (slice); -54,405 (top, R)
     - +5.5 (slice, sign-off); -6.2 (top, FF, R)
     - 0 (slice); 3,607 (top, R)
     - 0 (slice)
     - 78,006 (slice)
     - 12,009 (slice)
     - `020 <020_slice_signoff_crossings.rst>`_
   * - 021
     - ``3a0a09c``, ``671f30e``
     - ``emb_slice``, ``scaup_emb``
     - slice: scan-enable repair at global route, detailed route, final, whole sign-off run (SIGNOFF PASS); top: rebuilt with the east crossings, global route, repair stage stopped in its incremental route, one detailed-route iteration on the unrepaired global route (stopped)
     - +5.1 (slice, sign-off); -272.1 (top, global route, before repair)
     - 0 (slice); -62,509 (top, global route)
     - +5.5 (slice, sign-off); -31.8 (top, FF, global route)
     - 0 (slice); 4,479 (top, 12 iterations)
     - 0 (slice); 54,998 (top, after the first detailed-route iteration)
     - 78,074 (slice)
     - 12,036 (slice)
     - `021 <021_scan_enable_east_crossings.rst>`_
   * - 022
     - ``b5a404a``, ``d07cd40``
     - ``scaup_emb``
     - trial A: run 021's top routed (three detailed-route iterations), finished to GDS, sign-off without drc; build B: the top on the routed slice's views to global route, two repair variants; build P: the committed flow from placement, three detailed-route iterations, GDS, sign-off without drc, mutants and coverage
     - -330.1 (A, extracted); -368.6 (P, extracted)
     - -140,392 (A); -129,521 (P)
     - -96.0 (A, SS); +0.3 (P, FF)
     - 4,479 (A); 3,963 (B); 4,121 (P)
     - 22,531 (A); 22,004 (P)
     - 53,224 (top, synthesis, buffers and ties aside)
     - 12,185 (P)
     - `022 <022_first_top_route_signoff.rst>`_
   * - 023
     - ``42fcb48``, ``a6d614a``
     - ``scaup_emb``
     - RTL: crossings of the west column and the island registered (Q20); first build with a fourth pooled entry to global route; second build to global route and hold repair; third build (west register kept to the strip) to global route
     - -398.4 (first, global route); -447.1 (second, global route), -766.7 (second, after hold repair); -544.1 (third, global route)
     - -42,149 (first); -67,855 (second, before repair); -64,478 (third)
     - +5.1 (second, SS); -1.7 (second, FF)
     - 71,100 (first); 5,628 (second); 5,529 (third)
     - -
     - -
     - -
     - `023 <023_crossings_registered.rst>`_
   * - 024
     - ``f819b89``, ``969d46e``
     - ``scaup_emb``
     - RTL: a returned-row register for each island corner; synthesis keeps one reset flop and one set of BIST collar flops for each slice; grid for IR; trial with the west lanes' bands against their channels (dropped); build to global route and hold repair
     - -290.2 (bands trial, global route); -210.3 (build, global route)
     - -26,229 (bands trial); -16,559 (build)
     - +5.3 (build, SS); -4.1 (build, FF)
     - 48,769 (bands trial); 6,096 (build)
     - -
     - -
     - -
     - `024 <024_corner_registers_grid.rst>`_
   * - 025
     - ``bef1160``, ``225ca8b``
     - ``emb_slice``, ``scaup_emb``
     - slice: rebuilt from a clean checkout to GDS, whole sign-off run (SIGNOFF PASS); top: builds C and D on the slice's tree views to global route, the inner lanes' bands moved in D, two detailed-route iterations of D; build M on the routed slice's views to global route and hold repair
     - +5.1 (slice, sign-off); -290.6 (C), -199.7 (D), -243.1 (M), top at global route
     - 0 (slice); -31,647 (C), -23,904 (D), -19,097 (M)
     - +5.5 (slice, sign-off); -4.8 (C, FF), -4.0 (D, FF), -1.2 (M, FF)
     - 0 (slice); 6,123 (C), 3,053 (D), 2,729 (M)
     - 0 (slice); 28,385 (D, after two detailed-route iterations)
     - -
     - 12,036 (slice)
     - `025 <025_inner_bands.rst>`_
   * - 026
     - ``3746e59``
     - ``scaup_emb``
     - power grid on the slice's tree views: one 50 um checkerboard bump array (70 VSS, 69 VDD, nearest two 50.0 um apart); static IR estimate without the top's cells 1.91% VSS and 1.84% VDD (run 024's array 1.48% and 1.39%)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `026 <026_bump_array.rst>`_
   * - 027
     - ``6837cd9``
     - ``scaup_emb``
     - synthesis to clock tree on the slice's tree views, three versions of the tree stage: as it was, chains 8 to 11 stitched again on the leaf nets with the hop latches at the next slice's pin, and at the launching slice's pin (kept)
     - -126.3 (as it was), -126.8 (kept), clock tree stage
     - -11,873 (as it was), -13,817 (kept)
     - +2.0 (as it was, FF), +4.7 (kept, FF)
     - -
     - -
     - -
     - -
     - `027 <027_lockup_latches.rst>`_
   * - 028
     - ``bb88333``
     - ``emb_slice``, ``scaup_emb``
     - slice: rebuilt from a clean checkout and routed clean; top: build R with the port, BIST crossing, lockup latch and bump repairs, to global route and hold repair
     - -32.8 (tree stage), -329.8 (global route)
     - -272.3 (tree stage), -18,342.6 (after hold repair)
     - +5.3 (SS), +2.6 (FF)
     - 3,831
     - 0 (slice)
     - -
     - -
     - `028 <028_repairs_build.rst>`_
   * - 029
     - ``e0f60fd``
     - ``emb_slice``, ``scaup_emb``
     - top: build S with the rows beside the keep-out blocked, the east corner registers kept east and setup sized on the global route, to global route and repair; build R's global route repaired again by sizing (trial); slice: rebuilt from placement with its chains stitched on its tree
     - -46.1 (tree stage), -220.0 (global route), -182.1 (after repair); build R trial -72.2
     - -1,437.4 (tree stage), -2,705.6 (after repair)
     - +6.0 (SS), -2.4 (FF)
     - 3,156
     - -
     - -
     - -
     - `029 <029_keepout_rows_sizing.rst>`_
   * - 030
     - ``9830e79``
     - ``scaup_emb``
     - top: build T with the request pins facing the E slice, on the slice's final views, to global route and repair; detailed route stopped in its second iteration, and a trial of two iterations
     - -25.7 (tree stage), -202.3 (global route), -13.5 (after repair)
     - -139.0 (tree stage), -13.5 (after repair)
     - +5.3 (SS), +2.4 (FF)
     - 2,626
     - 99,058 after the first detailed-route iteration, 56,467 after the second (trial)
     - -
     - -
     - `030 <030_request_pins.rst>`_

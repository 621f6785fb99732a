017: west pins in ring order, wider pooled-port bands, slice slew ECO
=====================================================================

Run 016 left the top's global route overflowing beside the west slices'
macro corners and in the island's north-west part, and the top 193 ps short
of setup after its tree. The slice of run 016 had not finished its sign-off.
This record covers three trials of the top's placement, the top rebuilt with
their fixes against the routed slice's views, the slice's whole sign-off run
and the ECO that it called for.

What overflowed
---------------

The congestion report of run 016's first global-route iteration was summed
over tiles of 12 and 57 um. Most of its overflow was vertical, in two places:

* the pooled-port bands at the inner pin groups, where up to 572 nets of one
  queue crossed a single row of the 11.66 um west edge channel;
* the strip's north-west part beside the north-west corner gap, where nets
  of the bands of lanes 5, 6 and 7 crossed one row 1,739 times. Lane 7's
  band sat at the top of the strip, while its slice (W) takes its lanes at
  the island's south-west corner.

The port registers were placed in name order, so a queue's head, second and
third entries each took a third of the band and every bit's wires ran the
band's height. Counted on the trial placement below, the band of lanes 1 and
2 held 2,536 cells in 464.5 um2 of rows:

.. code-block:: text

   west edge band 139-187    cells 2536 area 448.7 rows 464.5 util 96.6% pins/um2 30.91
   strip 236-316 x 168-316   cells 21652 area 3338.1 rows 10233.0 util 32.6% pins/um2 11.68

Changes
-------

* The west pin groups pair the lanes in ring order from the W slice: 7 and
  0 at the south edge channel, 1 and 2 and 3 and 4 at the inner channels, 5
  and 6 at the north edge channel. The strip holds the lanes in the same
  order, so the lanes of the W and SW slices sit at the strip's south end,
  beside the corner where those slices take them, and those of the N and NW
  slices at its north end (``floorplan.tcl``, ``place.tcl``).
* The port registers are sorted by the height of their pin, with the three
  entries of one bit side by side, and take every second or third slot.
  Each pair's band is 96 um (was 48 um).
* The reset synchronizer and its test bypass gates stand beside the driver
  of the lanes' reset copies. The placer had put the bypass gates beside the
  ``rst_n`` pin, 160 um south of the synchronizer, so the far pooled ports'
  reset copies missed setup by 193 ps. A first version moved them to the
  middle of the island's west edge. The review (design review Q1) showed
  that it took the ``rst_n`` path in capture and shift mode from 218.2 to
  16.5 ps of slack, so they now follow the driver.
* The tree groups the west edge channel's registers by gaps of more than
  20 um, one branch for each pin group (Q2).
* Global route holds back fewer tracks on the layers above M4: 0.25 on M2
  and M3, 0.2 on M4, 0.15 on M5, 0.1 on M6 and M7 (Q4).

A reset pipeline register in the RTL was tried first, so that the lanes'
copies would load from a register instead of the bypass mux. The bench's
``core_reset``, ``bist`` and ``directed`` runs failed on it (a link was still
up after four cycles of reset), since it delays every reset by a cycle. It was
taken back and the RTL is unchanged.

Trials
------

Each trial ran the top's floorplan and placement against the views of the
routed slice of run 016 and one global-route iteration on the placed
database (0.25 on every layer, no pin access).

.. list-table:: Top, one global-route iteration on the placed database
   :header-rows: 1

   * - 
     - trial A: pins and strip in ring order, registers by pin, 48 um bands
     - trial B: and 96 um bands, every second or third slot
   * - overflow
     - 174,633
     - 149,211
   * - of it on M6
     - 87,489
     - 80,081
   * - overflow in the west edge channel (x below 57 um)
     - about 7,000, beside the inner groups
     - about 400

Run 016's figure (271,365) was taken after the tree against the views of
the slice's tree database, so it compares only roughly. What trial B leaves
is in the island: the north-west corner gap, where the N and NW slices face
each other with their crossbar pins, the keep-out's surroundings, and the
south-east corner gap, where the S and SE slices face each other.

Trial B's tree gave setup -66.0 ps at SS (TNS -4,602) and hold +7.2 ps at SS
and +4.0 ps at FF, against -193.4 ps (TNS -21,692) in run 016. The reset paths
left the worst list. The worst paths are now the request arbiter's, from a
slice's ``request_shard`` through ten levels of pick logic (-66 ps), and
the pooled ports' entries (-38 ps).

Slice sign-off and ECO
----------------------

The whole ``signoff run signoff/emb_slice.toml --record`` on the slice of
run 016 took 87 minutes with 6 jobs. It failed on slew alone:

.. code-block:: text

   FAIL  electrical   17 of 25 items passed, 2782 s
           fail slew/func/SS: 1 pins over; worst u_cache/u_miss_queue/_10428_/A 0.3305 ns (at most 0.32)
           fail slew/func/FF: 2 pins over; worst u_cache/u_slot_table/_42942_/B 0.3201 ns (at most 0.32), ...
   SIGNOFF FAIL emb_slice (not signed off): 26 passed; failed: electrical; ...

Timing, DRC, LVS, IR, bench, mutants, gate-level runs and the rest passed.
The finishing stage's own report lists the same three pins (330.49, 320.11
and 320.09 ps), but the stage does not stop on them. The first pin's driver
is already an SLVT BUFx5, 145 um away, and no size of it clears the pin,
since the slew comes from the wire. The post-route stage now mends drivers against a
limit of 300 ps: a threshold swap first, then the smallest larger buffer that
clears the pin, and where no size clears a pin over 310 ps, a buffer halfway
along the wire. The new ECO stage (``flow/emb_slice/eco.tcl``) makes the
resizes and splits on the routed database, legalizes only those cells and
routes their nets again.

Three tries of the ECO on the routed slice legalized the changed cells and
began the detailed route, and each stopped on a scan flop's enable pin that
the router found without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_pool/gen_set\[2\].set_ring\[708\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_pool/gen_set\[0\].set_ring\[636\]$_DFF_P_/SE does not have access point

The tries went from 3 resizes and 16 splits to 2 resizes and 3 splits, with
nets of more than 40 pins and scan-enable nets left alone, and the last one
routed the first pin's net and its neighbours' again. It passed that pin and
stopped on the second, 40% into the first pass. A fourth try, with both
pins' neighbourhoods routed again, passed both and stopped on a third
(``u_cache/u_slot_table/pin[0][282]$_SDFFCE_PN0P_/SE``) late in its first
pass, with 1,043 violations open. (An earlier try stopped on a legalization
check, since the inserted buffers had been held in place with the other
cells.) The stage is kept as ``make slice-eco``, with up to four tries that
each add the pins found without access to the nets routed again, but the
finishing stage still reads the routed database without the ECO, so the
slice stays at SIGNOFF FAIL on slew. The post-route stage's threshold swaps
against the lower limit (8 more SLVT drivers) are in the slice's final
database, whose report gives setup +10.1 ps at SS and hold +4.4 ps at FF as
before. The post-route stage first chose its setup swaps with the resized
drivers in place, which the finishing stage does not have, and a fourth pin
(``u_cache/u_fill/fill_data[102]$_DFF_P_/D``, 326.8 ps) went over the
limit. The resized drivers now go back before the setup swaps are chosen.

Top rebuilt
-----------

The top was built again from synthesis with these changes, against the
views of the routed slice of run 016 (5 threads to the tree, then 5 for the
global route):

.. code-block:: text

   reset synchronizer and 2 gates moved beside _43599_ (19 pins) at 269.436 187.039 um
   west edge channel: 4 register groups
   Tree built, repaired (ps)
     slow setup WNS    -63.1  TNS    -6593.0  hold WNS     10.8  TNS        0.0
     fast setup WNS    161.1  TNS        0.0  hold WNS      4.7  TNS        0.0

The ``rst_n`` bound in capture and shift mode keeps 50.8 ps. The floorplan
and scan target check (``make check-floorplan``) passes on both placed
levels, and ``signoff run --early`` on the placed top passes lock,
placement, exceptions, constrained and sdc. The worst setup paths are the
request arbiter's (``request_row`` -63.1 ps, ``used_q``
-62.4 ps), from a slice's ``request_shard`` through ten levels of pick logic,
and the pooled ports' entries (``second_data`` -47.3 ps).

.. list-table:: Top, one global-route iteration after the tree (no pin access)
   :header-rows: 1

   * - 
     - run 016
     - this run, 0.25 on every layer
     - this run, adjustments by layer
   * - overflow
     - 271,365
     - 182,697
     - 144,063
   * - of it on M6
     - 109,274
     - 92,922
     - 91,973

The stage itself (pin access, then up to 12 iterations) still did not
converge. After its twelfth iteration the router began to take the
double-width rule off clock nets, as in runs 014 and 016, and the stage was
stopped in its third round, about 2 h 30 min after it began:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_west_3_feed
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_island_00

.. image:: img/017_top_placed.png
   :width: 600

The placement density of the rebuilt top: the pooled ports in four bands
along the west edge channel, the strip along the island's west edge, and the
request arbiter's square in the island's east half.

.. image:: img/017_top_groute_overflow.png
   :width: 600

What overflows now is in the island. Binned in 57 x 54 um tiles, the
congestion report of the iteration with adjustments by layer puts 14,173 of
its listed overflow at the north-west corner (x 171 to 285 um, y 324 to
378 um). There the N and NW slices bring their crossbar, BIST, scan and
configuration pins (428 each) to the two faces of one 11.9 um gap, x 224 to
236 um and y 330 to 377 um, and the wires of lanes 3 to 6 arrive beside
them. The keep-out's surroundings follow (7,708), then the south-east corner,
where the S and SE slices face each other the same way (2,014), and the
south-west corner (1,776). The north-east corner shows none.

Counted from the route guides of that iteration, 2,306 nets cross the
northern inner channel (y 322 um) between x 150 and 300 um, and 714 of them
belong to lane 6's strip band, the northernmost, which sits against that
channel. A lane needs about 135 wires to its slice, so most of the rest are
the band's own nets, which the router sent over the N and NW slices on M7 to
get round the corner. Candidates for the next pass: keep the strip's bands
off the island's north edge, bring lanes 3 and 4 in over the W slice's free
M6 instead of past the corner, or move the N and NW slices' crossbar pins
apart, which needs a slice rebuild.

A trial kept the strip's bands 16 um off the island's north edge (one band's
height, not in the flow). Against the rebuilt top's placement, one iteration
on the placed database (0.25 on every layer) gave:

.. list-table:: One iteration on the placed top, overflow listed in the report by tile
   :header-rows: 1

   * - 
     - rebuilt top
     - bands kept off the north edge
   * - total overflow
     - 149,061
     - 144,213
   * - north-west corner (y 324 to 378 um)
     - 12,308
     - 6,297
   * - strip's north part below it (y 270 to 324 um)
     - 1,424
     - 3,200
   * - keep-out's surroundings
     - 11,065
     - 11,258

It halves the corner but moves part of it south, so the two rows of tiles
together lose about a third.

Clock skew through the hierarchy was measured on stand-ins (the routed
slice, the top's tree database with estimated wires), ``make clock-skew``:

.. code-block:: text

   clk: 135923 registers, insertion delay 417.1 to 779.3 ps, spread 362.2 ps    (SS)
   clk: 135923 registers, insertion delay 284.0 to 603.4 ps, spread 319.4 ps    (FF)

The slices' registers lie within 517 to 649 ps at SS. The top's own span
the whole range, from the returned-row port registers at the east edge
(417 ps) to the pooled ports of lane 7 (779 ps), while the tree stage
reports the top's registers at a mean of 691.1 ps. The stand-ins estimate
the top's wires in their own way, and the difference was not looked into.

Not run in this pass: the top's detailed route, GDS and sign-off; a whole
sign-off run on the slice after the new threshold swaps; the project's own
checks on a final top.

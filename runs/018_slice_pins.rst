018: slew margin in the slice, spread slice pins (taken back), clock rules in the top's global route
=====================================================================================================

Run 017 left the slice three pins over the slew limit after routing and the
top's global route running without end. This record covers the slice's
repair margin, a slice pin layout meant to relieve the top's north-west
corner, which was built, measured and taken back, and the cause of the
top's endless global route.

Slice: slew and capacitance margin
----------------------------------

The three pins of run 017 (330.5 ps at SS, 320.1 ps at FF, against 320 ps)
were within 3% of the limit on the global route's parasitics, so the repair
before routing left them alone. ``global_route.tcl`` now repairs slew and
capacitance to 80% of their limits, before and after the timing repair.
Rerun on the tree database of run 016 (the same placement and tree):

.. code-block:: text

   [INFO RSZ-0034] Found 39 slew violations.
   [INFO RSZ-0036] Found 4 capacitance violations.
   [INFO RSZ-0038] Inserted 75 buffers in 43 nets.
     slow setup WNS      4.9  TNS        0.0  hold WNS     29.0  TNS        0.0
     fast setup WNS    191.6  TNS        0.0  hold WNS      7.2  TNS        0.0

The detailed route pinned at 8 threads was started on it and stopped for
the pin trials below. After the trials the slice was built again to this
stage with run 017's pins and gave the same figures. No routed slice with
the margin exists yet, so the slew after routing is not measured.

Spread slice pins
-----------------

Run 017 put the top's remaining overflow at the island's north-west corner,
where the N and NW slices' crossbar fields (428 pins each, within 50 um of
the corner on every second track) face each other across one 11.9 um gap.
The idea was to spread the pins along the slices' inner edges.

A first trial doubled every pin's offset from the corner in a copy of the
slice abstract and placed the top with it. One global-route iteration on the
placed top gave 101,703 against 149,061 for the old pins. That comparison
was wrong: the old figure was taken with 0.25 on every layer and the trial
with the flow's adjustments by layer (design review Q8). It still led to
three layouts built from the slice's own pin script:

.. list-table:: Layouts built
   :header-rows: 1

   * - layout
     - east edge (crossbar, configuration, BIST, test)
     - north edge (lanes, requests, rows)
     - result
   * - 1
     - every sixth track over 3 to 143 um
     - every sixth track over 1.5 to 145 um, lookups first
     - top placement (ideal clocks): ``row_data`` into the NW slice -286.4 ps,
       TNS -13,181 ps, 143 endpoints
   * - 2
     - as 1
     - as 1, requests first
     - superseded before the top was built
   * - 3
     - as 1, placed by script on M4
     - every second track within 64 um, requests first
     - see below

On the W, SW and NW slices the north edge leads away from the island into
the west column's channels, where no repeater may stand, so layout 1's rows
of 87 to 145 um out added two unbuffered runs of about 200 ps each to the
returned-row path (Q13). Layout 3 kept the north edge near the corner.

Layout 3 was taken to the slice's global route and the top's tree. The top's
tree needs views of the slice's own tree: views of the placed slice have a
clock pin with every register's clock input on it (4,387 fF, longest clock
path 3,033 ps), and a top tree balanced against them came out with setup at
-5,197 ps. The tree stage now stops on such a view, and ``make
slice-cts-views`` writes views of the slice's tree database. On the good
views:

.. list-table:: Top after the tree, old pins (run 017) and layout 3
   :header-rows: 1

   * - 
     - old pins
     - layout 3
   * - setup at SS, WNS and TNS (ps)
     - -63.1, -6,593
     - -160.3, -10,641
   * - request arbiter (``used_q``)
     - -62.4
     - -28.3
   * - ``row_data`` into the N slice
     - met
     - -160.3
   * - pooled ports' second entries
     - -47.3
     - -89.0
   * - hold at SS and FF
     - +10.8, +4.7
     - +5.4, +3.9
   * - one global-route iteration, total overflow
     - 144,063
     - 168,976
   * - of it on M6
     - 91,973
     - 100,120

Binned in 40 um tiles, the vertical overflow in the congestion report:

.. list-table:: Vertical overflow by tile after one iteration
   :header-rows: 1

   * - tile (x, y in um)
     - old pins
     - layout 3
   * - north-west corner, 200-240, 320-360
     - 8,820
     - 7,973
   * - north-west corner, 240-280, 320-360
     - 3,744
     - 3,454
   * - south-west corner, 200-240, 160-200
     - 4,147
     - 2,811
   * - keep-out, 280-320, 240-280
     - 557
     - 2,276
   * - south-east corner, 440-480, 120-160
     - 1,627
     - 1,179

The north-west corner barely changed. The W slice's ``xbar_in_`` pins now
faced the keep-out (Q10), and the far ends of the fields drew wires across
the macro corners' blocked M6. The south-east corner, where the S and SE
crossbar fields face each other in the same way, overflowed only 1,627 with
the old pins, so the face-off is not what blocks the north-west corner: that
corner also holds the strip's lanes 5 and 6 and is the way into the island
past the keep-out. The slice's pins went back to run 017's layout. The
review of the spread (design review Q7 to Q13) and the floorplan check,
which now holds each interface to its inner edge at any distance from the
corner, stay.

Why the top's global route never ended
--------------------------------------

The stage's log in runs 016 and 017 ran 12 overflow iterations, dropped the
routing rule of one or two clock nets, and started 12 iterations again:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 11/12
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_west_3_feed
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_island_00
   [INFO GRT-0102] Start extra iteration 1/12

The tree builder of this OpenROAD version gives every clock net a rule with
wider spacing, and the tree stage gave 20 trunk and feed nets a rule of its
own with double width. Run 017's tree database held 82 such nets. The global
router treats these rules as soft: it drops them one net at a time and
restarts its iterations after each, a cost described in the OpenROAD issue
"grt: Global routing very slow". Each round took about 50 minutes, so
the stage could not finish, and the overflow it would have reached was never
known. What had been read as non-convergence was this restart loop.

Three runs of 12 iterations (4 threads each) on run 017's tree database
measured it, with the congestion report binned in 40 um tiles:

.. list-table:: Top, 12 global-route iterations after the tree
   :header-rows: 1

   * - 
     - E0: all clock rules off
     - E0b: the stage's double-width rule kept
     - E1: all rules off, strip 16 um below the island's north edge
   * - finished
     - yes, 67 min
     - no: after 12 iterations it dropped the rule of ``clk_west_3_feed`` and started again
     - yes, 66 min
   * - total overflow
     - 33,670 (M6 16,065)
     - -
     - 29,344 (M6 14,097)
   * - north-west corner tiles (x 200 to 280, y 320 to 360)
     - 13,253
     - -
     - 7,328
   * - south-west corner tiles (x 200 to 280, y 80 to 200)
     - 13,191
     - -
     - 15,895
   * - south-east corner tile (x 440 to 480, y 120 to 160)
     - 1,124
     - -
     - 1,044
   * - west column (x 0 to 160)
     - 534
     - -
     - 510

With 12 iterations the west column clears. What is left is at the island's
two west corners, where the two slices of each corner, their lanes from the
strip and the way past the keep-out to the hub meet. The east corners, with
the same two slices each and the same crossbar face-off at the south-east
one, overflow about 1,000. The tree stage now takes every routing rule off
the clock nets, and the strip stops 16 um below the island's north edge.
The double width on the trunk is given up: the balance rounds absorb the
trunk's extra delay.

The top rebuilt
---------------

The top was built again from synthesis with both changes, against views of
the slice's tree database at its global-route state (run 017's pins, the
repair margin). The tree stage took the rules off 62 nets. After the tree,
with estimated wires:

.. code-block:: text

   balance round 1 slow: slice registers at 704.6 ps (pins 394.3 + insertion 310.3)
     slow setup WNS    -36.3  TNS    -1491.1  hold WNS      7.7  TNS        0.0
     fast setup WNS    173.3  TNS        0.0  hold WNS      5.0  TNS        0.0

.. list-table:: Failing endpoint groups at SS after the tree
   :header-rows: 1

   * - endpoints
     - worst (ps)
     - group
   * - 16
     - -36.3
     - ``u_request_arbiter/used_q``
   * - 25
     - -33.4
     - ``u_request_arbiter/request_row``
   * - 29
     - -27.0
     - ``g_lane[*].u_pooled_port/second_data``
   * - 5
     - -14.1
     - ``g_lane[*].u_pooled_port/pooled_data``
   * - 5
     - -13.8
     - ``u_request_arbiter/request_slot``

Run 017's top had -63.1 ps on the same paths against the routed slice's
views, whose insertion was 248.8 ps, so the two figures are not a like
comparison. The ``rst_n`` bound in capture and shift mode keeps 5.2 ps (run
017: 50.8 ps). The top's own global-route stage has not run on this
database.

.. image:: img/018_top_placed.png
   :width: 500

Checks seen to fail
-------------------

* The tree stage's new guard stops on the placed slice's view (``no clock
  tree (min_clock_tree_path 0.00000)``) and passes on the routed slice's
  view (insertion 248.8 ps).
* The floorplan check's ``pins_inner_edges`` fails on the fault case that
  moves ``lookup_valid`` to the east edge and passes on the placed slice
  (763 ports, farthest 139.1 um out with the spread pins, within 50 um with
  the pins of run 017).

Not run
-------

No slice was detail-routed in this record, so the slew margin's effect
after routing, and a whole ``signoff run`` on the slice, are still to come.
The top was not globally routed with the new tree stage, and it has no
detailed route, GDS or sign-off. The figures above marked E0, E0b and E1
come from trial databases, not from the flow's own stage.

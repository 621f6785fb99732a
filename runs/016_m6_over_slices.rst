016: slice M6 left to the top, clock tree balanced at both corners
==================================================================

Design review P1 showed that the channels cannot carry the slices' ports.
The ring puts two slices' pin edges face to face in each 11.88 um gap at an
island corner. A gap offers about 555 usable horizontal tracks (M2, M4, M6)
and 572 vertical ones (M3, M5, M7) after the 0.25 adjustment, and a slice
brings out 335 pins on its R0 north edge and 428 on its east edge. Any split
of a slice's 763 pins between its two edges needs at least one gap to carry
more than it has (2a at most 555 and 2b at most 572 give a + b at most about
563), and the west corners carry 1,104 lane wires on top of that. Run 014's
overflow maps show the clusters at those corners.

Three trials
------------

Each trial changed the slice's grid stage, wrote the slice's abstract from
its placement, and ran the top's placement, tree and one global-route
iteration against it (4 threads).

* Bands. The slice kept M6 free of its own wires and straps in 16 x 80 um
  bands along its north and south edges near the port corner, and M5 free
  along its east and west edges, with the configuration pins moved north.
  The slice's own global route did not converge: after more than 50
  iterations it still overflowed, since the bands sit on the slice's most
  congested corner. The top's overflow was 699,488 (642,090 before). The
  trial was stopped and is not in the flow.
* Slice signals on M2 to M5 only, M6 for straps only. The top's first
  iteration fell to 201,355, but the slice's global route overflowed by
  2,668 over its macros (x 28 to 71 um, y 2 to 88 um), where its wires must
  cross the fakerams, whose blockages reach M4.
* Slice signals on M6 over the macro corner only. The slice's router is
  blocked on M6 outside a rectangle 8.64 um beyond the macros' extents (x
  below 96.32 um and y below 95.90 um in R0). The blockages are made after
  the grid is built, so the straps, a VDD and VSS pair every 5.4 um, stay.
  The slice's global route had no overflow, with M6 26% used. This is the
  flow now.

The abstract covers every layer over the whole slice except M6, where it
covers the macro corner only (``flow/emb_slice/views.tcl``). The straps stay
in it as the supply pins, so the top routes between them. The top's own M5
and M6 straps stop at the slices' edges as before (``flow/scaup_emb/pdn.tcl``).
The pins did not move: the LEF's pin section is the same as in run 015.

Clock tree at both corners
--------------------------

Design review P2 showed that the top's balance stage read the slow corner
only, and that a branch whose delay is mostly wire arrives early at FF. The
stage now reads each register's arrival at SS (late) and FF (early) and gives
each branch the count of delay buffers with the smallest error at either
corner. The review's own case, a branch 50 ps late at SS and 150 ps at FF,
has no count within 30 ps (M1). On a trial placement against the views of
run 015's routed slice, no branch was like that:

.. code-block:: text

   branch offsets from the slices' registers after balance (ps)   SS            FF
   pooled ports west_0 to west_3                                  +1.9 to +9.2  -9.0 to +2.2
   east ports                                                     -1.0          +2.6

After the tree that trial gave setup -162.0 ps at SS and hold -3.9 ps at FF,
against -164.1 and -10.0 ps in run 014.

This pass built the top against views written from the slice's clock-tree
database, since the routed slice was not ready (see below), and two more
faults showed:

* The step of a delay buffer at FF was taken as the slices' insertion ratio
  (FF/SS 0.70), but a BUFx4f in a chain gives 18.7 ps at SS and 9.3 ps at
  FF. The island's chains of 14 to 24 buffers then left its registers 48 to
  62 ps early at FF. The step is now read at both corners from the longest
  chain after the first round.
* The port budgets count from the mean clock arrival of the top's own
  registers (the island's, mostly), not from the slices'. The island's
  branches, which carry the slices' insertion delay as buffers, cannot match
  the slices at both corners (about 40 ps off at each), so the pooled ports,
  balanced to the slices, sat 30 ps from the reference and repair gave
  ``pooled_ready`` hold buffers. The port branches are now balanced last, to
  the top's own registers.

.. list-table:: Top clock-tree stage, same placement (ps, estimated wires)
   :header-rows: 1

   * - 
     - balance to the slices, slices' ratio
     - ports to the top's registers, measured step
   * - setup WNS, TNS at SS
     - -182.8, -39,097
     - -193.4, -21,692
   * - hold WNS at SS, FF
     - +5.0, -0.5
     - +8.4, +4.4
   * - hold buffers
     - 1,480
     - 1,396

The worst setup paths are the pooled ports' reset (from the reset
synchronizer across the island and the west column, -193 ps) and
``pooled_ready`` into the pooled port (-150 ps, behind an HB4xp67 that hold
repair still adds at FF). The request arbiter's paths follow.

Views from the placed slice
---------------------------

The first top tree of this pass, against the placed slice's views, put 536
delay buffers on every branch and arrivals near 6.7 ns. The placed slice has
no tree, so its view's clock pin carries every register's clock input
(4,387 fF) and a 1.5 ns insertion. Views for the top's tree now come from the
slice's clock-tree database (``EMB_VIEW_SOURCE=cts``: 11.3 fF, 363 ps
insertion at SS) or from the routed slice.

Global route of the top
-----------------------

The top was placed and its tree built with the changes above (4 threads for
placement, 3 for the tree), then globally routed by ``groute.tcl`` (6
threads). After pin access (19 minutes) the router ran its 12 congestion
iterations in about 100 minutes, still overflowed, and began taking the
double-width rule off clock nets for another round (GRT-0273), as in runs
012 and 014:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net16818
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_island_30

The stage was stopped in its third round (12, 12 and 6 iterations, seven
clock nets' double-width rule taken off, 3 h 20 min with pin access), since
it did not converge. A copy of the stage with one iteration and no pin access
gives the figures that earlier runs were judged by:

.. code-block:: text

   M6             2727399        770166           28.24%            10 /  1 / 109274
   Total         16429868       3965140           24.13%            50 / 54 / 271365
   west column crossing at x 117.936 um: 1120 wires on 3788 usable tracks

.. list-table:: Top global route, one iteration
   :header-rows: 1

   * - 
     - run 014
     - trial (slice M6 for straps only)
     - this run
   * - overflow
     - 642,090
     - 201,355
     - 271,365
   * - west column crossing, channels
     - 268 of 2,180
     - 267 of 2,180
     - 282 of 2,180
   * - west column crossing, M6 over the slices
     - none
     - not counted
     - 838 of 1,608

.. image:: img/016_top_groute_overflow.png
   :width: 600

The crossing fits, and the corner gaps no longer show in the map. What
overflows now is the west edge beside the three west slices' macro corners:
the pin groups of lanes 0, 1, 6 and 7 stand at the edge channels, beside the
SW and NW slices' macro corners, where the slice keeps M6, and their pooled
ports fill a 48 um band of the west edge channel there. Their wires must run
north or south in the 10.8 um channel to reach a height where they can turn
east. The island's north-west part and a spot near its south-east corner
follow.

Trial: edge pin groups on the free bands
----------------------------------------

A copy of the floorplan stage centred the pin groups of lanes 0 and 1 and of
lanes 6 and 7 on the M6 bands that the SW and NW slices leave free (132.2
and 352.7 um, against 163.1 and 321.8 um for the inner groups). It was
stopped during placement. The pooled ports' 48 um bands then overlap those
of the inner groups (lane 1 at 132.1 to 156.1 um and lane 2 at 138.9 to
162.9 um, lane 5 and lane 6 likewise), the second repair took 1,056 s
instead of 367 s, and setup before repair was -809 ps at lane 5's pooled
port. The free heights beside the west column (107 to 220 um and 316 to
378 um) hold less than the four 48 um bands, so the pooled ports need
another arrangement before the pins can move. It is not in the flow.

Slice
-----

The slice was rebuilt from synthesis with the M6 blockage (8 threads to the
tree, 6 for detailed routing). Its global route had no overflow, and after
the repair on global-route parasitics setup was -3.3 ps at SS and hold
+9.0 ps at FF, before the threshold swaps that follow detailed routing:

.. code-block:: text

   Total          3030431        959599           31.67%             0 /  0 /  0
     slow setup WNS     -3.3  TNS      -13.8  hold WNS     29.0  TNS        0.0
     fast setup WNS    191.6  TNS        0.0  hold WNS      9.0  TNS        0.0

Detailed routing is harder with M6 blocked over two thirds of the slice.
It ended clean after about 4 hours (run 015's took 1 h 46 min), with the same
peak memory:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37241.    (first pass, 58 min)
   [INFO DRT-0199]   Number of violations = 6960.
   [INFO DRT-0199]   Number of violations = 5227.
   [INFO DRT-0199]   Number of violations = 295.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 0.
   Detailed route: 0 violations left
   [INFO ANT-0002] Found 0 net violations.

.. list-table:: Slice after routing, flow's own report (ps)
   :header-rows: 1

   * - 
     - run 015
     - this run
   * - detailed route
     - 0 violations, 1 h 46 min, 27.8 GB
     - 0 violations, about 4 h, 27.7 GB
   * - setup, SS ``func``, after threshold swaps
     - +20.3
     - +10.1 (119 swaps)
   * - hold, SS and FF
     - +5.9, +6.1
     - +12.7, +4.4
   * - SLVT share
     - 18.3%
     - 18.3%

.. image:: img/016_slice_routed.png
   :width: 500

The slice's own M6 wires stay over the macro corner. The abstract written
from this database has the same pin section as the placed slice's, and its M6
cover is the rectangle 0 0 96.320 95.904. Its views serve the next top run;
this pass's top used the views of the slice's tree database.

On this slice's final netlist ``make scan-shift-slice`` passes (8 chains,
13,893 shifts, 0 errors) and ``make fourstate`` with the slice netlist in
every slice passes (links up 264 cycles after the reset).

A whole ``signoff run signoff/emb_slice.toml --record`` was started on this
slice (6 jobs). When this record was written it had passed lock, placement,
size, structure, design, grid, equiv, lvs, macros, coverage and crossings;
timing, DRC, IR, bench, mutants and the gate-level runs had not finished, and
runs/signoff.csv still holds run 015's figures.

Not run in this pass: the top's detailed route, GDS and sign-off; the
project's own checks on a final top.

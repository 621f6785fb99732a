019: vertical channels blocked, the strip off the island's corners, the arbiter's pick, the top's tree
=====================================================================================================

Run 018 left the top at 29,344 overflow after 12 global-route iterations,
almost all of it at the island's two west corners, while the east corners
with the same slice pairs overflowed about 1,000. This record finds why,
takes the top through the flow's own global-route stage with the fixes, and
adds two changes made beside it: a shallower pick in the request arbiter
and a reworked top clock tree.

Why the west corners overflowed
-------------------------------

On trial E1 of run 018 (12 iterations), 14,097 of the 29,344 were on M6,
the only horizontal layer over a slice. Binned in 6 um tiles, the
horizontal overflow sat in the vertical channel between the SW and S slices
(x 224 to 236 um) and over the S slice's north-west corner, from y 98 um up
to the island. That channel had rows, and the placer had filled them:

.. code-block:: text

   cells in the channel x 224.2-235.9 um, y 10.8-157.7 um (tE1 tree database)
   1088  31.7 um2  TAPCELL_ASAP7_75t_L
    367  78.7 um2  g_lane[7].u_pooled_port
    344  93.8 um2  repair buffers (wire*)
    314  77.1 um2  g_lane[0].u_pooled_port
    207  19.5 um2  g_lane[7].u_west_port

The SW slice's 428 east-edge pins face that channel, and lanes 7 and 0 cross
the SW slice on its free M6 to the same place. Above it, the strip's bands
of lanes 7 and 0 started on the island's first row, and their own nets were
routed down into the channel: 154 nets with every pin inside
``g_lane[7].u_west_port`` had guides in x 236 to 254 um, y 110 to 167 um,
where that unit has no cell. At the south-east corner, where the S and SE
slices' pin edges face each other across the other vertical channel, the
channel held only a few hub and repeater cells, and the corner overflowed
1,050.

Fixes, judged at 12 global-route iterations
-------------------------------------------

Trial F blocked both vertical channels between the slice columns from the
ring's south edge to its north edge, as the two inner horizontal channels
already were, and started the strip at the island's rows (x 235.9 um) with
the first and last 16 um of those rows left to the corners' wires. Same
settings as E1 (run 017's routed slice views, clock rules off, 4 threads):

.. list-table:: Overflow after 12 iterations, congestion report by zone
   :header-rows: 1

   * - zone
     - E1 (run 018)
     - F
   * - south-west corner (x 200 to 262, y 90 to 222 um)
     - 16,704
     - 514
   * - north-west corner (x 200 to 262, y 262 to 380 um)
     - 10,107
     - 895
   * - strip's east edge (x 290 to 330, y 170 to 310 um)
     - 58
     - 1,162
   * - west edge channel (x 0 to 20 um)
     - 510
     - 1,298
   * - south-east corner
     - 1,050
     - 52
   * - elsewhere
     - 352
     - 88
   * - total (router's figure)
     - 29,344 (M6 14,097)
     - 4,011 (M6 1,706)
   * - setup at SS after the tree, WNS and TNS (ps)
     - -62.4, -5,918
     - -28.9, -1,956
   * - hold after the tree, SS and FF (ps)
     - +7.8, +5.2
     - +12.9, +0.1

The overflow maps of E1 and F (``flow/common/congestion_map.py`` on each
trial's congestion report, one pixel a micron, darker is more):

.. image:: img/019_overflow_E1.png
   :width: 340

.. image:: img/019_overflow_F.png
   :width: 340

What F left had other causes. The cells that placement leaves outside their
area are moved into it, and moved to the nearest edge they stood in one
wall: the 12 um bins along the strip's east edge (x 308 to 320 um) held 88%
to 99% cell area. The repair buffers of the lanes that cross the SW and NW
slices land on the island's first 12 um at its west corners (94% to 101%).
In the west edge channel the wires of lanes 3 and 4 fan out vertically from
the northern inner channel's mouth to 504 port registers (594 vertical
overflow in one 20 um bin).

Trial G moved both kinds of cell into their area by a quarter of the
distance they had to move, up to 30 um. That took the repair buffers of the
request outputs, which cross the E slice, 25 um into the island, and after
the tree the request outputs missed setup by 54.1 ps (against -7.7 ps in F).
Stray cells again go to the nearest point, and G was stopped before its
global route. Trial H kept the quarter for the pulled cells only, up to
16 um: they then stood in one wall 16 um inside the strip's edge, 89% to
102% in the bins at x 296 to 308 um (design review Q14). The placement now
moves the pulled cells across each side of a part of their area by their
rank in distance, the farthest to the part's middle, and takes the parts
from the area's rows, so that a lane beside the keep-out is pulled into the
row pieces west and east of it and not into it (Q15). With that (run I),
the strip's east bins hold 42% to 97%: the pieces east of the keep-out are
full, because the cells of lanes 2 and 3 come from their slices at the east
corners, and the west pieces are nearly empty (0% to 8%). Each part now
takes the pulled cells up to half its row area before the next nearest part
takes them, which left 16% to 27% west of the keep-out and 64% to 93% east
of it (run J, placement only).

The request outputs are registered in the arbiter's square and cross the E
slice to their pins with no row on the way (design review Q16). After the
tree they missed by 10.0 ps with the square three quarters of the way east
(J). Run K moves the square to the east end of the island's rows, 27 um
nearer the pins: the request outputs then meet setup after the tree and
the arbiter's own registers keep -3.1 ps at worst, while the whole top goes
from -18.2 ps (TNS -247) to -8.6 ps (TNS -150).

The flow's own stage
--------------------

Run I took the top through the flow from synthesis (with the arbiter below)
to the flow's global-route stage, with the tree below and the slice views
of run 017's routed slice. Run K added the arbiter's move (below) from
placement on. The stage routes 12 iterations, reports the west column,
then repairs on the global route's parasitics. Both ran at 4 threads and
took about 65 minutes for the 12 iterations.

.. list-table:: Top, the flow's stages (SS unless stated)
   :header-rows: 1

   * - 
     - I
     - K
   * - setup after placement, WNS
     - -0.05 ps
     - met
   * - setup after the tree, WNS and TNS
     - -12.1 ps, -235
     - -8.6 ps, -150
   * - hold after the tree, SS and FF
     - +2.7, +3.6 ps
     - +5.0, +3.7 ps
   * - overflow after 12 iterations
     - 3,881 (M6 2,498)
     - 3,610 (M6 2,318)
   * - west column crossing
     - 1,160 wires on 4,265 tracks
     - 1,151 wires on 4,265 tracks
   * - setup and hold before repair, global-route parasitics
     - setup -340.9 ps (TNS -73,921), -83.2 ps at FF; hold -20.7 ps, -61.8 ps at FF
     - setup -344.3 ps (TNS -69,845), -69.1 ps at FF; hold -31.2 ps, -45.3 ps at FF

.. code-block:: text

   Global route, before repair (ps)                                        (run I)
     slow setup WNS   -340.9  TNS   -73921.0  hold WNS    -20.7  TNS     -466.2
     fast setup WNS    -83.2  TNS     -232.4  hold WNS    -61.8  TNS    -1460.0

By zone, K's 3,610 lie at the west edge channel (1,125), the two west
corners (676 and 1,084) and over the W slice's free M6 (652); the strip's
east edge is clear (I: 1,183, 772, 1,091 and 756):

.. image:: img/019_overflow_K.png
   :width: 340

The repair that follows did not get past its first ``repair_design`` pass
in 40 minutes on either run (76,914 nets to check), and both runs were
stopped there, so the stage has not written a database and no repaired
figures exist.

The setup loss between the tree and the global route is in the clock. One
global-route iteration on K's tree database, with its parasitics, gave
-188.5 ps at SS, and every group over -100 ps ends at a port register in an
edge channel: the pooled ports' entries (186 endpoints, -188.5 ps), the
returned-row port (-138.6 ps) and the shard credits (-120.7 ps). The
island's branches reach their registers through chains of up to 38
inverters, which put the island's registers at about 780 ps, while the
edge channels hang on the one 220 um jump from the south edge that the tree
stage balanced with M5's resistance. With routed wires the two sides no
longer meet (design review Q17). The tree must be balanced again on the
global route's parasitics, or its jumps routed on fixed layers, before the
repair can be judged.

Request arbiter
---------------

The arbiter's worst paths after the tree ran from a slice's offer through
the 16-way credit lookup, the two-pass priority pick, the 8-way select of
the shard and the compare with each shard (``used_q``, -28.9 ps in F). Each
offer's shard is now decoded once, and the decode serves the credit check
and the used flags, and the pick is made in one pass against an order built
from ``priority_mask`` alone. The registers and their values are the same
every cycle. ``make arbiter-equiv`` proves it in Yosys against a copy of the
old module (335 of 335 equivalence cells), and ``make
arbiter-equiv-fault`` leaves 8 cells unproven when the two priority groups
are swapped. In the top's synthesis the arbiter alone, at SS with 300 ps of
input delay on the offers and no wires, went from 343.0 to 397.4 ps of
slack to ``used_q`` and from 14 to 12 cells on its worst offer path. On the
trial database of G the arbiter's own registers missed by 1.2 ps at most.
The bench's twelve runs and the top's mutants give the same figures and the
same two survivors as before.

Top clock tree
--------------

Skew through the hierarchy was 362.2 ps at SS in run 017. The causes found:

* The hand-placed clock buffers had the names of their output nets, so the
  SPEF reader of the skew check took the nets' inner nodes for buffer pins
  and dropped them (3,359 warnings over 413 clock nets in run 017's flat
  session). The buffers are now named apart from their nets.
* The balance compared late SS with early FF arrivals, where the check
  takes their mean, and could only add delay, so one late branch drew three
  to five buffers into every other branch. The goal is now the middle of
  the slices' register window on nominal arrivals, and the chains, now
  inverter pairs spread along the feed, can also shrink. Buffer chains had
  delayed the falling edges that clock the lockup latches by up to 60 ps.
* The corner and island feeds get a buffer every 50 um, and the edge
  channels are fed along the south edge, with one 220 um wire matched in
  the trunk.

On the placement of trial F with the routed slice of run 016 as stand-in,
``make clock-skew`` gave 130.4 ps at SS (slices 757.7 to 852.0 ps, top
721.7 to 836.6 ps) and 166.8 ps at FF, against 362.2 and 319.4 ps. The
stand-in estimates the top's clock wires at the platform's 51 ohm/um and
the tree stage at M5's 19 ohm/um, which moves the west groups 50 to 80 ps
late and some island branches up to 53 ps early; with the stage's own
estimate the figure is 88.1 ps at SS and 69.2 ps at FF. The target is not
met. Insertion grew to about 720 to 850 ps at SS.

Checks seen to fail
-------------------

* The floorplan check's new item ``channel_cells`` passes on the placed top
  of trial F and fails on a copy with one cell moved into the west vertical
  channel (``make check-floorplan-fault-top``).
* ``make arbiter-equiv-fault`` fails the proof on the swapped priority
  groups.

Slice route lost
----------------

The slice's detailed route with the slew margin of run 018 (8 threads,
27.7 GB) was started on the global-route database and reached its third
optimization iteration (1,343 violations left at 90%) after 2 h 17 min.
There it was stopped by the kernel's out-of-memory killer, when the top's
mutant run began its equivalence step on the survivors: that step's Yosys
grew past 21 GB beside the router, on a machine of 47 GB.

.. code-block:: text

   Out of memory: Killed process 14816 (openroad.bin) total-vm:28467388kB, anon-rss:27770116kB
   Out of memory: Killed process 17123 (yosys.bin) total-vm:24646796kB, anon-rss:22934964kB

The mutant run still passed (same two survivors as before, not tried for
equivalence). No routed slice with the margin exists yet, so the slice's
slew after routing and its whole ``signoff run`` are still to come. The
mutant and equivalence runs must not share the machine with a slice route.

Other checks
------------

* ``signoff run --early`` on K's placed top (views of run 017's slice):
  lock, placement (taps), exceptions, constrained and sdc pass, SIGNOFF
  PARTIAL as expected of an early run.
* The top's bench, mutants (28 of 30 and 20 of 20 in control logic, the
  same two survivors) and coverage (99.875% lines, 99.728% branches) on the
  frozen RTL pass.

Not run
-------

No slice was routed in this record (see above). The top's global-route
stage did not finish its repair, and the top has no detailed route, GDS or
sign-off run. Trials E1 and F used the stand-alone 12-iteration script of
run 018; G, H and J were stopped before their global route finished; I and
K ran the flow's own stage. The skew figures rest on stand-in
views with estimated clock wires. The pull's effect on overflow was
measured on I and K only, not on J alone.

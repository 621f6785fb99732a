014: west lanes split, pins facing the channels, global route still overflows
==============================================================================

The design review rows L1 to L4 asked for the west lane to be split in the
RTL. Commit ``3eeb43d`` puts each lane's pooled port (``emb_pooled_port``, a
three-beat queue whose head drives the pooled pins, 252 flops) beside the
pins and the rest (``emb_west_port``, 481 flops) in a strip along the
island's west edge, joined by a beat bus and credits. This run took the top
from that RTL through placement, clock tree and global route (``make
top-groute``, 4 threads) with three flow changes:

* The west pins stand in four groups of two lanes, each facing one of the
  four horizontal channels across the west column (``floorplan.tcl``).
* The lanes' strip bands hold equal row area (lane 3 from y = 216.3 to
  241.9 um, lane 4 from 241.9 to 268.9 um, as review row L2 asked). The
  pooled ports take the lower and upper half of a 48 um band around their
  pin group in the west edge channel.
* The request arbiter is kept to a 40 um square three quarters of the way
  east in the island (see below), and the clock tree gives the pooled ports
  four branches, one for each pin group.

Placement
---------

With the island's other registers held east of the strip, as review row L2
proposed, the request arbiter's registers left its gates spread over the
island (-285 ps, on the RTL before the split). With the registers free in the
island, its pick logic went to the north-east corner and its data muxes to
the slices' corners, and one path crossed the island three times:

.. code-block:: text

   g_slice[7].u_slice/request_shard[1] (emb_slice)      198.4
   u_request_arbiter/wire10960/Y (BUFx12f)              478.7   (four repeaters)
   u_request_arbiter/_2290_/Y (OA211x2)                 828.3
   u_request_arbiter/wire1532/Y (BUFx16f)              1105.5   (five repeaters)
   u_request_arbiter/_2420_/Y (AO22x2)                 1167.0   at x = 226 um, y = 154 um
   u_request_arbiter/request_slot[0]$_DFF_P_/D         1436.0   at x = 443 um, y = 316 um
   slack (VIOLATED)                                    -319.3

Kept to the square, the arbiter's paths came to -17 ps. A gate in front of the shard-credit
registers, which stand at the east edge, is left out of the square (pulled in,
it cost the ``request_credit`` inputs 101 ps).

.. list-table:: Placement, SS ``func``, ideal clock (ps)
   :header-rows: 1

   * - group
     - run 011 (lanes at the edge)
     - this run
   * - west inputs
     - -84
     - met
   * - west outputs
     - met
     - met
   * - east ports
     - met
     - met
   * - register to register
     - met
     - -27.9 (reset to the far pooled ports)

.. image:: img/014_top_placed.png
   :width: 600

Clock tree
----------

The four pooled-port branches arrive at 715 to 725 ps at SS, against 795 ps
for one branch over all four groups. The slices' clock pins spread over 454
to 529 ps, since the two west corners, beside the strip, arrived later; run
011 had them within 4 ps. The balance stage now brings the corners to the
latest of them first. Run again on the same placement, the corners came to
471 to 478 ps, and setup after repair to -141.1 ps at SS (hold -9.0 ps at FF).

.. code-block:: text

   Tree built, repaired (ps)
     slow setup WNS   -164.1  TNS   -37006.7  hold WNS      9.8  TNS        0.0
     fast setup WNS    143.6  TNS        0.0  hold WNS    -10.0  TNS      -38.3

The worst paths are the arbiter's (a slice's offer through the pick to the
east port register, about -190 ps with OCV) and ``pooled_ready`` into the
pooled port, which repair loaded with two hold buffers (280 ps) for the fast
corner and then missed by 47 ps. The same database with the arbiter's square
at five eighths of the island's width gave -139.2 ps at SS.

Global route
------------

The full stage ran 11 congestion iterations, then began taking the
double-width rule off trunk nets (GRT-0273) for a second round, as in run
012, and was stopped after 59 minutes. A copy with one iteration gave:

.. code-block:: text

   Total         12713391       3947020           31.05%            53 / 53 / 642090
   west column crossing at x 117.936 um: 268 wires on 2180 usable tracks

.. image:: img/014_top_groute_overflow.png
   :width: 600

The overflow (642,090 against 1,003,041 in run 012) is over the three slices
of the west column. The nets behind it join cells that stand beside a slice
at different heights, such as a repair buffer of the beat bus at (6, 288) um
in the west edge channel and its load at (227, 278) um in the strip. Neither
L nor Z shape inside that box reaches a channel, and the router took the
straight path over the slice.

Experiment: every lane part in the strip
----------------------------------------

A copy of the floorplan and placement stages put each pooled port in its
lane's strip band as well, and kept rows in the west edge channel only
within 16 um of each channel's centre, so that no repair buffer could stand
beside a slice. The crossing then uses the channels (805 wires on 2,180
tracks), but the overflow moves into the strip and the island's west part,
where eight lanes (about 5,900 flops) meet the port corners of four slices:

.. code-block:: text

   Total         12736381       4659478           36.58%            69 / 68 / 805177
   west column crossing at x 117.936 um: 805 wires on 2180 usable tracks

.. image:: img/014_strip_groute_overflow.png
   :width: 600

Its timing was worse too: ``pooled_ready`` crossing to the strip missed by
75 ps at placement, and the tree stage ended at -149.5 ps with 153 ns of TNS.
It is not in the flow.

A third trial kept the pooled ports beside their pins but removed the west
edge channel's rows between the pin groups (rows only within 26 um of the
inner channels and 52 um of the die's corners). Its first legalization, which
had to find rows for about 10,000 cells placed in the removed parts, had not
ended after 35 minutes and was stopped. It gave no figure.

What follows
------------

The crossing of the west column fits (at most 805 of 2,180 tracks). The
lanes' own logic overflows wherever it stands: four times the planned size,
it cannot sit in the 12 um edge channel (run 012), beside the slices (this
run) or in an 80 um strip that the slices' ports also use (the experiment).
A review of this floorplan (design review P1) found a second cause in both
maps, the cluster at about (440, 140) um: the ring puts two slices' port
edges face to face in each 11.88 um corner gap, 856 wires against 572 usable
vertical tracks, with or without the lanes. The next attempts are a routing
band left free in the slices along their port edges, or pins moved to the
edges that face the island, and then the lanes' strip parts spread over the
island's west half.

Not run: detailed route, GDS and sign-off of the top.

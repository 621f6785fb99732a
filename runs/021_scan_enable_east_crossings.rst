021: scan-enable repair in the slice, east crossings and repair at the top's global route
=========================================================================================

This session started from an empty build folder, so both levels were built
again from synthesis. The slice took a repair of its own for the scan-enable
nets at global route and was routed and signed off again. The top took two
RTL changes at its east crossings and a first try at its repair on the
global route.

Slice
-----

Run 020 left nine scan-enable pins over the slew limit at FF (up to
325.8 ps against 320 ps), because extraction made those long wires up to 27%
slower than the global route's estimate and the slew ECO can't buffer them.
The global-route stage now repairs the nets that have a scan enable among
their loads once more, to 65% of the slew and capacitance limits, with every
other net held by ``set_dont_touch``:

.. code-block:: text

   Scan enable, before its repair: scan-enable pins 15774, worst slew 254.3 ps, over 240 ps 134
   [INFO RSZ-0038] Inserted 68 buffers in 68 nets.
   Scan enable, after its repair: scan-enable pins 15774, worst slew 207.5 ps, over 240 ps 0
   Global route, repaired (ps)
     slow setup WNS      4.9  TNS        0.0  hold WNS     29.0  TNS        0.0
     fast setup WNS    191.9  TNS        0.0  hold WNS      7.2  TNS        0.0

Setup and hold after the stage are what they were without the step. The
detailed route then finished clean in 65 minutes at 8 threads (peak
27.9 GB), beside the top's global route, against 2 h 19 min in run 020:

.. code-block:: text

   [INFO DRT-0267] cpu time = 07:50:41, elapsed time = 01:05:09, memory = 24558.73 (MB), peak = 27921.82 (MB)
   Detailed route: 0 violations left
   [INFO ANT-0002] Found 0 net violations.

The post-route stage found no wire to split (run 020 listed 14) and moved 97
cells to SLVT. ``signoff run signoff/emb_slice.toml --record`` on the final
database (35 minutes at ``-j 6``) passed every slew and capacitance item in
every mode and corner. It failed only because the pending row for slew had
nothing left under it:

.. code-block:: text

   FAIL  electrical   25 of 26 items passed, 1286 s
           fail pending/*: nothing fails under the pending row emb_slice:electrical: remove the row
   SIGNOFF FAIL emb_slice (not signed off): 26 passed; failed: electrical; ...

The row is removed. A second whole run with ``--record`` on the same
database (80 minutes at ``-j 3``, beside the top's detailed route) then
gave the verdict:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 2712 s
   SIGNOFF PASS emb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Slice, sign-off figures
   :header-rows: 1

   * -
     - run 020
     - run 021
   * - setup slack, worst mode and corner
     - +6.3 ps
     - +5.1 ps
   * - hold slack
     - +5.5 ps
     - +5.5 ps
   * - worst slew
     - 325.8 ps (FF), nine scan-enable pins over 320 ps
     - 295.4 ps (SS, ``u_row_buffer/_05922_/A``), 290.9 ps (FF), none over
   * - static IR drop, VDD and VSS
     - 0.385%
     - 0.385%, 0.185%
   * - detailed route
     - 2 h 19 min, 0 violations
     - 65 min, 0 violations
   * - cell area
     - 12,009 um2
     - 12,036 um2

Mutants (29 of 30, control 19 of 20, the same two survivors), coverage
(99.78% lines and branches), equivalence, LVS, DRC and gate-level simulation
pass as before. On the final netlist the scan shift passes through the 8
chains (``make scan-shift-slice SCAN_SLICE_DB=build/emb_slice/final.odb``:
13,893 shifts, 0 errors), and the four-state run passes with it in every
slice (``make fourstate FOURSTATE_SLICE_NETLIST=build/emb_slice/final.v``).

.. image:: img/021_slice_routed.png
   :width: 400

Top: the east crossings
-----------------------

Run 020 left -209.9 ps at global route on two paths from registers at the
east pins into logic in the island, about 230 um across the E slice. Both
are changed in the RTL so that the crossing is a path of its own:

- The returned-row port register decodes ``row_slice`` at the pins into one
  valid bit a slice, and the distribution register takes those bits with
  ``link_up`` alone. The transfer is the same cycle for cycle.
- The shard credit pulses pass a second register in the island before the
  counters, so a credit counts one cycle later.

The twelve bench runs pass on the changed RTL. On the new global route no
path from the east pins is among the failing groups except the core reset's
fanout to the port registers (-83.4 ps at ``u_row_distributor.port_valid[0]``
and -75.0 ps at ``credit_q[12]``).

What fails now, on the flow's global route of this build before repair
(12 iterations, 27.5 minutes, 4,479 overflow, 2,613 of it on M6):

.. code-block:: text

   slow setup WNS   -272.1  TNS   -62509.3  hold WNS    -27.0  TNS     -778.2
   fast setup WNS    131.2  TNS        0.0  hold WNS    -31.8  TNS      -34.4

   -272.1  g_lane[2].u_west_port/in_row[11] -> g_slice[2].u_slice/lookup_row[11]
      + 359.2 g_lane[2].u_west_port/_2530_/Y (303,236)    pass-through mux, large load
      + 203.6 g_slice[2].u_slice/lookup_row[11] (503,158) <- _2531_/Y (279,178)
   -234.4  u_cfg_decoder.lane[0] -> u_cfg_decoder.command_addr[12]   decoder spread over y 185 to 292 um
   -227.2  g_lane[4].u_west_port/in_sum -> g_lane[4].u_pooled_port/second_data[32]
      + 277.3 g_lane[4].u_pooled_port/wire15659/A (4,312) <- wire16937/Y (237,307)
   -152.5  u_hub.select_source[3][3] -> u_hub.in_data[804]
   -124.0  u_row_distributor.slice_row_data[99] (443,172) -> g_slice[6].u_slice/row_data[99] (220,327)

Four kinds are left. A lane's pass-through from its input register to a
slice on the far side of the island (lane 2 feeds the SE slice's pins at
x 503 um from the strip at x 254 um). The configuration decoder, whose cells
are spread over the island's height. The pooled ports' entries, whose beat
mux in the strip feeds a 230 um crossing of the west column and then the
queue's own mux. And the shared row distribution register, which now stands
at the island's east end and reaches the west slices over 440 um. The
previous build of this session, before the two RTL changes, gave -226.0 ps
(TNS -79,816) and 4,047 overflow on the same stage.

Top: repair at global route
---------------------------

The stage's ``repair_design`` ran on the global route's parasitics and had
not finished its first pass after 15 minutes (40 minutes in run 019). A
backtrace showed why: each repeater that it makes asks for the wire
parasitics of its net, and the router then routes the dirty nets of the
whole congested top again before the next one:

.. code-block:: text

   #1 grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
   #4 grt::GlobalRouter::updateDirtyRoutes(bool)
   #5 est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
   #6 rsz::Resizer::resizeToTargetSlew(sta::Pin const*)
   #7 rsz::RepairDesign::makeRepeater(...)

The global route is now a stage of its own that saves the database and the
router's segments (``top-groute``), and a second stage (``top-grepair``)
repairs slew, capacitance and long wires on placement estimates and hold on
the global route. On this build that took a minute: 1,331 buffers in 1,516
nets (543 long wires) and 122 hold buffers. The legalization then moved
1,362 of those cells out of the slices' area to the nearest rows, since no
row lies over a slice, and the incremental route of the changed nets had not
ended after 30 minutes on one thread, in the maze router, both with the
router's default 50 iterations and with the 12 of the stage. It was
stopped, and the stage has not written a repaired database. Long-wire
buffering belongs before the global route, where the repeaters can be placed
at the column edges and routed with everything else.

Top: a first detailed route
---------------------------

To see how far the router gets, the unrepaired global route was routed in
detail by the flow's route script at the stage's 6 threads, with the new
``TOP_ROUTE_END_ITER=3`` to stop it after three iterations
(``TOP_BUILD=<trial> openroad -threads 6 flow/scaup_emb/route.tcl`` on
``groute_routed.odb``). The first iteration took 43 minutes and left
nearly 55,000 violations, most of them on M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54998.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   2511      0   1375      0    751      0    205      0     62      0     22
   Metal Spacing       28   1293      0   1972      0    718      0    241      0    187      0     98
   Short                0   4729    371   2772     38   1380     71   1057     61    988     34    313
   eolKeepOut           0  11898      0   4435      0   3929      0   1069      0    514      0    112
   [INFO DRT-0267] cpu time = 04:08:19, elapsed time = 00:43:07, memory = 17641.66 (MB), peak = 19857.48 (MB)

The second iteration was at 20% after 12 minutes with 46,561, so three
iterations would have taken about three hours, and the run was stopped.
The route needs the global route's overflow cleared first, as the flow's
rule for starting a detailed route says. No route database, final
database or GDS of the top was written in this run.

As a dry run of the hand-off path, the top's final script was run on the
unrepaired global route, which has no signal wires. It placed the fillers
and wrote the database, DEF and netlist, then stopped at the SPEF because
there was nothing to extract (RCX-0107). The finishing stage's GDS
command, run by hand on that DEF with the routed slice's GDS, took 18
seconds (166 MB) and found no orphan cell, so the merge of the eight slices
works. The top's routing in that GDS is empty.

Not run
-------

The top's views for this build came from the slice's tree database
(``make slice-cts-views``), not from the routed slice, because the top had
to start before the slice was routed. The top has no repaired global route,
detailed route, GDS or sign-off run, and the project's own checks on the
final top (flat timing, clock skew, the unit's scan shift and the BIST run)
were not run. The skew through the hierarchy was not measured again. CI's
run time (27 minutes at the last landing) was not worked on.

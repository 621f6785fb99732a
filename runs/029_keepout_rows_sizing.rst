029: rows beside the keep-out, setup sizing on the global route, and the slice with its new chains
==================================================================================================

Build R of run 028 missed setup by 329.8 ps before repair at global route,
and its global route overflowed 3,831 times. This run traced both, changed the
top flow and laid the top out again as build S, to global route. In parallel
the slice was rebuilt from placement with the chains stitched again after its
tree (commit ``20843b2``), and the function checks of the top ran again on
the current bench.

Build R traced
--------------

The worst path of build R ran inside lane 2's west port, from
``status_tail[1]`` to ``status_addr_q[0][3]``. Lane 2's strip band lies
beside the keep-out, and the placer had put its status queue flops at
x = 252 um, in the 18 um of island rows west of the keep-out, and the queue's
pointers at x = 310 um, east of it. The wires between them went round the
keep-out (a NAND2x1 at 396.3 ps and an OA21x2 at 324.8 ps). The sixth path,
lane 2's ``status_addr_q[2][3]`` to ``beat_tag[3]``, was split the same way.
The overflow, binned in 10 um columns from the congestion report, was
1,298 in x = 240 to 260 um, that is in those same rows west of the keep-out,
and 1,348 in the vertical channel and over the W column's east edge
(x = 200 to 240 um).

The other large misses were single weak gates on long wires (an AND3x1 at
356.7 ps into ``u_cfg_decoder.cfg_valid[5]``) and the returned-row register
of the north-east corner, which stood at x = 350 um, 100 um west of its
corner, on the branch of the port register's net toward the north-west
corner (-207.4 ps).

The global-route stage repaired hold alone. Its setup repair by sizing and
threshold swaps, with no buffering and no gate cloning, was tried on build
R's routed database:

.. code-block:: text

   Global route, before repair (ps)
     slow setup WNS   -329.8  TNS   -19028.1  hold WNS    -29.9  TNS    -1568.1
       final |       0 |     340 |        0 |      0 |    27 |    +0.0% |  -72.245 | ...
   Global route, repaired (ps)
     slow setup WNS    -72.2  TNS     -921.7  hold WNS      5.0  TNS        0.0
     fast setup WNS    157.2  TNS        0.0  hold WNS      2.7  TNS        0.0

Changes
-------

* The floorplan blocks the island's rows west of the keep-out over the
  keep-out's height, so no cell stands there and the strip bands of lanes 2
  and 3 keep only their rows east of it (``e0f60fd``).
* The returned-row registers of the two east corners are kept to the
  island's east 40 um, each in the half next to its corner, as the west
  corners' registers are kept to the strip.
* The global-route stage repairs setup by sizing and swaps before the hold
  repair.

Build S
-------

Build S is the top at ``e0f60fd`` on the tree views of the slice rebuilt
below, at 4 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - build R (run 028)
     - build S
   * - tree stage, repaired: setup SS / hold SS / hold FF (ps)
     - -32.8 (TNS -272.3) / +5.8 / +4.1
     - -46.1 (TNS -1,437.4) / +5.1 / -14.8
   * - global route overflow (M6, M2, M4)
     - 3,831 (2,191, 575, 469)
     - 3,156 (2,301, 173, 152)
   * - overflow in x = 240 to 260 um
     - 1,298
     - 147
   * - global route, before repair: setup SS (TNS)
     - -329.8 (-19,028.1)
     - -220.0 (-22,210.5)
   * - after setup and hold repair: setup SS (TNS) / hold SS / hold FF
     - -329.8 (hold repair alone) / +5.3 / +2.6
     - -182.1 (-2,705.6) / +6.0 / -2.4
   * - top chains 8 to 11
     - 3,026 to 3,027 flops, 644 latches
     - 3,026 to 3,027 flops, 640 latches on 637 leaf nets

Lines from the logs::

    Global route, before repair (ps)
      slow setup WNS   -220.0  TNS   -22210.5  hold WNS    -82.0  TNS    -2732.8
      fast setup WNS    -38.2  TNS      -59.2  hold WNS    -84.9  TNS    -3850.3
    Global route, repaired (ps)
      slow setup WNS   -182.1  TNS    -2705.6  hold WNS      6.0  TNS        0.0
      fast setup WNS    -26.7  TNS      -28.4  hold WNS     -2.4  TNS       -2.4
    Scan chains of scaup_emb: lengths 15765 (x 8) 3027 3027 3026 3026, 7928 lockup latches, 0 scan flops outside the chains
    Crossings between leaf nets of the built tree: 672, 0 without a lockup latch, 0 latches off their launching element's net

After repair the ten worst setup paths are the east request outputs
(``request_shard[1]`` at -182.1 ps down to ``request_row[2]`` at -136.3 ps)
and the BIST reset synchronizer's fanout to ``u_tap_bist_sync.run_mask``
(-133.6 ps). On the same database with placement estimates,
``request_shard[1]`` has +72.3 ps (build R: +33.2 ps), so the loss is in the
global route: one BUFx16f stage across the E slice takes 397.3 ps against
204.9 ps estimated. Its net's route guides run 222.3 um on M2, in the
channel beside the E slice, where build R's same net ran 217.2 um on M6.
The router's resistance-aware mode lifts only the tenth of the nets with the
least slack, and M6 overflowed more in this build (2,301 against 2,191).
Which of the two kept the net on M2 was not found, and no per-net layer
setting was tried. Setup at FF misses on the
scan path from a lockup latch into the next flop's scan input, timed in
``func`` over half a cycle: before repair ``scan_lockup_9_258`` to
``u_hub.in_data[585]`` at -101.4 ps, then two more latches at -47.6 and
-45.7 ps. Build R had +115.4 ps at FF before repair. Why these latches'
paths grew was not traced.

The picture ``runs/img/029_groute_overflow.png`` maps the overflow. What is
left lies over the W column's east edge and in the vertical channel beside
it (x = 180 to 236 um), where the lanes' wires that cross the W slices on
M6 come out of the slices into gcells with three free tracks (1,092 of the
1,640 overflows in that area are in such gcells), and in the west edge
channel beside lanes 1 and 2's pins (x = 0 to 20 um, y = 120 to 160 um).
No detailed route was started.

The slice with its new chains
-----------------------------

The slice was rebuilt from placement at the committed flow (the placement
stage's inputs had changed with the common scan script) and its 8 chains
stitched again on its tree: 1,970 to 1,971 flops, 906 leaf nets, 904
lockup latches. Its tree stage ended at +0.4 ps of setup and +16.5 ps of
hold at SS (+9.1 ps at FF), and its global route, repaired, at +11.4 ps of
setup, +24.2 ps of hold at SS and +7.3 ps at FF with no overflow. The
detailed route at 8 threads left 38,222, 7,060, 5,800, 431, 67, 42, 39, 39
and 0 violations, in 2 h 45 min beside the top's builds (28.4 GB peak).
On the extracted route setup was -2.1 ps at SS, and 111 threshold swaps took
it to +16.8 ps. The finishing stage reads:

.. code-block:: text

   Routed, extracted, func (ps)
     slow setup WNS     14.3  TNS        0.0  hold WNS      5.8  TNS        0.0
     fast setup WNS    185.4  TNS        0.0  hold WNS      2.0  TNS        0.0
   Cells: 78101, area 12164 um2, SLVT 14241 (18.2%)
   Scan chains of emb_slice: lengths 1971 1971 1971 1971 1971 1970 1970 1970, 904 lockup latches, 0 scan flops outside the chains, 0 flops without scan
   Crossings between leaf nets of the built tree: 904, 0 without a lockup latch, 0 latches off their launching element's net

``make scan-shift-slice`` on the routed slice's netlist passes: 8 chains,
13,893 shifts, 0 errors. The picture ``runs/img/029_slice_routed.png`` is
the routed slice.

The whole ``signoff run --record`` of the routed slice, at 6 jobs, gives
SIGNOFF PASS in 2 h 40 min:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 5011 s
   PASS  drc          3 of 3 items passed, 9217 s
   PASS  gatesim      24 of 24 items passed, 9226 s
   PASS  mutants      2 of 2 items passed, 9575 s
   SIGNOFF PASS emb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Recorded figures against run 025: setup +12.1 ps (+5.1), hold +2.0 ps
(+5.5), cell area 12,164.3 um2 (12,035.8), power 51.54 mW (51.01). The
slice's mutant survivors are the two of run 025 (``emb_hash.sv:12`` and
``emb_row_buffer.sv:153``). The top was not laid out on these final views.

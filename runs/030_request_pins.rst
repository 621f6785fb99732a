030: request pins facing the E slice, and the top on the slice's final views
==========================================================================

Build S of run 029 missed setup by 182.1 ps after repair at global route, on
the east request outputs. Their pins faced the channel north of the E slice,
and the router took the crossing from the arbiter along that channel on M2
(46 ohm/um in the platform's figures, against 12 ohm/um on M6), where one
BUFx16f stage took 397.3 ps. Over the E slice the top has M6 wherever the
slice's macro corner is not, which on the E slice (MY) is the band over its
northern 51 um.

Change
------

The floorplan script now finds the band of the E slice that is free on M6
from the slice abstract's obstructions and places the request pins (outputs
and credits) on the east edge facing it (``9830e79``). The floorplan log
reads::

    request pins face the east slice's free M6 band at 264.384 to 315.36 um

Build T
-------

Build T is the top at ``9830e79`` on the final views of the slice of run 029
(the routed and signed-off slice), from synthesis, at 4 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - build S (run 029, tree views)
     - build T (final views)
   * - tree stage, repaired: setup SS / hold SS / hold FF (ps)
     - -46.1 (TNS -1,437.4) / +5.1 / -14.8
     - -25.7 (TNS -139.0) / +5.1 / +3.7
   * - global route overflow (M6, M2, M4)
     - 3,156 (2,301, 173, 152)
     - 2,626 (2,154, 157, 137)
   * - global route, before repair: setup SS (TNS) / hold SS / hold FF
     - -220.0 (-22,210.5) / -82.0 / -84.9
     - -202.3 (-13,095.7) / -26.6 / -32.2
   * - after setup and hold repair: setup SS (TNS) / hold SS / hold FF
     - -182.1 (-2,705.6) / +6.0 / -2.4
     - -13.5 (-13.5) / +5.3 / +2.4
   * - top chains 8 to 11
     - 3,026 to 3,027 flops, 640 latches
     - 3,026 to 3,027 flops, 645 latches on 641 leaf nets

Lines from the logs::

    Global route, before repair (ps)
      slow setup WNS   -202.3  TNS   -13095.7  hold WNS    -26.6  TNS     -841.0
      fast setup WNS    174.0  TNS        0.0  hold WNS    -32.2  TNS     -737.8
    Global route, repaired (ps)
      slow setup WNS    -13.5  TNS      -13.5  hold WNS      5.3  TNS        0.0
      fast setup WNS    189.5  TNS        0.0  hold WNS      2.4  TNS        0.0
    PASS top_scan_latches: 677 crossings between leaf nets of the built tree, 701 lockup latches, each crossing with a latch on the launching net

After repair one endpoint misses: the returned-row port register to the
north-west corner's register (``u_row_distributor.port_data[0]`` to
``north_west_data[0]``, -13.5 ps). The request outputs and the BIST reset
synchronizer's fanout, the worst paths of build S, now meet. The floorplan
and scan check passes on the placed top, and the chain check on its tree
database.

At global route 3,561 pins are over the library's 320 ps slew limit (median
excess 38 ps), the worst on the unbuffered wires across the W column (for
example a BUFx12f driving 229 um to the strip, 1,229 ps at its load). The
flow has no slew repair after global route (design review Q21).

The overflow
------------

The picture ``runs/img/030_groute_overflow.png`` maps the overflow. Of the
2,626 overflows, 1,847 lie in x = 200 to 240 um, and 1,401 of those in
gcells over the W column whose horizontal capacity the report gives as 3
tracks (M6 is the only horizontal layer there). They pile up toward the column's east edge
(99 in x = 200 to 204 um, 340 in 216 to 220 and 736 in 220 to 224) and at
the heights of the island's west corners (y = 150 to 200 and 270 to 340 um).
The nets there are the west lanes' crossings from the edge channel to the
strip and the W column slices' corner pins going into the island. The
crossing itself fits (1,115 wires on 4,265 usable tracks at x = 118 um); what
does not fit is the entry into the island beside the keep-out, whose rows
stay free of cells.

Detailed route
--------------

The detailed route was started on build T at 12 threads, with the overflow
not near zero, to see how it converges. Its first iteration took 53 minutes
(23.9 GB peak) and left 99,058 violations. The second iteration had 86,173
after 30% of its work in 22 minutes, and the run was stopped there, since it
could not end within this session. A trial from the same database with
``TOP_ROUTE_END_ITER=1`` gave the same 99,058 after its first iteration
(50 minutes, 24.2 GB peak), so the router repeats at a fixed thread count.
That trial runs two iterations with this setting and left 56,467 violations
after the second (57 minutes, 26.6 GB peak; run 025's build D: 28,385). Its
report holds 36,681 markers::

    Detailed route: 36681 violations left

.. list-table::
   :header-rows: 1

   * - area (x in um)
     - markers
   * - west edge channel (x < 12)
     - 3,380
   * - W column (12 to 224)
     - 212
   * - vertical channel and the strip west of the keep-out (224 to 254)
     - 8,144
   * - island east of that, and the east column
     - 24,945

Of the island's markers, 22,709 lie in x = 250 to 350 um and y = 150 to
300 um, around the keep-out, and most are on M2 to M4 (shorts, end-of-line
and metal spacing). So the router's trouble is not the W column, where the
global route's overflow lies, but the lanes' strip logic and the hub packed
around the keep-out on the lower layers. The picture
``runs/img/030_top_trial_route.png`` is this trial route, supply grid hidden;
the request outputs show as the M6 band over the E slice's northern part.

Not done
--------

No detailed route of the top is clean, so there is no final top database,
GDS or sign-off run of the current RTL, and no extracted timing of build T.
The next build should lower the cell density in the island around the
keep-out, where the detailed router fails, as well as widen the entry from
the W column. Neither was tried.

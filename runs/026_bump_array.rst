026: one bump array for both supplies
=====================================

The specification asks for VDD and VSS bumps at a 50 um pitch. The grid
stage placed VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps on the same
grid moved by 25 um in x and y, so every VSS bump stood 35.4 um from four
VDD bumps centre to centre, 19.4 um between the 16 um pads. That array held
139 VDD and 115 VSS bumps, where a 50 um array over the 684.828 x 486.0 um
die has 140 sites for both nets together. The M9 straps, the feed points in
the sign-off configuration and the static IR estimate of run 024 all rested
on it.

The array
---------

Both nets now share one 50 um array from (25, 25) um, and the nets alternate
in a checkerboard. The plan, section Bump array, derives the origin and the
counts: 14 columns and 10 rows fit the die, exactly one site falls on the
keep-out, and 70 VSS and 69 VDD bumps remain. Each column of pads has four
2.0 um M9 straps under it, VSS and VDD in turn, and each pad feeds the two
of its own net at three points each.

The grid generator drops a strap that comes too close to one of the other
net, and says nothing. With 1.8 um straps 1.2 um apart, all 42 VSS straps
were laid and a single VDD strap was left on the die. Gaps up to 2.0 um
failed in the same way and 2.2 um held, so the straps keep 2.2 um apart.
The stage's own check on the pads then stopped it:

.. code-block:: text

   Error: pdn.tcl, 193 VDD bump at (25.0, 75.0) has 0 M9 straps of its net under its pad

The stage now also fails when two bumps stand closer than the pitch. A
copy of the stage with one VSS bump added at the old site (50, 50) stopped
as it should:

.. code-block:: text

   140 bumps, nearest two 35.355 um apart
   Error: pdn_bad.tcl, 158 bumps stand 35.35533905932738 um apart, less than the 50.0 um pitch

The first ``make top-pdn`` of the new array failed on the committed feed
points, as intended, and passed once ``signoff/scaup_emb_power.toml`` was
written again from the stage's list:

.. code-block:: text

   FAIL signoff/scaup_emb_power.toml differs from build/scaup_emb/power_sources.toml

The build
---------

The top was synthesized and floorplanned on the slice's tree views of the
current slice build (``make top-pdn TOP_THREADS=3``, 4 minutes). The old
grid on the same floorplan writes exactly the feed points that were
committed before, so the die and keep-out are unchanged. The stage at
commit ``3746e59`` reports:

.. code-block:: text

   site (275.0, 225.0) left out for the keep-out
   139 bumps, nearest two 50.000 um apart
   VSS: 70 bumps, 420 feed points
   VDD: 69 bumps, 414 feed points

A separate session on the grid stage's database read the bump list back
against the die, the keep-out obstruction and the M9 wires. Every pad lies
inside the die and clear of the keep-out, and has two straps of its net
under it. The nearest two bumps are 50.000 um apart (of opposite nets), and
the nearest two of one net 70.711 um.

Static IR drop
--------------

The estimate replays the sign-off ``ir`` method on the grid stage's
database, as in run 024. The kit's layer resistances are set, the supply is
0.7 V, every slice draws 51.2 mW at the middle of each of its M6 supply
pins, the top's own cells are removed, and the bumps' feed points are the
only sources. On the old grid and this build's floorplan it gives 1.484%
on VSS and 1.387% on VDD, the figures of run 024, so the method is the same.

With the top's cells left in, the solver stops on VSS, because four tap
cells at the corners of the keep-out are not joined to the grid:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_823_w_e_e_w_9886/VSS at location (260.874um, 222.750um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

This happens with the old grid as well. It was not traced further here.

.. list-table:: Static drop by the sign-off method on the grid stage's database, top's own cells left out (estimate)
   :header-rows: 1

   * - grid
     - VSS
     - VDD
     - worst slice, VSS / VDD
   * - run 024 array (VSS 35.4 um from VDD), this floorplan
     - 1.484% (10.39 mV)
     - 1.387% (9.71 mV)
     - SW / N
   * - 50 um checkerboard, four M9 straps under each pad column (committed)
     - 1.905% (13.33 mV)
     - 1.837% (12.86 mV)
     - N / S
   * - trial: the same four straps again midway between the columns
     - 1.793% (12.55 mV)
     - 1.770% (12.39 mV)
     - N / S

Both rails stay under the top's 2.0%, with about 0.1% to spare. Each net
now has half as many bumps, and the worst slices moved from the corners to
the middle column. The N slice's VSS rose from 7.27 to 13.33 mV and the S
slice's VDD from 9.45 to 12.86 mV. The analysis feeds each slice along its
vertical centre line (x = 342.1 um in the middle column). The old array had
a column of VSS bumps at x = 350 um, so the N slice's VSS entered 8 um from
a bump. The nearest bump columns now stand at x = 325 and 375 um with the
nets alternating along them, and the nearest VSS bump is 28.6 um from that
slice's feed. The second set of M9 straps in the trial lay over the centre
line and lowered the worst VSS drop by only 0.8 mV, so M9 is not where most
of the drop is, and the trial was not kept. The solver's heat map could not
be written in a batch session, so the drop was not split by layer.

Not checked
-----------

- The figures are estimates without the top's own cells (about 34 mW in run
  024), on an unplaced top. The sign-off ``ir`` check needs the routed top
  and its workload power, and was not run.
- Placement and routing of the top were not run on the new grid. M9 is
  power only, so the signal layers see no change.
- The deck's DRC was not run on the new M9 straps.

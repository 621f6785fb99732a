024: a returned-row register for each island corner, and the top grid for IR
============================================================================

Run 023's third build missed setup at global route by 544.1 ps on one kind of
path, and the top's static drop of run 022 stood at 2.94% against the top's
2.0%. This run traced both, changed the RTL and the grid, and tried one
floorplan change of the west lanes' bands, which was dropped.

The returned rows' west register
--------------------------------

On run 023's third build, the worst path ends at a slice's ``row_data`` pin:

.. code-block:: text

     4  207.0   28.1   68.5 1033.7 ^ wire7323/Y (BUFx24_ASAP7_75t_R)
              3562.4 1182.7 2216.4 ^ g_slice[0].u_slice/row_data[111] (emb_slice)
                            -544.1   slack (VIOLATED)

The net runs from the repair buffer at (304.5, 182.9) um to the pins of
slices 0 and 7 at the south-west corner and of slices 5 and 6 at the
north-west corner, 160 um apart with the keep-out between them. Its global
route guides add up to 590 um, mostly on M2 to M5, for 207 fF. One register
for both west corners cannot drive this in a cycle, however it is placed.

The returned rows now pass a register for each corner of the island, loaded
from the east port register, and each feeds the two slices whose ports meet
at its corner. The two west corner registers are kept to the half of the
strip next to their corner. This adds 274 flops. The twelve bench runs pass.

The slices' reset flops and the BIST collar controls
----------------------------------------------------

The reset controller's eight slice reset flops came out of synthesis as one
flop, and so did the BIST controller's per-slice ``bist_en``, ``bist_clear``,
``bist_ce``, ``bist_we`` and ``bist_data``. Replaying the synthesis script
showed that ``wreduce`` takes the upper bits of a register whose bits share
one input for a sign extension and narrows it to one flop, whatever its
``keep``. The canonicalize hook now splits these registers into single flops
before synthesis, and each comes out as eight flops, one for each slice.

West lanes' bands against their channels (dropped)
--------------------------------------------------

In run 023, 3,500 of the 5,529 overflows lay in the west edge channel, where
the wires of the edge pairs (lanes 7 and 0, 5 and 6) run along the channel
through the inner pairs' bands. A trial build (with the corner registers)
placed every pair's pins and band against its inner channel, two pairs from
each side, so that no lane's wires pass another pair's registers:

.. code-block:: text

   Total         18430882       3829052           20.78%            21 / 33 / 48769
   Global route, before repair (ps)
     slow setup WNS   -290.2  TNS   -26228.9  hold WNS    -21.3  TNS     -222.1

Lanes 3 and 4 then stood beside the W slice's macro corner, whose M6 the
slice uses, so all four northern lanes had to enter the 12 um channel, and
35,000 overflows lay within 80 um of the west edge around it. The bands and
pins stay as they were.

The top grid and the static drop
--------------------------------

The sign-off analysis attaches a hardened slice's whole current to the
middle of each of its 27 M6 pins on a net. With the kit's layer resistances
and the bumps' feed points as sources, the same method on the grid stage's
database (slices at 51.2 mW each, the top's own 34 mW left out) gives 2.93%
on VSS and 2.28% on VDD, against 2.94% and 2.27% from sign-off on run 022.
At the SW slice's VSS the 20.5 mV divide into:

.. list-table::
   :header-rows: 1

   * - part of the path
     - drop (mV)
   * - along the 0.288 um M6 pin to the nearest M7 strap
     - 7.2
   * - V6
     - 1.9
   * - M8
     - 5.8
   * - M9
     - 5.5

The grid now lays M7 over each slice in VSS and VDD pairs every 10.8 um, one
pair astride the slice's centre line, widens M8 to 2.0 um at a 6.4 um pitch,
and puts four M9 straps under each bump pad instead of three. The bumps are
unchanged. The number of M7 straps over the slices is unchanged, and the M7
tracks that the grid blocks across the south slice row fall from 1,255 to
1,201.

.. list-table:: Static drop by the sign-off method on the grid stage's database
   :header-rows: 1

   * - grid
     - VSS
     - VDD
   * - run 022
     - 2.93%
     - 2.28%
   * - M7 pairs only
     - 2.34%
     - 2.22%
   * - M8 only
     - 2.30%
     - 1.84%
   * - M7 pairs and M8
     - 1.60%
     - 1.50%
   * - this run
     - 1.48%
     - 1.39%

These are estimates without the top's own cells, not the sign-off figure.

The build of this run
---------------------

The build of commit ``f819b89`` with the grid above, from synthesis to global
route on the routed slice's views of run 021, with the west bands of run 023:

.. list-table:: The top through its stages, SS ``func`` unless stated (ps)
   :header-rows: 1

   * -
     - run 023, third build
     - this run
   * - after the clock tree, setup / hold SS / hold FF
     - -57.5 / +6.8 / +4.8
     - -3.9 / +5.6 / -0.2
   * - global route, 12 iterations: overflow
     - 5,529 (M6 2,777)
     - 6,096 (M6 2,953)
   * - global route, setup before repair (TNS)
     - -544.1 (-64,477.7)
     - -210.3 (-16,559.4)
   * - after the hold repair, setup / hold SS / hold FF
     - -544.8 / +4.4 / +4.3
     - -210.3 / +5.3 / -4.1

Of the 6,096 overflows, 3,346 lie within 40 um of the west edge and 2,609
around the island's west corners (5,529: 3,240 and 2,117). The head lookup
entries' paths to the far slices no longer miss. The worst endpoints on the
global route, grouped:

.. code-block:: text

   -210.3   16 u_request_arbiter/credit_q[]          <- u_reset_ctrl.func_rst_n
   -196.8   77 u_hub.in_data[]                       <- u_hub.hold_data[][], select_source[][]
   -167.1    5 g_lane[].u_pooled_port/third_valid    <- g_lane[].u_west_port/beat_held, port_credits[]
   -148.0   10 g_lane[].u_west_port/status_addr_q[][] <- u_cfg_decoder.status_valid[]
   -138.8   14 g_lane[].u_west_port/sum_spare_tag[]  <- g_slice[].u_slice
   -116.3   55 g_lane[].u_pooled_port/pooled_data[]  <- g_lane[].u_west_port/beat_data[]

A detailed-route trial of this build, stopped after four iterations at 6
threads (``TOP_ROUTE_END_ITER=3``), took about 44 minutes for its first
iteration and 30 for each of the next, at about 20 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 83080.
   [INFO DRT-0199]   Number of violations = 46440.
   [INFO DRT-0199]   Number of violations = 46198.

Run 022's build P gave 53,741, 23,511 and 22,004 at the same points. On
both the third iteration removed little. Later iterations, which rip up
more, were not seen, so whether the router converges is not known. The
build machine was replaced during the fourth
iteration and the databases were lost, so the route has no GDS or sign-off
run.

The top's lock, design, bench and coverage checks pass on the new RTL (lines
99.88%, branches 99.73%, ``request_latency_cycles`` 9,
``slice_cycles_per_lookup`` 8.197).

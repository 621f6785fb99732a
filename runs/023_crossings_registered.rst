023: crossings registered in the RTL, two top builds to global route
===================================================================

Run 022's sign-off timing failed on wires across the west column or the
island that had logic at one end or both (design review Q20). This run
changed the top's RTL so that each such crossing starts at a flop, rebuilt
the top twice from synthesis to global route on the routed slice's views of
run 021, and judged both there. Neither reached detailed route.

The RTL change
--------------

The worst paths of build P's sign-off run, grouped by start and end
(``func``, SS, extracted):

.. code-block:: text

   -368.6     1 g_lane[].u_west_port/in_row[] -> g_slice[].u_slice/lookup_row[]
   -295.9   379 g_lane[].u_west_port/status_count[] -> g_lane[].u_pooled_port/second_data[]
   -236.2    79 lookup_row[] -> g_lane[].u_west_port/in_row[]
   -181.0     1 scan_hop_lockup_7_0/Q -> g_slice[].u_slice/scan_in[]
   -168.7     3 u_cfg_decoder.lane[] -> u_cfg_decoder.command_addr[]
    -93.2     1 lookup_credit[5] (output) <- g_lane[5].u_west_port/lookup_credit
    -78.7    10 u_row_distributor.slice_row_data[] -> g_slice[].u_slice/row_data[]

The changes (commits ``42fcb48`` and ``a6d614a``):

- A lookup port beside the pins (``emb_lookup_port``) registers the lookup
  pins and drives ``lookup_ready`` and ``lookup_credit`` from flops that the
  strip loads one cycle earlier. The slice lane leaves the head lookup entry
  alone, with no pass-through mux. The isolated miss is now 9 cycles, the
  whole budget.
- The next pooled beat waits in a beat register in the strip, whose flops
  drive the column crossing. Only its valid bit passes the credit gate.
- The taken configuration packet is registered in its lane and gathered by
  an OR in a new decoder state.
- Returned rows pass one register for each side of the island.
- The lockup latch of each hop between slices stands at the next slice's
  scan input, so the long wire comes before it, where the whole cycle is free.
- Synthesis marks every register keep after reading, so that opt_merge no
  longer folds the RTL's register copies into one flop.

The bench's twelve runs pass, with ``request_latency_cycles`` 9,
``slice_cycles_per_lookup`` 8.197 (8.097 before, the lanes now take a packet
about every second cycle) and ``single_lookup_cycles_per_sample`` 16.00. The
bench now counts sample credits still on their way after a sum's last beat.
The top's ``lock``, ``design``, ``bench``, ``mutants`` and ``coverage``
checks pass, with the same two surviving mutants as before; the mutants'
equivalence proof was stopped by the memory guard at 3.6 GB free, as it ran
out of memory before.

First build: a fourth pooled entry beside the pins
--------------------------------------------------

The first version also registered the beat after the credit decision and
the returned credit in the strip, which lengthened the credit loop to four
cycles, so the pooled queue got a fourth entry. With the lookup port, each
lane's band in the west edge channel held 388 registers. Global route:

.. code-block:: text

   Total         18429345       4100422           22.25%            25 / 26 / 71100
   Global route, before repair (ps)
     slow setup WNS   -398.4  TNS   -42149.3  hold WNS    -27.5  TNS     -794.5

Of the 46,109 overflows that the congestion report lists, 43,402 lie within
50 um of the west edge, in the lanes' bands. After the hold repair and its
incremental route, setup was -1,212.7 ps at SS. The fourth entry was
dropped: the beat register now holds the beat until it is sent, and the
credit loop is three cycles again.

Second build
------------

Each band holds 305 registers (252 on run 022). The stages, SS ``func``
unless stated, in ps:

.. list-table::
   :header-rows: 1

   * -
     - build P (run 022)
     - second build
   * - after the clock tree, setup / hold SS / hold FF
     - -12.2 / +6.7 / +4.1
     - -5.7 / +6.8 / -4.3
   * - global route, 12 iterations: overflow
     - 4,121 (M6 2,601)
     - 5,628 (M6 2,763)
   * - global route, setup before repair
     - -365.8
     - -447.1 (FF -50.2)
   * - after the hold repair, setup / hold SS / hold FF
     - -381.3 / +5.3 / +3.7
     - -766.7 / +5.1 / -1.7

The worst paths after the repair start at the returned rows' west register
and at the decoder's status register:

.. code-block:: text

   Startpoint: u_row_distributor.west_data[49]$_DFF_P_
   Endpoint: g_slice[7].u_slice (rising edge-triggered flip-flop clocked by clk)
    101.8  846.9 v u_row_distributor.west_data[49]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     64.8 1086.7 ^ _41485_/Y (INVx4_ASAP7_75t_R)
   1330.1 2416.7 ^ g_slice[7].u_slice/row_data[49] (emb_slice)
         -766.7   slack (VIOLATED)

The west copy's 128 data flops were placed along the island's middle, x 252
to 441 um at y 169 to 187 um, instead of at its west corners, and one
inverter drives four slices' pins over the whole island. The repair at global
route is hold only (design review Q21), so the long wire is not buffered after
the route. The hold repair's incremental route took 45 minutes on this
congestion (52 s on build P).

Third build: the west register kept to the strip
-------------------------------------------------

The placement now keeps the returned rows' west register to the strip's
width over the island's height (commit ``7ae00ee``). The third build, from
placement on:

.. code-block:: text

   Tree built, repaired (ps)
     slow setup WNS    -57.5  TNS    -1735.0  hold WNS      6.8  TNS        0.0
   Total         18432745       3936691           21.36%            14 / 13 / 5529
   Global route, before repair (ps)
     slow setup WNS   -544.1  TNS   -64477.7  hold WNS    -48.4  TNS     -289.1
     fast setup WNS   -312.7  TNS    -1025.7  hold WNS    -20.5  TNS     -212.4

The worst endpoints on the global route, grouped (SS, ps, endpoint count):

.. code-block:: text

   -544.1   43 g_slice[].u_slice/row_data[]
   -367.3   42 slice lookup_row[] pins, from the head lookup entries
   -251.4   68 u_hub.in_data[]
   -240.2    8 g_lane[].u_pooled_port/second_data[]
   -167.8    6 request_row[]

The row paths now start at the strip, and the last wire into the slice's pin
still takes most of the cycle:

.. code-block:: text

    66.8  819.4 v u_row_distributor.west_data[111]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    85.2 1033.7 ^ wire7323/Y (BUFx24_ASAP7_75t_R)
  1182.7 2216.4 ^ g_slice[0].u_slice/row_data[111] (emb_slice)

A wire of 1.18 ns from a BUFx24 is far more than the 210 to 240 ps that a
crossing of 240 to 270 um costs, so the global route takes these nets a long
way round or onto slow layers near the island's west corners, where the
overflow lies. This was not traced in this run. The head entries' paths to
far slices (-367.3 ps) start at flops too, so registering the crossings
alone does not close the top while the island corners stay congested.

Not done
--------

- No detailed route, GDS or sign-off run of the new RTL at the top. The
  figures of runs 022 stand in signoff/pending for the top.
- The wires into the slices' pins at the island's west corners (1.18 ns on
  one net) are not traced. The repair after global route needs slew and
  long-wire repair on the island's nets without the incremental route of
  the whole design.
- The eight slice reset flops of the reset controller are still one flop
  after synthesis: keep on the register cell does not stop the bits of one
  vector register with one input from being merged.
- The slice's whole sign-off run with its new assertions passed 27 checks and
  failed only ``record``, because the top bench's figures that the slice's
  run reads changed (``request_latency_cycles`` 9 against the recorded 8).
  Run again with ``--record`` on the same routed slice of run 021, it ends
  ``SIGNOFF PASS emb_slice: 27 passed`` and writes the new figures to
  runs/signoff.csv.

The placed top of the second build, coloured by cell density (the lanes'
bands at the west edge, the strip and the island):

.. image:: img/023_top_placed.png

022: the top's first detailed route, GDS and sign-off run
=========================================================

The top had never been routed in detail to the end, so it had no GDS and
no sign-off run. This session routed it with a fixed number of detailed-route
iterations, as the flow's rule for a congested design allows for a trial,
took it through the finishing stage and ran ``signoff`` on it. The first
pass (trial A) used the top of run 021, built on views of the slice's tree
database. Its sign-off run found five faults of the flow and the
configuration, which were fixed before the second pass (build P), the
committed flow from placement on with the routed slice's views.

Trial A: routed, finished and signed off as it stood
----------------------------------------------------

The unrepaired global route of run 021 was routed with
``TOP_ROUTE_END_ITER=2``, which stops the router after three iterations, at
8 threads. The iterations now reduce the count quickly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54998.
   [INFO DRT-0199]   Number of violations = 24897.
   [INFO DRT-0199]   Number of violations = 23774.
   [INFO DRT-0267] cpu time = 09:21:04, elapsed time = 01:15:02, memory = 17182.88 (MB), peak = 21333.40 (MB)
   Detailed route: 22531 violations left

The finishing stage (fill, database, netlist, extraction, GDS with the eight
slices merged) then took 3.5 minutes and wrote a 297 MB GDS. On the
extracted parasitics the stage's own report gives, in ``func``:

.. code-block:: text

   Routed, extracted, func (ps)
     slow setup WNS   -330.1  TNS  -140392.5  hold WNS    -96.0  TNS   -17793.0
     fast setup WNS     42.9  TNS        0.0  hold WNS    -33.0  TNS    -1904.0

The whole ``signoff run`` at ``-j 6`` ran its checks side by side and took
the machine's free memory from 44 GB to under 1 GB in nine minutes, so the
project's memory guard stopped it. The rest was run again at ``-j 3``, drc
left out (it is most of a top's run). What the two runs found:

.. list-table:: Trial A, sign-off items (drc not run)
   :header-rows: 1

   * - check
     - result
     - cause
   * - size
     - 53,224 cells against at most 45,000 (1.5 times the 30,000 of the limits)
     - the top's logic, far over the plan since the lanes' split (runs/014)
   * - structure
     - 8 constant outputs unlisted; ``scan_out[0]`` with two drivers
     - the upper bit of each lane's ``pooled_kind`` is always low; see below for ``scan_out[0]``
   * - crossings
     - 291 crossings in ``func`` without an entry
     - the configuration had no ``[[crossing]]`` entry
   * - equiv
     - 76 slice inputs differ (``slice_id``)
     - the ``scan_out[0]`` net joined to the slices' ``slice_id`` ties
   * - rtl
     - 242 slice inputs, 1,372 registers (most of them in the hub) and both link outputs differ
     - not explained (build P gives the same counts, below)
   * - gatesim
     - every bench run fails at once, on the synthesized and the final netlist, from every start
     - the slice's ``one_hot_grant`` assertion fires at the first clock edge (below)
   * - grid, ir
     - no feed points for VDD and VSS
     - the bumps' feed points, written by the power-grid stage, were not in the configuration
   * - electrical
     - 6,587 pins over the slew limit at SS, worst 4.48 ns
     - one TIEHI drove the TAP's 190 asynchronous set pins; the column crossings
   * - slack
     - setup -330.1 ps (``func``, SS, 1,992 endpoints), hold -96.0 ps (SS, 518 endpoints)
     - the crossings; the top's tree balanced against the tree database's views, not the routed slice's
   * - clocks
     - port-register skew 84.1 ps against 58.8 ps (502 of 2,646 registers, SS); ``tck`` slew 181 ps at TT
     - the west pooled ports' registers arrive late; the TAP's clock tree
   * - routing, lvs
     - 36 of 40 rules fail; 1,001 shorts
     - the 22,531 detailed-route violations
   * - placement, design, macros, power, corners, parasitics, sdc, constrained, exceptions, levels
     - pass
     -

The net behind ``scan_out[0]``: synthesis names a constant net after the
first port that it drives, and the top's constants, the slices' ``slice_id``
ties among them, all hang on it. The scan stage moves the port to the end
of chain 0 and leaves the net, still named ``scan_out[0]``, on the ties.
In the database the two nets are apart, but in Verilog they are one wire,
so the written netlist tied the slice numbers to a scan chain. The
finishing stage now renames such a net before it writes anything
(``scan_out_0_internal`` here), and a netlist written from trial A's
database that way has the ties on their own net.

Every gate-level bench run stopped at the first clock edge:

.. code-block:: text

   [1000] %Error: emb_xbar_source.sv:144: Assertion failed in scaup_emb_tb.dut.u_g_slice[2].u_slice.u_xbar_source.one_hot_grant: 'assert' failed.

The assertion checks that the hub grants a slice at most one destination,
and is disabled while the slice's ``rst_n`` is low. The gate-level runs
start every register of the top at random or at one, so the reset pipeline
to the slices can come up released and the hub's grant registers with
several bits set before the first reset has reached the slice. The same
runs pass on the RTL. This is read from the log and the RTL, not
traced in a waveform. The slice's assertions must wait for a first reset,
which changes the slice's RTL and needs a new slice sign-off run, so it is
left for the next build.

Fixes before build P
--------------------

- The finishing stage renames a net that carries the name of a port it no
  longer reaches.
- Placement gives every tie load its own tie cell (``repair_tie_fanout``):
  202 TIEHI and 20 TIELO.
- The sign-off configuration lists the crossings: the BIST handshake's
  three synchronizers, the mask into ``clk`` and the fail bits and their
  mask into ``tck`` as qualified transfers, the core reset through its
  synchronizer in ``func`` and ``bist``, and, listed with a reason and not
  verified by the tool, the core reset in ``capture`` (the synchronizer's
  test bypass) and ``trst_n`` as the TAP's own asynchronous reset. On trial
  A's database crossings then passed 13 of 13 items.
- The upper bit of each lane's ``pooled_kind`` is listed as a constant
  output, since the interface defines only sum beats (0) and status
  answers (1).
- The bumps' feed points are a committed copy of the list that the
  power-grid stage writes, which the configuration includes. The stage
  fails when the two differ (seen on a copy with one point moved).
- The repair at global route is hold only (below).

The repair at global route
--------------------------

Build B is run 021's top flow rebuilt from synthesis on the routed slice's
views, beside trial A's detailed route. Its global route gave 3,963
overflow and -382.0 ps at SS (hold -30.0 ps SS, -12.9 ps FF). The repair
stage of run 021, which had not ended in its incremental route, was first
given a full global route after its repairs instead. It ended in 27
minutes, but the 1,333 repeaters of its slew and long-wire repair, moved by
the legalizer to the column edges since no row lies over a slice, took the
overflow to 34,030 and setup to -395.8 ps, and hold on the new route was
-42.7 ps at FF. The stage now repairs hold alone, between
``-start_incremental`` and ``-end_incremental``:

.. code-block:: text

   [INFO RSZ-0032] Inserted 138 hold buffers.
   STAGE repair_hold 26 s
     slow setup WNS   -381.3  TNS   -74511.5  hold WNS      5.3  TNS        0.0
     fast setup WNS     48.9  TNS        0.0  hold WNS      3.7  TNS        0.0
   STAGE legalize 26 s

Slew on the crossings is then left to the extracted design.

The column crossings
--------------------

A script of the session read the stage delays of the 300 worst setup paths
on trial A's global route, with each net's half-perimeter and routed
length (``report_wire_length -global_route``). Every stage over 200 ps
drives a crossing of the west column or of the island:

.. code-block:: text

   net6675     hpwl  240.3 um  routed 352.3 um  stage 537.2 ps  (220,170)
   net6734     hpwl  229.8 um  routed 334.0 um  stage 490.1 ps  (239,327)
   net16392    hpwl  268.4 um  routed 270.8 um  stage 242.4 ps  (242,173)
   net17718    hpwl  236.6 um  routed 288.4 um  stage 232.7 ps  (240,297)
   net18027    hpwl  248.4 um  routed 266.2 um  stage 223.4 ps  (245,181)
   _00201_     hpwl   64.0 um  routed 282.7 um  stage 203.8 ps  (241,236)

A crossing of 240 to 270 um costs 210 to 240 ps at SS when it is routed
within 10% of its length, and twice that when the congested corners of the
island send it 45% further. The net at (241, 236) detours around the
keep-out. Such a wire can't be buffered, since no row lies over a slice,
so a crossing must be a whole cycle of its own, register to register, with
no logic at either end.

Build P
-------

Build P is the committed flow of ``b5a404a`` from placement on, on the
synthesis, floorplan and grid of build B, with the routed slice's views;
its sign-off run used the configuration of ``d07cd40``. Its detailed route again stopped after three
iterations, at 8 threads:

.. list-table:: The top through its stages, SS ``func`` unless stated (ps)
   :header-rows: 1

   * -
     - trial A
     - build P
   * - after the clock tree, setup / hold SS / hold FF
     - -12.9 / +6.3 / +3.0 (run 021)
     - -12.2 / +6.7 / +4.1
   * - global route, 12 iterations: overflow
     - 4,479 (M6 2,613)
     - 4,121 (M6 2,601)
   * - global route: setup / hold SS / hold FF
     - -272.1 / -27.0 / -31.8
     - -365.8 / -21.1 / -1.8
   * - after the hold repair at global route
     - not repaired
     - -365.8 / +5.3 / +5.0 (138 buffers)
   * - detailed route, violations after iterations 0, 1 and 2
     - 54,998, 24,897, 23,774 (22,531 left)
     - 53,741, 23,511, ... (22,004 left)
   * - routed and extracted: setup SS / setup FF
     - -330.1 / +42.9
     - -368.6 / -3.2
   * - routed and extracted: hold SS / hold FF
     - -96.0 / -33.0
     - +0.9 / +0.3
   * - worst slew (final stage's report)
     - 4,838.9 ps, ``u_tap`` set pins on one TIEHI
     - 1,052.6 ps, ``wire18089/A``, a crossing's end

Hold is met in the flow's own view once the repair at global route is
done and the top is balanced against the routed slice's views; trial A
missed it by 96 ps at SS, most of it on the slices' crossbar outputs into
the hub's hold registers. The setup misses are the crossings of design
review Q20. The third iteration's count and the router's last lines of
build P were lost: the make call for the finishing stage was given the
stage's default of 6 threads, so the route's stamp changed and the route
started again for a few minutes over its log before it was stopped. The
routed database itself (written at 06:17) was kept and finished with
``make -o build/scaup_emb/route.odb top-final``.

.. image:: img/022_top_routed.png
   :width: 600

``signoff run signoff/scaup_emb.toml`` on build P, at ``-j 3``, with
every check but drc, mutants and coverage (CI runs the last two on the
same RTL at every landing):

.. list-table:: Build P, sign-off items
   :header-rows: 1

   * - check
     - result
   * - size
     - fail: 53,224 cells against at most 45,000
   * - structure, crossings, placement, design, grid, power, macros, parasitics, corners, bench
     - pass
   * - equiv
     - fail: the 64 slice scan inputs that carry the unit chains; with those held low in the
       comparison, as ``[[inserted]]`` now says, equiv passes 6 of 6 on the same database
   * - rtl
     - fail: 1,372 registers and both link outputs, as in trial A, and 230 slice inputs
   * - slack
     - fail: setup -368.6 ps at SS in ``func``, ``capture`` and ``bist`` (1,744 endpoints), output
       ``lookup_credit[5]`` -93.2 ps, setup -101.0 ps at TT and -2.2 ps at FF on ``lookup_row`` inputs;
       hold passes at SS and FF and misses by 0.2 ps at TT on one scan input
   * - electrical
     - fail: 6,422 pins over the slew limit at SS, worst 1,053 ps at a crossing's end; one pin
       at 47.8 fF against 46.1 fF
   * - ir
     - fail: VSS 2.94% and VDD 2.27% against the top's 2.0%, worst at the SW and NE slices
   * - lvs
     - fail: 946 shorts, from the route's violations
   * - routing
     - fail: 37 of 41 rules, the trial route's violations
   * - gatesim
     - fail: every run stops at the first clock edge, as in trial A
   * - clocks
     - fail: clock slew 64.1 ps against 60 ps at TT on 7 of 9,945 pins
       (``u_request_arbiter/credit_q[7]``); port-register skew now passes
   * - sdc, constrained, exceptions, levels, goals
     - pass

The run took 55 minutes and ended with:

.. code-block:: text

   SIGNOFF FAIL scaup_emb (not signed off): 15 passed; failed: gatesim, size, equiv, rtl, routing, ir, lvs, slack, clocks, electrical; not applicable: lock, antenna; not run: coverage, mutants, frozen, drc, rebuilt, faults, record

The ``rtl`` check names 446 RTL registers with no partner in the netlist,
the hub's ``beats_left`` counters first, while ``equiv`` against the
synthesized netlist passes. To see whether the synthesized top works, the
sign-off run's own gate-level bench (trial A's synthesized netlist, the
slices as RTL) was run again from an all-zero start, where the slice
assertion of the gate-level failure stays quiet, and passed four runs:

.. code-block:: text

   bench +test=latency  +verilator+rand+reset+0   BENCH PASS  (FIGURE request_latency_cycles 8)
   bench +test=workload +verilator+rand+reset+0   BENCH PASS
   bench +test=directed +verilator+rand+reset+0   BENCH PASS
   bench +test=random +seed=1 +verilator+rand+reset+0   BENCH PASS

The same on build P's final netlist (the routed top, the slices as RTL,
no delays) passed all twelve runs of the bench from an all-zero start,
the BIST run with its faulty macro among them.

So the differences that ``rtl`` reports have not shown up in the bench.
Its points file splits them: 1,340 registers are unmatched (the pooled
ports' queue entries, the west ports' status addresses, the hub's select
and grant registers) and only 32 differ (21 of the arbiter's credit
counters, the hub's request queue and two ``beats_left`` bits). The
netlist holds 366 registers under names that synthesis made up
(``g_lane[0].u_west_port._3911_``), so the likely cause is register
matching, which the check says works best when synthesis keeps the
registers' names; that is not proved yet. The four-state run (``make fourstate``) on the
final netlists of both levels links up after 263 cycles, and its one
error is the lookup:

.. code-block:: text

   FOURSTATE links up 263 cycles after the reset
   FOURSTATE ERROR cycle 1217: the sum of the lookup did not leave
   FOURSTATE FAIL: 1 errors

The same happens with the top's synthesized netlist (cycle 1219), and it
passed with the top's RTL and the final slice netlist in run 021. An
unknown that the gate-level cells carry where the RTL resolves it is the
likely cause, since the two-state runs above pass. A dump of the top's
nets at the moment of the stop shows the hub's ``in_valid`` outputs
known, while 42 of the 48 ``select_source`` bits and 14 of the 16
``in_beat`` bits, which have no reset, are unknown; the slices' insides
were not dumped, and the stall was not found.

The four-state stall, traced
----------------------------

The stall is a race of the zero-delay simulation, not an unknown. The
kit's flop models switch their outputs in the time step of the clock edge,
and a netlist's clock buffers delay a flop's clock by delta cycles only, so
a slice flop behind the slice's clock tree loads the value that a top flop
takes on the same edge. The RTL's flops update after every buffer has
switched, which is why the top's RTL passes with the final slice netlist.

It was reproduced without a slice netlist, on the synthesized top of the
current RTL (``f819b89``) with the slice as RTL behind a chain of eight
buffers on its clock. Slice 0 reads one row from itself through the hub.
Mid-cycle values:

.. list-table:: One row through the hub, by cycle
   :header-rows: 1

   * - top
     - hub ``grant_q[0][0]``
     - slice ``grant_q[0]``
     - ``xbar_out_valid`` (beats 0 to 3)
     - hub ``in_valid`` (beats)
   * - RTL
     - 636
     - 637
     - 639 to 642
     - 641 to 644 (0 to 3)
   * - synthesized
     - 635
     - 635
     - 637 to 640
     - 640 to 642 (1 to 3)

The slice's port register ``grant_q`` loads the hub's grant in the cycle
that sets it, so the row leaves the slice a cycle early. The hub opens its
four-beat select window four cycles after the grant, so beat 0 passes
unselected, the pool of slice 0 gets beats 1 to 3 only, and its row never
completes. In silicon this crossing is an ordinary register-to-register
path whose hold time sign-off checks.

The four-state run's copies of the kit models now delay every flop and
latch output by 10 ps (``mk/fourstate.mk``). The clock gates keep their
zero-delay output, and no RTL changed.

.. list-table:: Four-state runs before and after the output delay
   :header-rows: 1

   * - design
     - before
     - after
   * - RTL (``make fourstate``)
     - links up after 264 cycles, PASS
     - links up after 264 cycles, PASS
   * - synthesized top, slice RTL
     - links up after 264 cycles, PASS
     - links up after 264 cycles, PASS
   * - synthesized top, slice RTL behind eight clock buffers
     - links up after 263 cycles, cycle 1218: the sum did not leave
     - links up after 264 cycles, PASS, every crossbar cycle as on the RTL
   * - fault case (``make fourstate-fault``)
     - not run
     - fails on ``lookup_ready`` as intended

The final netlists of both levels have not been run together since, because
the current RTL has no final top netlist yet.

The project's own checks on build P
------------------------------------

Flat timing (``make flat-timing``: both levels' final netlists and SPEF
in sta, every mode, SS and FF) and the clock arrival at every register
(``make clock-skew``) ran beside the sign-off run:

.. code-block:: text

   mode     corner check    all (ps)   boundary  worst boundary path
   func     SS     setup      -475.6     -475.6  g_lane[2].u_west_port/in_row[14]$_DFF_P_ -> g_slice[2].u_slice/u_cache/u_lookup_in/head_row[14]$_DFFE_PP_
   func     SS     hold         -1.8       -1.8  g_slice[7].u_slice/u_xbar_source/xbar_out_data[68]$_DFF_P_ -> u_hub.hold_data[7][68]$_DFF_P_
   func     FF     hold          0.3        4.7  g_slice[0].u_slice/u_pool/gen_input_buffer.gen_entry[1].entry_data[71]$_DFF_P_ -> scan_hop_lockup_7_0
   shift    SS     setup        53.1     4122.0  scan_hop_lockup_7_0 -> g_slice[1].u_slice/u_row_buffer/gen_bank[0].entry_data[256]$_DFFE_PP_
   FLAT TIMING FAIL: 14 problems

   clk: 135943 registers, insertion delay 577.8 to 693.1 ps, spread 115.3 ps (524.2 to 754.3 ps with OCV)
   FAIL SS: clk spread 115.3 ps is over 100 ps, u_row_distributor.port_valid[6]$_SDFF_PN0_/CLK at 577.8 against g_lane[1].u_pooled_port/third_data[41]$_DFFE_PP_/CLK at 693.1
   clk: 135943 registers, insertion delay 348.4 to 425.8 ps, spread 77.4 ps (317.9 to 460.1 ps with OCV)

Flat setup is 107 ps worse than sign-off's on the same lane crossing,
which flat timing follows to the slice's input register instead of
stopping at the view's pin; the difference was not taken apart. Hold fails flat by 1.8 ps at SS on the slices' crossbar
outputs into the hub, which sign-off passes on the views. The skew through
the hierarchy on final netlists is 115.3 ps at SS and 77.4 ps at FF,
against 130.4 and 166.8 ps on run 019's stand-ins. Each slice spreads
74 ps; the top's own registers set the spread, the east port registers
earliest and the west pooled ports latest.

The unit's scan shift on the final netlists of both levels
(``make scan-shift-top`` on build P's and run 021's final databases)
passes through all twelve chains:

.. code-block:: text

   chain 0: length 15765 (walking one 15765, walking zero 15765), output inverted 1, 31546 random bits, 0 of them wrong, 0 flop mismatches
   chain 8: length 2424 (walking one 2424, walking zero 2424), output inverted 0, 31546 random bits, 0 of them wrong, 0 flop mismatches
   SCAN SHIFT PASS: 12 chains, 110451 shifts, 0 errors

The bench's BIST run through the TAP on the same final netlists
(``make bist-netlist``), once for each of two faulty macros, reports each
macro alone:

.. code-block:: text

   PASS g_slice[5].u_slice.u_bank1_ram: fails 00800000, mask bit 23 alone, which build/scaup_emb/bist.txt gives to scaup_emb_tb.dut.g_slice[5].u_slice.u_bank1_ram/u_macro.unnamedblk2
   PASS g_slice[2].u_slice.u_waiter_ram: fails 00000200, mask bit 9 alone, which build/scaup_emb/bist.txt gives to scaup_emb_tb.dut.g_slice[2].u_slice.u_waiter_ram/u_macro.unnamedblk2

Not run
-------

- drc on the top's GDS: the KLayout deck on the whole top takes hours and
  the trial route still has over 22,000 violations. Mutants and coverage
  were left to CI, which runs them on the same RTL.
- A clean detailed route: both routes were stopped after three
  iterations by ``TOP_ROUTE_END_ITER=2``. The flow's own setting (64)
  was not run.
- An ECO on the routed top, and a repair of the crossings' slew.
- The slice was not built again: its final database, views and sign-off
  run are those of run 021.

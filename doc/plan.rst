Scaup-EMB plan
==============

Design
------

Scaup-EMB is the embedding cache and all-to-all staging unit that sits beside
one HBM stack of a sharded recommendation-training accelerator. The chip
carries four of them. Lookups arrive from the dispatcher on the west edge and
are cached in eight identical slices. Rows that miss are fetched from their
owner shards over the east edge, through the collective engine. Each sample's
rows are summed in FP32 and the sums leave on the west edge for the tensor
cluster. What is seen at the pins and in the registers is specified in the
Scaup-EMB interface.

We harden the unit in ASAP7 at 850 MHz as two levels.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - macros
   * - slice
     - ``emb_slice``
     - 8, one hardened block
     - 25,000
     - 3 ``fakeram_256x128``, 1 ``fakeram7_256x32``
   * - top
     - ``scaup_emb``
     - 1
     - 15,000 of its own
     - none

In all the unit holds about 215,000 placed cells and 32 macros. The RTL is
SystemVerilog. The sizes shared by both levels are in the package ``emb_pkg``
(``SLOTS`` = 128, ``BUCKETS`` = 256, ``OPEN_SAMPLES`` = K = 4,
``POOL_LANES``), and every macro, clock gate and synchronizer is reached
through a wrapper (``emb_ram_256x128``, ``emb_ram_256x32``,
``emb_clock_gate``, ``emb_sync``).

``POOL_LANES`` is the number of BF16 additions a slice makes in a cycle. It
is 8 in the plan and may drop to 4 after trial synthesis. The two divisors of
32 in that range are the only legal values, and a slice then pools one lookup
every 32/``POOL_LANES`` cycles.

Slice
-----

Each slice is one cache shard. The dispatcher sends a lookup to the lane of
the slice that should cache its row. Any row may be sent on any lane, so a row
sent on two lanes is cached twice, which is harmless.

.. list-table:: Slice units
   :header-rows: 1

   * - unit
     - job
     - storage
   * - lookup input
     - valid/ready port, separates lookups from sample ends
     - skid buffer
   * - hash
     - invertible 32-bit XOR-shift mix. The bucket index is the low 8 bits and the tag the high 24
     - none
   * - bucket RMW
     - reads the 4-way bucket, compares tags, resolves against the insert in flight, writes back
     - 256x128 SRAM, 4 ways of {tag 24, slot 7, valid 1}
   * - slot table
     - 128 row slots with state (free, pending, filled), pin count, owning bucket and way, waiter list head
     - flops
   * - waiter list
     - one entry for each lookup waiting on a pending row (sample tag, next link)
     - 256x32 SRAM
   * - miss staging
     - 16 owner-shard queues linked through a next field in each entry, which keeps the row ID of its lookup
     - flops
   * - row buffer
     - 128 rows of 32 BF16 in 4 beats of 128 bits, two banks, a fill write buffer for each bank
     - two 256x128 SRAM
   * - release
     - on a fill, or a hit on a filled slot, queues the row for its pooling slice, one queue for each destination
     - flops
   * - pooling
     - sums each sample's rows into 32 FP32 accumulators over ``POOL_LANES`` BF16 lanes, K = 4 accumulator sets
     - flops
   * - pooled output
     - sends the 32 sums as 16 beats of 64 bits with the sample tag
     - skid buffer
   * - BIST collar
     - applies the top's March commands to the four macros and compares read data, one sticky fail bit for each macro
     - flops
   * - config and counters
     - ``CONTROL``, ``LOOKUPS``, ``HITS``, ``MISSES`` behind the configuration bus
     - flops

Lookup path
~~~~~~~~~~~

A lookup is registered at the slice input, hashed, and used to read its
bucket. In the next cycle the four ways are compared with the tag, and each
way is checked against the slot table. On a hit the lookup joins its slot. If
the slot is filled the row is queued for release at once, and if it is
pending the lookup is appended to the slot's waiter list. On a miss the slice
takes a way and a slot, writes the bucket back, and stages a remote request in
the queue of the row's owner shard.

A returned row fills its slot. The slice then walks the slot's waiter list and
queues one release for each waiter. Each release names the slot and the sample
tag. The row is read from the row buffer when the hub grants it and is sent to
slice ``tag[2:0]``, which adds it to the sample's accumulators.

Rules that the designers keep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A bucket way counts as a hit only while the slot table names that bucket and
  way as the slot's owner and the slot is pending or filled. Eviction therefore
  needs no bucket write, and stale or random bucket contents never hit.
* A slot is reused only when it is free, or filled with a pin count of zero.
  The pin count covers waiters not yet released and releases not yet read. A
  lookup that misses waits at its lane while all four ways of its bucket, or
  all 128 slots, are held by slots that cannot be reused.
* The bucket read-modify-write is not pipelined further. It is the one loop
  that must close in a single cycle (see below).
* Every core reset and every BIST run is followed by a sweep of the 256
  buckets to zero, and every slot is freed. The slice takes no lookup until
  its sweep is done.
* A returned row arrives as beats 0 to 3 in consecutive cycles. Rows may
  return in any order against each other. The slice drops any beat for a slot
  that is not pending, so a repeat or a row from before a link drop is never
  written.
* A staged request keeps the row ID taken from its lookup, so building the
  request needs no bucket access.
* The request to the top is an offer. The slice offers one staged request at a
  time, only for a shard whose credit bit is high, and may change the offer in
  any cycle. ``request_taken`` in cycle ``t+1`` removes the offer of cycle
  ``t``. A shard without credit therefore never blocks the other 15.
* Rows of one sample reach the pooling slice in any order, so the order of the
  FP32 additions is free. The bench checks sums without depending on that
  order, and directed tests fix the order to check exact values.
* The accumulate loop (read an accumulator, add, write it back) completes
  within 32/``POOL_LANES`` cycles, or forwards the sum in flight, because the
  next row of the same sample can reach the same accumulators that many
  cycles later.

Bucket read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~

The bucket SRAM is read in one cycle. Its clock-to-output time is 218 ps in
the fakeram Liberty view and 240 ps with the 10% derate that we apply to a
typical-only view, so this figure is an estimate. The read data is registered,
and the next cycle compares tags, checks owners and resolves against the
insert in flight. When the next lookup reads the bucket that is being
written, its read data is replaced by the merged bucket in flight, and its
victim and slot choice uses the slot table as that insert left it. The second
of two back-to-back lookups to one full bucket therefore sees the way that
the first took and never picks the first's slot.

An insert takes two SRAM cycles, a read and a write. That allows 0.5 lookups
a cycle against the 0.25 that the slice needs at ``POOL_LANES`` = 8.

Row buffer
~~~~~~~~~~

A row takes four 128-bit beats. Beat ``b`` of slot ``s`` lies in bank
``s[0] ^ b[0]`` at address ``{s, b[1]}``, so the beats of one row alternate
between the two banks and each bank holds 256 beats. Returned beats have no
handshake and must always be accepted, while release reads use one bank each
cycle. When a fill beat meets a read in the same bank, the beat waits in that
bank's fill write buffer and is written in the next cycle in which the bank is
free. Since both streams alternate banks, a delayed beat can usually be
written in the next cycle. The buffer must never overflow, because fill beats
cannot be refused. A release must return the beats of its row even while some
of them are still in the buffer.

Pooling
~~~~~~~

The pooling slice of sample ``s`` is slice ``s[2:0]``. It holds K = 4
accumulator sets, each of 32 FP32 sums with the sample's tag, the number of
rows summed and the count from the sample-end packet. A set is taken by the
first row or sample end of a sample and is released when the last beat of its
sum has left the unit. The dispatcher's lane credits (``lookup_credit``) keep
at most K samples open on each pooling lane, so a released row always finds a
set, and the hub can always deliver it.

Each cycle the lanes add ``POOL_LANES`` elements of one beat. At 8 lanes a
beat is consumed in each cycle. At 4 lanes it takes two cycles, so the
pooling input holds one row, because the hub delivers all four beats in four
consecutive cycles. The hub grants a destination at most once in
32/``POOL_LANES`` cycles, so one row of buffering is enough. The arithmetic
(BF16 widened exactly, binary32 addition with round to nearest even,
subnormals flushed, the NaN value) is given in the Scaup-EMB interface,
section Pooled lanes.

Top
---

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - place
     - job
   * - west ports
     - west edge channel
     - port registers of the 8 lookup and 8 pooled lanes, lane credits, link outputs
   * - configuration decoder
     - island
     - decodes configuration packets from any lane, reaches top and slice registers over a pipelined bus, returns status on the same lane
   * - crossbar hub
     - island, east of the keep-out
     - 8x8 128-bit crossbar with a request-grant-accept matcher
   * - request arbiter
     - island
     - round robin from the 8 slices to the one east stream, per-shard credit counts
   * - row distributor
     - island and east edge channel
     - sends each returned beat to the slice named in ``row_slice``
   * - east ports
     - east edge channel
     - port registers of requests and returned rows
   * - BIST controller
     - island
     - March C- on the core clock over any subset of the 32 macros, pipelined to the slices
   * - TAP
     - island, south part
     - IEEE 1149.1 state machine, 4-bit instruction register, BYPASS, IDCODE, BIST control and status
   * - reset and clock control
     - island
     - ``rst_n`` synchronizer with its test bypass, reset pipeline to the slices, link state, clock gates

Crossbar
~~~~~~~~

Each slice keeps one release queue for each destination and raises
``xbar_out_req[d]`` while queue ``d`` is not empty. The hub registers these
requests and matches sources to destinations with request-grant-accept
arbitration, at least two iterations, round robin at both steps. A grant is
for a whole row. The source reads its row buffer after the grant, so a row
waiting for a busy destination never blocks rows for idle ones. The hub
grants a source at most once in four cycles and a destination at most once in
32/``POOL_LANES`` cycles. A destination always takes the beats, since its
set was reserved by the lane credit.

The grant reaches the slice in cycle ``g`` and addresses the row buffer in
that cycle, without an input register, so that beat 0 leaves the slice in
cycle ``g+2`` as the interface requires.

Request arbiter and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter keeps one credit count for each of the 16 shards. Every count is
set to zero when ``request_link_up`` rises, grows with each pulse on
``request_credit[s]`` and falls with each request sent to shard ``s``. The
slices see one credit bit for each shard, high while that count, less any
request taken and not yet counted, is above zero. The arbiter takes at most
one offer a cycle, round robin over the slices, never from the same slice in
two consecutive cycles, because the slice learns of the take one cycle later.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

Configuration packets (kinds 2 and 3) go to the decoder and never to a slice.
A packet takes effect only after every earlier packet on its lane has entered
that lane's slice. A status read is answered on the pooled lane of the same
lane. It waits only for the sum packets whose first beat had left that pooled
lane when the read was transferred, and it never blocks later packets on its
lookup lane. The answer is one beat, placed between sum packets and never
inside one.

Clocks, resets and modes
------------------------

``clk`` is the core clock (1.176 ns, 850 MHz). ``tck`` is the TAP clock (40 ns,
25 MHz), asynchronous to ``clk`` in every mode. Every crossing between them is
a two-flop synchronizer (``emb_sync``) or a quasi-static register qualified by
a synchronized handshake. Uncertainty is 35 ps for setup and 8 ps for hold on
both clocks.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``clk`` period
     - case analysis
     - what is timed
   * - ``func``
     - 1.176 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
     - all functional paths and port budgets
   * - ``shift``
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
     - scan chains, lockup latches, shift hold across slice boundaries
   * - ``capture``
     - 1.176 ns, launch on capture
     - ``scan_en`` = 0, ``test_mode`` = 1
     - functional paths through the test muxes and the reset bypass
   * - ``bist``
     - 1.176 ns
     - BIST enable set, ``scan_en`` = 0, ``test_mode`` = 0
     - BIST controller to every macro and back to the compare

Setup is closed at SS, 0.63 V, 100 C, and hold at SS and FF, with 5% OCV on
every cell and 10% on the fakeram instances. Their Liberty view is typical
only, so every figure that rests on it is an estimate.

Resets
~~~~~~

Core flops have a synchronous active-low reset, because no ASAP7 scan flop
has an asynchronous one. ``rst_n`` is asynchronous at the pin. It is
synchronized by two flops in the island (bypassed when ``test_mode`` is high)
and reaches the slices through a registered reset pipeline. ``trst_n`` resets
only the TAP and its BIST registers.

* A core reset alone takes the three links down, clears the cache, every slot,
  queue, open sample and credit count, and leaves the TAP, the BIST mask and
  the BIST done and fail bits unchanged. A BIST start written before the reset
  is not taken as a new start.
* A TAP reset alone leaves traffic running. If it lands during a BIST run the
  run stops, done and fail read zero, and the unit reinitializes as after BIST.
* Entering BIST applies the core reset to all functional state of the slices
  and the top, except the BIST controller and the TAP, and holds it for the
  run. A run that ends normally and a run stopped by ``trst_n`` both end with
  the sweep and the link rise that follow a core reset.
* No port accepts a transfer while the logic behind it is in reset. While the
  links are down ``lookup_ready`` and ``pooled_valid`` are low, ``request_valid``
  is low and ``row_valid`` is ignored.

Link state and credits
~~~~~~~~~~~~~~~~~~~~~~

``lookup_link_up``, ``pooled_link_up`` and ``request_link_up`` are low during a
core reset, during BIST and during the sweep that follows either. They rise
together when all eight slices have swept. The sweep takes 256 cycles, and
with the synchronizer, the reset pipeline and the collection of the slices'
link bits the links rise about 265 cycles after ``rst_n`` rises. The bench
measures the exact count.

* Each time ``lookup_link_up`` rises the unit issues K = 4 credits on every
  lookup lane, one pulse a cycle.
* ``pooled_link_up`` tells the tensor cluster that a reset or BIST cut a sum
  packet short. It falls with the other links, and the cluster then discards
  any sum packet whose last beat it has not received.
* Shard credits restart from zero each time ``request_link_up`` rises. The
  collective engine drops every request and row it holds for this unit while
  the link is down, and it must also discard every row requested before the
  link last fell, even one that would return after the link rose again.

Test
----

Scan
~~~~

* Both levels have full scan. Each slice has 8 chains and the top has 4 of its
  own. The chains of each level are equal within two flops. They are stitched
  in placement order by our own odb script. TAP flops stay out of the chains.
* Flops are swapped to SDFHx1 after placement. SDFH has only a QN output, so
  each swapped flop inverts its data, and the chain description records the
  polarity at every flop.
* At the unit's pins, chain ``i`` (``i`` < 8) runs through the slices in ring
  order and takes chain (``i`` + ``k``) mod 8 of the slice at ring position
  ``k``. Every unit chain then holds each slice chain index exactly once, and
  the eight unit chains have the same length. Chains 8 to 11 are the top's own.
* A DLLx1 lockup latch sits at every hop between slices and wherever a chain
  passes from one clock-gate branch to another.
* Shift runs at 100 MHz on ``clk`` (``shift`` mode). With about 8,800 scan
  flops in a slice, a unit chain is about 8,800 flops long.

Clock gates are ICGx1 cells behind ``emb_clock_gate``. Their test enable is
driven by ``scan_en``, so every gated clock runs during shift.

BIST
~~~~

The TAP writes a 32-bit macro mask and a start bit (``BIST_CTRL``). Macro
``4k+m`` is macro ``m`` of slice ``k``: 0 the bucket array, 1 the waiter list,
2 and 3 the row-buffer banks. The controller runs March C- at speed on the 256
addresses of every selected macro at once:

* up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, either r0
* 10 operations an address, 2,560 cycles, about 2,600 with the pipeline
* solid backgrounds, the expected bit repeated over the word

Commands are registered in the island and again in each slice's collar. The
collar compares a read two cycles after it applied it and sets a sticky fail
bit for that macro. When the run ends, done and the 32 fail bits are copied
into ``tck`` flops that only ``trst_n`` clears, and they are read through
``BIST_STATUS``. A fault-injecting macro model in the bench shows that a
failing macro is reported alone.

Floorplan
---------

Slice size
~~~~~~~~~~

The slice is sized from its storage. The flop count is set by K = 4
accumulator sets of 32 FP32 sums, the 128-entry slot table, and the queues and
pipeline registers.

.. list-table:: Slice area (estimate)
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - accumulators, K = 4
     - 4,100 flops
     -
   * - slot table
     - 2,700 flops
     -
   * - queues and pipelines
     - 2,000 flops
     -
   * - scan flops, SDFHx1 at 0.365 um2
     - 8,800
     - 3,200
   * - other cells, about 0.08 um2 each
     - 16,000
     - 1,300
   * - macros from the LEF abstracts, 3 x (16.72 x 84) + 8.36 x 42
     - 4
     - 4,564
   * - total
     -
     - 9,064
   * - outline at 53% utilization
     -
     - 17,100
   * - planned outline, 158 x 108 um
     -
     - 17,064 (53.1%)
   * - **first synthesis: see runs/**
     - **see runs/**
     - **see runs/**

The queue figure assumes that the staging pool is well below 128 entries. Each
staged entry holds a 32-bit row ID, its slot and a next link, about 44 flops,
so a pool of 32 takes about 1,400 flops. A pool of 128 would add about 4,500
flops and 3,100 um2 of outline.

This is an estimate. The first synthesis replaces it, the slice outline and
the die are re-derived from that run, and the run record in runs/ gives the
figures.

Die
~~~

The eight slices sit in a ring around a central island of one slice's size,
in a 3 x 3 grid with 12 um channels between them and at the edges. The width
is 3 x 158 + 4 x 12 = 522 um and the height 3 x 108 + 4 x 12 = 372 um, so the
die is 522 x 372 um and 1.40:1. The slice outline was chosen for this ratio.
With ``w`` = 1.4 ``h`` + 6.4 (which makes the die 1.4:1) and ``w h`` = 17,100
um2, ``h`` is 108.3 um and ``w`` is 158.0 um. The height is 400 rows of
0.27 um.

::

   y=372 +--------------------------------------------------+
         | [6 NW MX ]  [5 N  R180]  [4 NE R180]             |
   y=252 |                                                  |
         | [7 W  MX ]  [ island, keep-out  ]  [3 E  MY ]    |
         |             [ hub, BIST, TAP    ]                |
   y=120 |                                                  |
         | [0 SW R0 ]  [1 S  R0  ]  [2 SE MY ]              |
     y=0 +--------------------------------------------------+
         x=0     clk, rst_n, TAP and scan pins near x=261   x=522

Slice ``k`` is placed at ring position ``k``. Each slice has its ports on its
two inner edges near its inner corner (north-east in R0). The orientations
put the inner corners of two slices at each corner of the island.

.. list-table:: Slice placement (um, x from the west edge, y from the south)
   :header-rows: 1

   * - slice
     - position
     - origin
     - orientation
     - inner corner
     - island corner
   * - 0
     - SW
     - (12, 12)
     - R0
     - (170, 120)
     - SW
   * - 1
     - S
     - (182, 12)
     - R0
     - (340, 120)
     - SE
   * - 2
     - SE
     - (352, 12)
     - MY
     - (352, 120)
     - SE
   * - 3
     - E
     - (352, 132)
     - MY
     - (352, 240)
     - NE
   * - 4
     - NE
     - (352, 252)
     - R180
     - (352, 252)
     - NE
   * - 5
     - N
     - (182, 252)
     - R180
     - (182, 252)
     - NW
   * - 6
     - NW
     - (12, 252)
     - MX
     - (170, 252)
     - NW
   * - 7
     - W
     - (12, 132)
     - MX
     - (170, 132)
     - SW

Inside the slice the four macros stay upright (R0 or MY), because their pins
are on M4 along one vertical edge. They sit along the slice's outer edges with
their pins facing the logic, away from the port corner.

Island and keep-out
~~~~~~~~~~~~~~~~~~~

The island is the centre cell, x 182 to 340 and y 132 to 240. The keep-out
for the thermal diode and droop monitor is 40 x 40 um centred 40% in from the
west edge at mid height, at (0.4 x 522, 372 / 2) = (208.8, 186). It spans x
188.8 to 228.8 and y 166 to 206, inside the island's west part. It holds no
cells, no signal routing on M1 to M7 and no bumps.

The hub is east of the keep-out. The two slices at each west corner of the
island reach it through the bands of 34 um north and south of the keep-out.
Each band has 34/0.036 + 34/0.048 + 34/0.064 = 2,183 tracks on M2, M4 and M6,
or about 1,640 after the 0.25 layer adjustment. The two slices at one corner
send at most about 1,020 wires east past the keep-out (crossbar 310, request
offer 61 and returned rows 138 for each).

Pins
~~~~

.. list-table:: Top pins by edge
   :header-rows: 1

   * - edge
     - interfaces
     - pins
     - layers
   * - west
     - lookup lanes (425), pooled lanes (681)
     - 1,106
     - M4, M6
   * - east
     - requests and credits (64), returned rows (141)
     - 205
     - M4, M6
   * - south
     - ``clk``, ``rst_n``, TAP (5), ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` (24), near x = 261
     - 33
     - M5
   * - north
     - none
     - 0
     -

The slice has 763 pins besides power (436 in, 327 out), all on its two inner edges
near the inner corner, M4 on the vertical edge and M5 on the horizontal one.
The slice's port names follow the prefixes of the top (``lookup_``,
``pooled_``, ``request_``, ``row_``) plus ``xbar_out_``, ``xbar_in_``, ``cfg_``,
``bist_`` and the scan ports, as listed in the Scaup-EMB interface, section
Slice ports.

Routing layers and the west column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slices route on M1 to M6. The top routes signals on M1 to M7, and M8 and M9
carry power only. Over a slice only M7 is free, and M7 is vertical, so every
west-east top wire runs in a channel or in the island.

The west lanes enter at x = 0 and must cross the west column (x 12 to 170) to
reach the inner corners and the island. They can do so only in the four
horizontal channels.

* We count about 1,400 wires. The eight west lanes give 1,106, counted in
  full, and we add about 200 for returned rows and requests routed along the
  channels and about 100 test and configuration nets.
* Each 12 um channel has 12/0.036 + 12/0.048 + 12/0.064 = 771 tracks on M2, M4
  and M6. Four channels give 3,083 tracks, or 2,310 after the 0.25 layer
  adjustment.
* The crossing uses about 61% of the usable tracks. The four channels are
  kept free of cells so that their M2 tracks stay usable. Repeaters for the
  long lanes go in the vertical channels and the island.
* The crossing is judged at global route of the top. If it overflows, the
  slice keeps a band of M6 free of its own wires and power for the top to
  cross.

The east column carries only the 205 east wires and is not at risk.

Clock and power
---------------

Clock
~~~~~

``clk`` enters at (261, 0). It runs north on M7 over the S slice (whose
centre line is x = 261) to the island centre at (261, 186), splits to the
island's four corners, and reaches the two slice clock pins at each corner.
The port registers in the edge channels are fed from the island through the
horizontal channels.

Skew between any two registers of the unit, across both levels, is at most
100 ps, measured by our own script over every register. We give 60 ps to the
slice tree. The top reaches the eight slice clock pins within 40 ps of each
other, and it balances its own registers into the window of the slice
registers, using the insertion delay of the slice abstract.

Power grid
~~~~~~~~~~

* The slice grid has M1 and M2 rails and M5 and M6 straps, with its power
  pins on M6.
* The top grid has M7 straps that join the slices' M6, and M8 and M9 straps
  for power only.
* VDD bumps are on a 50 um grid at (25 + 50i, 25 + 50j), and VSS bumps on the
  same grid moved by 25 um in x and y, 70 of each. The VDD bump at (225, 175)
  and the VSS bump at (200, 200) fall in the keep-out and are left out, so 69
  of each remain.

Static IR drop
~~~~~~~~~~~~~~

The specification's limit is 3% on each rail at 1.25 times the power of the
sustained pooling workload. Static drop scales with current, so that is 3% /
1.25 = 2.4% at the workload power, which is what sign-off simulates with the
activity of the bench's workload run. The drops of the two levels add along
the path from bump to cell, so the 2.4% is shared out:

* top 2.0%, from the bumps through M9, M8 and M7 to the slice pins
* slice 0.4%, from its M6 pins to the M1 rails

The slice's path is short and its straps are dense. The top carries the whole
unit's current laterally and has to bridge the gap in the bump array at the
keep-out, where the island's hub draws current, so it gets the larger share.
Macros count as 5 mW for each 256x128 and 2 mW for each 256x32, 17 mW a slice.

Budgets
-------

Ports
~~~~~

.. list-table:: Port budgets (clk ports in ``func``, ``capture`` and ``bist``)
   :header-rows: 1

   * - ports
     - external delay
     - left inside, after 35 ps uncertainty
   * - west inputs (``lookup_*``, ``pooled_ready``)
     - 470 ps input
     - 671 ps
   * - west outputs (``lookup_ready``, ``lookup_credit``, ``pooled_*``, links)
     - 470 ps output
     - 671 ps
   * - east outputs (``request_*``)
     - 640 ps output
     - 501 ps
   * - east inputs (``request_credit``, ``row_*``)
     - 590 ps input
     - 551 ps
   * - TAP pins (``tms``, ``tdi``, ``tdo``)
     - 40% of 40 ns
     - 23.97 ns

West and east ports are registered in the edge channels next to their pins.
The next register is in the slice or the island, one cycle away. The clock
latency to the edge registers counts against the output budgets, so the east
outputs, with 501 ps, set the latency allowed at the east channel.

Latency
~~~~~~~

A lookup that misses in an idle unit raises ``request_valid`` at the east pin
at most 9 cycles after it was transferred at the west pins. We plan 8.

.. list-table:: Isolated miss, west pin to east pin
   :header-rows: 1

   * - cycle
     - stage
     - where
   * - 0
     - transfer at the west pins
     - pins
   * - 1
     - west port register
     - west edge channel
   * - 2
     - slice input register
     - slice
   * - 3
     - hash, bucket address taken by the SRAM
     - slice
   * - 4
     - bucket read data registered (240 ps clock to output, estimate)
     - slice
   * - 5
     - compare, bypass and allocate registered, request staged
     - slice
   * - 6
     - slice request register (offer)
     - slice
   * - 7
     - arbiter register
     - island
   * - 8
     - east port register, ``request_valid`` at the pin
     - east edge channel

A pooling read reaches its first beat within 9 cycles of the grant. We plan
6, counted from the cycle in which the matcher decides.

.. list-table:: Pooling read, grant to first beat at the pooling input
   :header-rows: 1

   * - cycle
     - stage
     - where
   * - ``g-1``
     - matcher decides
     - hub
   * - ``g``
     - grant register, ``xbar_out_grant`` addresses the row buffer
     - hub, source slice
   * - ``g+1``
     - row buffer read data
     - source slice
   * - ``g+2``
     - source register, beat 0 on ``xbar_out_*``
     - source slice
   * - ``g+3``
     - hub input register
     - hub
   * - ``g+4``
     - hub output register, beat 0 on ``xbar_in_*``
     - hub
   * - ``g+5``
     - destination input register
     - pooling slice

In an idle hub the matcher takes three cycles from ``xbar_out_req`` to the
grant (request register and two iterations), so even counted from the
source's request the first beat arrives after 8 cycles.

Throughput
~~~~~~~~~~

Each slice pools one lookup every 32/``POOL_LANES`` cycles, within 10%
(``pool_rate_ratio`` at most 1.10), in the sustained workload. The unit then
pools 8 x ``POOL_LANES`` / 32 lookups a cycle, 2 at 8 lanes and 1 at 4.

At 8 lanes every hub port is busy every cycle. Eight slices pool 2 rows a
cycle, or 8 beats a cycle spread over 8 destination ports, and each source
sends the rows of its own lane's lookups at the same rate. The matcher must
keep every port matched at least 1/1.10 = 91% of the time, which is 0.227
lookups a cycle per slice. A FIFO-input switch of this size saturates near
62%, which is why each source has a queue for each destination.

Two limits lie outside the slices. The specification states both:

* A sum packet takes 16 beats on its pooled lane, so samples of fewer than
  ``POOL_LANES``/2 lookups (4 at 8 lanes) cannot keep the rate. A sample of one
  lookup takes 16 cycles.
* The single returned-row port carries one row every four cycles, 0.25 rows a
  cycle, so a miss ratio above 0.25 divided by the unit's rate (1/8 at 8 lanes,
  1/4 at 4) throttles every slice to the rate of the returns.

The sustained workload loads all 8 lanes, uses samples of 4 to 16 lookups,
runs a warm cache with at most 10% misses and a 100-cycle remote return, and
measures at least 2,000 cycles after warm-up.

K = 4 is tight for short samples with misses. A sample that waits for a miss
holds its accumulator set for about 125 cycles (request, 100-cycle return,
fill, release, hub and pooling), while a pooling lane closes a sample of 4
lookups every 16 cycles. With 10% misses about a third of such samples wait,
which needs about 5 open sets on average against K = 4. Samples of 10
lookups need about 3. The cycle-level model therefore includes the lane
credits and the miss return, and it decides whether K stays at 4. Each added
set costs about 1,060 flops.

Models and checks
-----------------

The miss protocol and the bucket pipeline are model-checked in Murphi before
their RTL (``make model``). The message model, ``miss_protocol``, covers slot
ownership, waiter release exactly once, out-of-order returns, eviction, lane
credits, reset and BIST flush, and deadlock. The pipeline model,
``bucket_pipeline``, follows the bucket RMW cycle by cycle with its tables and
only the bypass stated above, including two back-to-back lookups to one full
bucket. A cycle-level model of the hub and pooling, ``hub_pool_sim``, must show
at least 0.227 lookups a cycle per slice at 8 lanes before the RTL. None of
them has been run yet. What they find, and what each leaves out, will be
written here.

The self-checking top-level testbench is written from the Scaup-EMB interface.
Its workload run reports ``FIGURE slice_cycles_per_lookup``, ``FIGURE
pool_lanes`` and the miss ratio, and its latency run reports ``FIGURE
request_latency_cycles`` (longest isolated miss, west pin to east pin). The
SLVT share (at most 32% of cells), the clock skew and the scan chain lengths
are counted by our own scripts.

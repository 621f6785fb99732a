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
     - cells after synthesis
     - macros
   * - slice
     - ``emb_slice``
     - 8, one hardened block
     - about 77,000
     - 3 ``fakeram_256x128``, 1 ``fakeram7_256x32``
   * - top
     - ``scaup_emb``
     - 1
     - about 41,000 of its own
     - none

The requirements estimated 25,000 cells a slice and 15,000 for the top. The
slice's storage alone is about 16,600 flops (pooling accumulators, slot table,
staging pool and pipelines), so neither figure holds. The run records on pool
sizing and pooling area give the figures. The RTL is SystemVerilog. The sizes
shared by both levels are in the package ``emb_pkg`` (``SLOTS`` = 128,
``BUCKETS`` = 256, ``OPEN_SAMPLES`` = K = 6, ``POOL_LANES`` = 4), and every
macro, clock gate and synchronizer is reached through a wrapper
(``emb_ram_256x128``, ``emb_ram_256x32``, ``emb_clock_gate``, ``emb_sync``).

``POOL_LANES`` is the number of BF16 additions a slice makes in a cycle. The
requirements allow 4 or 8, and a slice then pools one lookup every
32/``POOL_LANES`` cycles. We use 4, so a slice pools one lookup every 8
cycles. The trial synthesis of the pooling unit put neither lane count near
the planned slice size, and 4 lanes with K = 6 comes nearest while keeping a
6% margin over the throughput goal in the hub model. K = 4 left 3%, and at 8
lanes K had to be 8 (run record 001).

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
     - sums each sample's rows into 32 FP32 accumulators over ``POOL_LANES`` BF16 lanes, K = 6 accumulator sets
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

These rules decide what is seen at the ports when requests meet on one bucket,
slot or lane. Several of them were settled while writing the Murphi models
(Protocol and hub models, section Rules decided while writing the models).

* A bucket way counts as a hit only while the slot table names that bucket and
  way as the slot's owner. A slot that was ever allocated stays owned until
  another miss takes it over, so eviction needs no bucket write, and stale or
  random bucket contents never hit.
* A hit on a pending slot takes a waiter entry and is released when the row
  arrives. A hit on a filled slot takes no waiter entry. It goes straight to
  the release queue of its pooling slice. Both pin the slot.
* The pin count of a slot is the number of its waiter entries and queued
  releases. It falls when the crossbar source has read beat 3 of the row from
  the row buffer, so a refill never overwrites a row that is still being
  read. The count is 4 bits, and a hit on a slot with 15 pins waits at the lane.
* A miss takes a way and a slot in this order: a way whose tag matches but
  whose slot is owned elsewhere, then an invalid way, both with a spare slot
  (one never used since reset, or a filled slot with no pins found by a
  round-robin scan of the slot table). If neither exists, the miss takes a way
  whose own slot is filled with no pins, together with that slot. A pending slot is never a
  victim. A valid way whose slot now belongs to another bucket is reused only
  through that slot, once it is filled with no pins.
* A lookup waits at its lane while it cannot be decided: a miss with no way
  and slot as above, no free waiter entry or no free staging entry, a hit on a
  pending slot with no free waiter entry, or a hit on a filled slot whose
  release queue is full.
* The bucket read-modify-write is not pipelined further. It is the one loop
  that must close in a single cycle (see below).
* Every core reset and every BIST run is followed by a sweep of the 256
  buckets to zero, and every slot is freed. The slice takes no lookup until
  its sweep is done. All slices, the hub and the pooling units enter and
  leave reset in the same cycle, and rows in flight in the hub are dropped.
* A returned row arrives as beats 0 to 3 in consecutive cycles. Rows may
  return in any order against each other. The slice drops any beat for a slot
  that is not pending, so a repeat or a row from before a link drop is never
  written. A beat is written only while ``request_link_up`` is high.
* Shard credit pulses that arrive while ``request_link_up`` is low are
  ignored, and every count starts from zero when the link rises.
* A staged request keeps the row ID taken from its lookup, so building the
  request needs no bucket access. The owner shard is taken from
  ``shard_field`` at the decision stage.
* The request to the top is an offer. The slice offers one staged request at a
  time, only for a shard whose credit bit is high, and may change the offer in
  any cycle. ``request_taken`` in cycle ``t+1`` removes the offer of cycle
  ``t``. A shard without credit therefore never blocks the other 15.
* A sample is opened, and its lane credit spent, by its first packet of
  either kind. The pooling slice takes an accumulator set at the sample's
  first row or its sample end, whichever arrives first.
* Rows of one sample reach the pooling slice in any order, so the order of the
  FP32 additions is free. The bench checks sums without depending on that
  order, and directed tests fix the order to check exact values.
* The accumulate loop (read an accumulator, add, write it back) completes
  within 32/``POOL_LANES`` cycles, because the next row of the same sample can
  reach the same accumulators that many cycles later.

Bucket read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~

The bucket SRAM is read in one cycle. Its clock-to-output time is 218 ps in
the fakeram Liberty view and 240 ps with the 10% derate that we apply to a
typical-only view, so this figure is an estimate. The lookup then passes
three stages:

* read: the bucket address goes to the SRAM
* match: the tags are compared, and read data from before the write of this
  cycle is replaced by the merged bucket being written. The slot table is
  read for the matching way and for the four slots of the bucket.
* decision: hit, join or insert. An insert writes the merged bucket in the
  next cycle and stages the request.

The victim and slot choice therefore uses the slot table as the previous
insert left it. The second of two back-to-back lookups to one full bucket
sees the way that the first took and never picks the first's slot.

A lookup that cannot be decided stays in the decision stage with the bucket
that it took, merged bucket included, and the slot table is read for it again
every cycle. The model holds every later lookup back at that point. The RTL
lets one more lookup enter the match stage, which reads its bucket again every
cycle until the decision stage is free, so it never uses read data older than
one cycle. A cycle that writes the SRAM cannot read it, and the lookup at the
head of the lane waits for that cycle.

A hit takes two cycles of the SRAM port and a miss three, a read, a lost
cycle and a write. That is well above the one lookup in 8 cycles that the
slice needs at ``POOL_LANES`` = 4.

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

The pooling slice of sample ``s`` is slice ``s[2:0]``. It holds K = 6
accumulator sets, each of 32 FP32 sums with the sample's tag, the number of
rows summed and the count from the sample-end packet. A set is taken by the
first row or sample end of a sample and is released when the last beat of its
sum has left the unit. The dispatcher's lane credits (``lookup_credit``) keep
at most K samples open on each pooling lane, so a released row always finds a
set, and the hub can always deliver it.

Each cycle the four lanes add four elements of one beat, so a beat takes two
cycles and a row eight. The hub delivers the four beats of a row in four
consecutive cycles and grants a destination at most once in 8 cycles, so the
pooling input holds at most three beats. Each set is a ring of eight groups
behind one clock gate, which shifts by one group at each write-back, so every
accumulator flop has one fixed source (run record 003). The arithmetic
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
     - lookup and pooled ports beside the west pins, the rest of each lane in the strip along the island's west edge
     - lookup port registers and entries, sum and status beats, pooled port queues, lane credits, link outputs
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
     - port registers of returned rows and shard credits
   * - BIST controller
     - island
     - March C- on the core clock over any subset of the 32 macros, pipelined to the slices
   * - TAP
     - island, south part
     - IEEE 1149.1 state machine, 4-bit instruction register, BYPASS, IDCODE, BIST control and status
   * - reset and clock control
     - island
     - ``rst_n`` synchronizer with its test bypass, reset pipeline to the slices, link state, clock gates

West ports
~~~~~~~~~~

Each west lane is built in three parts that meet only through registers and
credits. Every wire across the west column or the island runs from a flop to
a flop, with at most a multiplexer at its far end (design review Q20).

* The lookup port (``emb_lookup_port``) is placed beside the lane's pins. It
  registers the lookup pins and drives ``lookup_ready`` and
  ``lookup_credit`` from flops that the strip loads one cycle earlier.
* The pooled port (``emb_pooled_port``) is placed beside the lane's pins. It
  holds a queue of three beats whose head entry drives the pooled pins from
  its flops. ``pooled_ready`` reaches no other flop.
* The rest of the lane (``emb_west_port``) is placed in the strip along the
  island's west edge, 300 to 450 um from the pins. The strip is 80 um wide
  and leaves the first and last 16 um of the island's rows to the wires of
  the slices whose port corners meet there (run records 018 and 019). It
  holds three lookup entries whose head drives the slice lane from its flops,
  the sum stage and the status queue, the beat register and the lane credits.

Every packet taken at the pins enters a lookup entry in the next cycle, and
the slice sees only the head entry, so a lookup reaches the slice input
register two cycles after its transfer. ``lookup_ready`` at the pins is the
strip's ready register one cycle late. The strip raises it only with room for
the packets that the two readies already sent may bring and one more, so the
three entries take a packet about every second cycle, against at most one
lookup every second cycle in a slice. Ready and credit are cleared in the
cycle after the reset request, so neither is seen at the pins after the links
have fallen.

The next beat for the pooled port, a sum beat or a status answer, waits in
the strip's beat register, whose flops drive the column crossing. The strip
sends it only while it holds a credit for a free entry of the queue, and the
pooled port writes the beat in the cycle it arrives. A beat sent in cycle
``t`` can leave the pins in ``t+1``, the port's registered ``beat_taken``
reaches the strip's credit count in ``t+2``, and the credit can be spent
again in ``t+3``. Three entries therefore carry one beat every cycle. A
fourth entry, with the beat and its return registered once more, filled the
west edge channel past routing (71,100 overflows at global route against
4,121), so the valid bit and the credit count keep one gate at their ends.
The lane credit of a sum packet is counted from the port's registered
``sum_done``, which the strip registers again.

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

The hub raises the grant in cycle ``g``. The slice registers it like every
other input, addresses the row buffer in cycle ``g+1`` and sends beat 0 on
``xbar_out_*`` in cycle ``g+3``. The source updates ``xbar_out_req`` from
cycle ``g+2`` on.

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
lookup lane, except that a later configuration write waits, with the packets
behind it, until the decoder has taken every earlier read of its lane. The
answer is one beat, placed between sum packets and never inside one.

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
measures 263, and 264 after a ``trst_n`` pulse that stops a BIST run.

* Each time ``lookup_link_up`` rises the unit issues K = 6 credits on every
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
* A DLLx1 lockup latch sits wherever a chain passes from one leaf net of the
  clock tree to another, on the leaf net of the flop or slice that launches
  into it, and at every hop between slices, on the launching slice's clock
  net. Ahead of the tree the leaf nets are the clock port's net and the clock
  gates' outputs. The clock tree stage of each level therefore stitches its
  own chains again (the slice's 8, the top's 8 to 11), with the flops of
  each leaf net together and the leaf nets in 20 um bands (run record 027).
* Shift runs at 100 MHz on ``clk`` (``shift`` mode). The slice synthesizes to
  about 16,600 flops, so a slice chain holds about 2,070 and a unit chain,
  which takes one chain from each slice, about 16,600.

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

The plan first sized the slice from an estimate of its storage, about 8,800
flops and 158 x 108 um. Synthesis replaced that estimate:

.. list-table:: Slice synthesis (Yosys and ABC at the slow corner, macros from their LEF)
   :header-rows: 1

   * - netlist
     - cells
     - area with macros (um2)
   * - first synthesis in the flow
     - 89,404
     - 16,387
   * - after the pooling rewrite (run record 003)
     - 78,322
     - 15,101
   * - slice timing fixes (run record 004)
     - 82,143
     - 15,580
   * - write buffers of three entries (run record 005)
     - 76,779
     - 14,886

The floorplan stage of the slice derives the outline from its netlist. It
adds the area that the scan swap will add (DFFHQNx1 to SDFHx1, 0.073 um2 a
flop), divides by 53% and picks the smallest die that keeps ``w`` = 1.4 ``h``
+ 6.4 um, which makes the top's 3 x 3 ring 1.4:1. Both sides are multiples of
1.728 um (sites, M5 and M7) and 2.16 um (rows and M4), so that every
orientation of the slice lands on the top's grids. For the current RTL:

* standard cells 10,414 um2, scan growth 1,149 um2, macros 4,565 um2, so
  30,430 um2 of core at 53% (run record 005)
* die 212.544 x 146.880 um, core 30,447 um2 inside a 1.08 um margin, 53.0%

The first synthesis gave 224.64 x 155.52 um by the same rule.

Die
~~~

The eight slices sit in a ring around a central island of one slice's size,
in a 3 x 3 grid with channels of at most 12 um between them and at the edges.
The top's floorplan stage places each slice at the first position, west and
south of its 12 um channel, at which the slice's pins fall on the top's
tracks in its orientation, so a channel comes out between 10.8 and 12 um. The
die is therefore at most 3 ``w`` + 48 by 3 ``h`` + 48 um, 685.6 x 488.6 um
for the current slice, and about 1.4:1. The stage derives 684.828 x 486.0 um
(1.409:1), with channels of 10.8 to 11.99 um (run record 019).

::

   +--------------------------------------------------+
   | [6 NW MX ]  [5 N  R180]  [4 NE R180]             |
   |                                                  |
   | [7 W  MX ]  [ island, keep-out  ]  [3 E  MY ]    |
   |             [ hub, BIST, TAP    ]                |
   |                                                  |
   | [0 SW R0 ]  [1 S  R0  ]  [2 SE MY ]              |
   +--------------------------------------------------+
     clk, rst_n, TAP and scan pins at the middle of the south edge

Slice ``k`` is placed at ring position ``k``. Each slice has its ports on its
two inner edges near its inner corner (north-east in R0). The orientations
put the inner corners of two slices at each corner of the island.

.. list-table:: Slice placement
   :header-rows: 1

   * - slice
     - position
     - orientation
     - island corner
   * - 0
     - SW
     - R0
     - SW
   * - 1
     - S
     - R0
     - SE
   * - 2
     - SE
     - MY
     - SE
   * - 3
     - E
     - MY
     - NE
   * - 4
     - NE
     - R180
     - NE
   * - 5
     - N
     - R180
     - NW
   * - 6
     - NW
     - MX
     - NW
   * - 7
     - W
     - MX
     - SW

Inside the slice the four macros stay upright, because their pins are on M4
along one vertical edge. They stand in a row along the south edge from the
west corner, away from the port corner, all in MY so that their pins face
east toward the logic, with the bucket array nearest the logic.

Island and keep-out
~~~~~~~~~~~~~~~~~~~

The island is the centre cell of the grid. The keep-out for the thermal diode
and droop monitor is 40 x 40 um centred 40% in from the west edge at mid
height, widened to the site and row grid. On the 684.828 x 486.0 um die it
spans x 253.9 to 294.0 and y 222.75 to 263.25, inside the island's rows (x
235.872 to 448.632, y 168.48 to 316.44) and inside the strip of the west
lanes, which is 80 um wide from the island's west edge. It holds no cells,
no signal routing on M1 to M7 and no bumps.

The hub is east of the keep-out. The two slices at each west corner of the
island reach it through the bands north and south of the keep-out, each
about (149 - 40) / 2 = 54 um high. A band has 54/0.036 + 54/0.048 +
54/0.064 = 3,469 tracks on M2, M4 and M6, or about 2,600 after the 0.25 layer
adjustment. The two slices at one corner send at most about 1,020 wires east
past the keep-out (crossbar 310, request offer 61 and returned rows 138 for
each).

Pins
~~~~

.. list-table:: Top pins by edge
   :header-rows: 1

   * - edge
     - interfaces
     - pins
     - layers
   * - west
     - lookup lanes (425), pooled lanes (681), in four groups of two lanes, each group facing one of the four horizontal channels across the west column
     - 1,106
     - M4
   * - east
     - returned rows (141) beside the channel south of the E slice, requests and credits (64) beside the E slice's northern 51 um, where the slice leaves M6 free outside its macro corner
     - 205
     - M4
   * - south
     - ``clk`` at the middle of the edge, ``rst_n``, ``scan_en``, ``test_mode`` and ``scan_in`` (15) west of it, TAP (5) and ``scan_out`` (12) east of it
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
carry power only. A slice's own wires use M6 only over its macro corner (the
south-west 96 x 96 um in R0), where they must cross the fakerams. Elsewhere
its M6 holds only the supply straps, a VDD and VSS pair every 5.4 um, so the
top has M6 between them and M7 over every slice. A wire can cross a whole
slice on M6 in the 51 um beside the macro corner, which gives about 510
tracks after the 0.25 adjustment.

The west lanes enter at x = 0 and must cross the west column of slices to
reach the inner corners and the island. They cross it in the four horizontal
channels and on M6 over the slices.

* We count about 1,400 wires. The eight west lanes give 1,106, counted in
  full, and we add about 200 for returned rows and requests routed along the
  channels and about 100 test and configuration nets.
* A channel of 10.8 um, the narrowest that the floorplan gives, has
  10.8/0.036 + 10.8/0.048 + 10.8/0.064 = 694 tracks on M2, M4 and M6. Four
  such channels give 2,775 tracks, or 2,080 after the 0.25 layer adjustment.
* The crossing uses about 67% of the usable tracks. The four channels are
  kept free of cells so that their M2 tracks stay usable. The two vertical
  channels between the slice columns are kept free of cells as well, from
  the ring's south edge to its north edge, because at every island corner a
  slice's vertical port edge faces one of them. Repeaters for the long lanes
  go in the edge channels and the island. The south and north edge channels
  keep their rows east of the west column, for the clock feeds and
  repeaters.
* The lanes' pins stand in four groups of two lanes (276 pins), each facing
  one channel, in ring order from the W slice: lanes 7 and 0 the south edge
  channel, 1 and 2 the southern inner channel, 3 and 4 the northern one,
  5 and 6 the north edge channel. The W and SW slices take their lanes at
  the island's south-west corner and the N and NW slices at its north-west
  corner, so each pair enters the island on the side where its slices'
  lane pins are, and the strip holds the lanes in the same order from
  south to north. The inner pairs' wires run straight into their channel
  and over the free M6 of the slices beside it. The edge pairs' wires rise
  or fall up to 100 um along the west edge channel, past the macro corners
  of the SW and NW slices, and cross those slices on their free M6, about
  270 wires each. The edge channels themselves carry none of them.
* Each pair's lookup and pooled ports take a band of 96 um of the west edge
  channel around its pin group, 48 um a lane, moved inside the core at the die's
  corners. A queue and the gates in front of it come to about 1,270 cells,
  and in a band of 24 um a lane the rows were 97% full and could not be
  routed (run record 017). The registers stand in the order of their pins,
  with the entries of one bit side by side. At the die's corners a
  lane's registers lie up to 55 um from its pins on average, since the
  pair's band cannot be centred on its pins there.
* The inner pairs' bands stand 24 um from their pin groups toward the die's
  middle, where the channel beside the W slice's macro corner has no band.
  The edge pairs' wires climb the channel to the free M6 beside the inner
  channels, and centred bands put the inner lanes' queues across their way
  (about 1,800 overflows on the channel's vertical layers, run record 025).
* The crossing is judged at global route of the top. The channels alone
  overflowed (run records 012 to 014), so the slice now leaves M6 outside
  its macro corner to the top, and the lanes and the ports that meet in the
  corner gaps cross the slices there (run record 016).

The corner gaps need that M6 too. Each slice has 428 pins on its R0 east
edge and 335 on its north edge, and the ring puts two slices' pin edges face
to face in the 11.66 to 11.99 um gap at each island corner. A gap offers about 572
usable tracks in its direction, so a slice with pins on two edges can bring
out at most about 560 pins through the channels alone, whatever their split.

With rows in the vertical channels, lane and hub cells and repeaters filled
the west channel beside the south-west corner's pins, and that corner
overflowed about 16,700 times after 12 global-route iterations against about
1,050 at the south-east corner (run record 019). With both vertical channels
blocked and the strip moved off the corners, the two west corners overflowed
514 and 895 times.

The east column carries only the 205 east wires and is not at risk.

Clock and power
---------------

Clock
~~~~~

``clk`` enters at the middle of the south edge. It runs north on M7 over the S
slice, whose centre line is close to the die's, to the island centre, splits
to the island's four corners, and reaches the two slice clock pins at each corner.
The corner and island feeds have a buffer every 50 um. The port registers in
the edge channels are fed along the south edge from the buffer beside the
pin: the west groups hang on one spine up the west edge channel, and the
jump from the south edge strip to each edge channel is one wire of about
220 um, matched by a wire of the same length in the trunk. Clock nets are
routed with the default rule, since the global router restarts its
iterations each time it drops a net's rule under congestion (run record
018).

The branches are balanced to the middle of the slices' register window on
nominal arrivals at SS and FF, with chains of inverter pairs that the stage
can also shorten (run record 019). The balance uses M5's resistance for
every clock wire, while the trunk can only route on M7 over the S slice and
the jumps on M4 or M6 (design review Q17).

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
  for power only. Over each slice, M7 runs in VSS and VDD pairs every
  10.8 um, with one pair astride the slice's vertical centre line. M8 is
  2.0 um wide at a 6.4 um pitch. Under each column of bump pads run four
  2.0 um M9 straps, VSS and VDD in turn, 2.2 um apart, and each pad feeds
  the two straps of its own net.

Bump array
~~~~~~~~~~

The bumps of both nets share one array with a 50 um pitch, and the nets
alternate in a checkerboard. Every bump has four bumps of the other net at
50 um and its nearest bumps of its own net at 70.7 um. No point of the die
is more than 35.4 um from a bump, except beside the keep-out.

* A 16 um pad must lie inside the die. Fourteen columns take 13 x 50 + 16 =
  666 um of the 684.828 um width and ten rows take 466 um of the 486.0 um
  height, so the array has 140 sites for any origin from 8 to 26.8 um in x
  and from 8 to 28 um in y.
* The keep-out with an 8 um margin for the pads spans 56.1 x 56.5 um, more
  than a pitch in both directions, so at least one site always falls on it.
  With the origin at (25, 25) um exactly one does, the site at (275, 225).
  The pad north of it stands 3.75 um clear of the keep-out, and its four
  neighbours are 50 um away. An origin centred on the die would lose two
  sites there.
* The site (25 + 50i, 25 + 50j) carries VSS when i + j is even and VDD when
  it is odd. That leaves 139 bumps, 70 VSS and 69 VDD.
* The current of a slice reaches the bumps through M8 and M9, so a slice is
  not tied to the bumps above it. Each slice of the south and middle rows
  lies under 12 bump centres, 6 of each net, and each slice of the north row
  under 8, with a row of bumps just beyond its south and north edges.

Static IR drop
~~~~~~~~~~~~~~

The specification's limit is 3% on each rail at 1.25 times the power of the
sustained pooling workload. Static drop scales with current, so that is 3% /
1.25 = 2.4% at the workload power, which is what sign-off simulates with the
activity of the bench's workload run. The drops of the two levels add along
the path from bump to cell, so the 2.4% is shared out:

* top 2.0%, from the bumps through M9, M8 and M7 to the slice pins
* slice 0.4%, from its M6 pins to the M1 rails

The sign-off analysis attaches the whole current of a hardened slice to the
middle of each of its M6 supply pins. On the first top grid, 7.2 mV of the
20.5 mV drop at the SW slice's VSS was the run along those 0.288 um pins to
the nearest M7 strap, so the M7 pair on the slice's centre line takes that
current straight up. The same method on the grid stage's database, with the
slices at their own runs' power and the top's own cells left out, gives
1.91% on VSS and 1.84% on VDD on the bump array above (run record 026). The
earlier array, which put every VSS bump 35.4 um from four VDD bumps, gave
1.48% and 1.39%, and the first grid 2.93% and 2.28% (run record 024).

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

The pooled ports and the east inputs are registered in the edge channels next
to their pins. The next register is in the slice or the island, one cycle
away. The request outputs have no register in the east edge channel. They
leave from the arbiter's output registers at the east end of the island's
rows and cross the E slice on M6 to their pins, with no repeater between
(design review Q16). Their pins therefore face the part of the slice that is
free on M6. Facing the channel north of the slice, the router ran them along
the channel on M2, whose resistance made the longest crossing 182 ps late. The lookup pins reach only their lane's lookup port registers
beside them, and ``lookup_ready`` and ``lookup_credit`` leave from registers
there (design review Q20). The clock latency to the registers that drive output
pins counts against the output budgets. The request outputs have 501 ps for
the clock latency to the arbiter, its clock to output and the wire across the
E slice.

Latency
~~~~~~~

A lookup that misses in an idle unit raises ``request_valid`` at the east pin
at most 9 cycles after it was transferred at the west pins. We plan 9, which
leaves no cycle spare: the lookup port at the pins took the cycle that the
plan's first version kept in hand (design review Q20).

.. list-table:: Isolated miss, west pin to east pin
   :header-rows: 1

   * - cycle
     - stage
     - where
   * - 0
     - transfer at the west pins
     - pins
   * - 1
     - lookup port register
     - west edge channel, beside the pins
   * - 2
     - head lookup entry
     - strip along the island's west edge
   * - 3
     - slice input register, row ID hashed and bucket address sent to the SRAM (read stage)
     - slice
   * - 4
     - match stage registers, read data 240 ps after the clock (estimate), tags compared and slot table read
     - slice
   * - 5
     - decision stage registers, insert decided
     - slice
   * - 6
     - insert registers, merged bucket written and request staged
     - slice
   * - 7
     - staging entry in the owner shard's queue, offer chosen
     - slice
   * - 8
     - slice offer register, ``request_valid`` to the top
     - slice
   * - 9
     - arbiter output register, ``request_valid`` at the pin
     - island, at the east end of its rows

The latency run of the bench measures 9 cycles (``request_latency_cycles``).

A pooling read reaches its first beat within 9 cycles of the grant. We plan
7, counted from the cycle in which the matcher decides.

.. list-table:: Pooling read, grant to first beat at the pooling input
   :header-rows: 1

   * - cycle
     - stage
     - where
   * - ``g-1``
     - matcher decides
     - hub
   * - ``g``
     - grant register, ``xbar_out_grant`` at the slice
     - hub
   * - ``g+1``
     - slice input register, row buffer addressed
     - source slice
   * - ``g+2``
     - row buffer read data
     - source slice
   * - ``g+3``
     - source register, beat 0 on ``xbar_out_*``
     - source slice
   * - ``g+4``
     - hub input register
     - hub
   * - ``g+5``
     - hub output register, beat 0 on ``xbar_in_*``
     - hub
   * - ``g+6``
     - destination input register
     - pooling slice

In an idle hub the matcher takes three cycles from ``xbar_out_req`` to the
grant (request register and two iterations), so counted from the source's
request the first beat arrives after 9 cycles.

Throughput
~~~~~~~~~~

Each slice pools one lookup every 32/``POOL_LANES`` = 8 cycles, within 10%
(``pool_rate_ratio`` at most 1.10), in the sustained workload. The unit then
pools one lookup a cycle.

Eight slices pool one row a cycle, or 4 beats a cycle spread over 8
destination ports, so every hub port is busy half the time, and each source
sends the rows of its own lane's lookups at the same rate. A FIFO-input switch
still loses rows behind busy destinations, which is why each source has a
queue for each destination and the hub a matcher.

Two limits lie outside the slices. The specification states both:

* A sum packet takes 16 beats on its pooled lane, so samples of fewer than
  ``POOL_LANES``/2 = 2 lookups cannot keep the rate. A sample of one lookup
  takes 16 cycles.
* The single returned-row port carries one row every four cycles, 0.25 rows a
  cycle, so a miss ratio above 0.25 divided by the unit's rate, 1/4,
  throttles every slice to the rate of the returns.

The sustained workload loads all 8 lanes, uses samples of 4 to 16 lookups,
runs a warm cache with at most 10% misses and a 100-cycle remote return, and
measures at least 2,000 cycles after warm-up.

K is set by samples that wait for a miss. Such a sample holds its accumulator
set for well over 100 cycles (request, 100-cycle return, fill, release, hub
and pooling), and while it waits its pooling lane needs other sets to keep
the rate. The hub and pooling model, which includes the lane credits and the
miss return, gives 0.1161 lookups a cycle per slice at K = 4 and 0.1198 at
K = 6, against a goal of 0.1125 (90% of the rate). We use K = 6 for the
margin. Each set costs about 1,060 flops.

Models and checks
-----------------

The miss protocol and the bucket pipeline are model-checked in Murphi, and the
hub and pooling are sized with a cycle-level model (``make model``, outside CI).
The message model, ``miss_protocol``, covers slot ownership, waiter release
exactly once, out-of-order returns, eviction, lane credits, reset and BIST
flush, and deadlock. The pipeline model, ``bucket_pipeline``, follows the
bucket RMW cycle by cycle with its tables and only the bypass stated above,
including two back-to-back lookups to one full bucket. Both pass, and the hub
model meets its goal at ``POOL_LANES`` = 4 and K = 6. Their sizes, what they
leave out, and the counterexamples that seeded faults gave are in Protocol and
hub models.

The self-checking top-level testbench is written from the Scaup-EMB interface
and runs on Verilator (``make bench``). Every run must end in ``BENCH PASS``.

.. list-table:: Bench runs
   :header-rows: 1

   * - run
     - what it does
     - figures
   * - ``workload``
     - sustained workload, 8,000 cycles measured after warm-up
     - ``slice_cycles_per_lookup`` 8.097 (worst slice), ``pool_lanes`` 4, ``miss_ratio`` 0.0364, so ``pool_rate_ratio`` 1.012
   * - ``latency``
     - isolated misses on every lane, twice
     - ``request_latency_cycles`` 9
   * - ``core_reset``
     - core reset in mid-traffic, rows offered while the link is down, packets waiting for the first cycle of the links, exact first sample; a reset with ``test_mode`` high, which bypasses the synchronizer and brings the links up two cycles sooner
     -
   * - ``tap_reset``
     - TAP reset in traffic, and a TAP reset that stops a BIST run; TAP state paths through Pause-IR and Pause-DR, and a BIST control write without the start bit, which starts nothing
     -
   * - ``bist``
     - BIST on a subset and on all 32 macros with one faulty macro, then a core reset that keeps the status
     -
   * - ``bist_busy``
     - BIST started with misses outstanding, their rows returned during the run
     -
   * - ``config``
     - top and slice registers from all lanes, status reads among traffic, a write between lookups on one lane, a lane that must be served while seven others keep offering reads
     -
   * - ``credits``
     - one shard without credit while the others flow, miss bursts to one shard
     -
   * - ``directed``
     - fixed-order sums, full-bucket pairs, a bucket of pending rows, shared rows, an all-miss burst, samples of one lookup, more samples than credits, FP32 sums that overflow to infinity and round at the edge of the largest finite value, isolated hits whose delay must not depend on when they arrive, one free slot passed between buckets at every way, hits in pairs eight cycles apart, forty rounds of eight waiters on every lane
     - ``single_lookup_cycles_per_sample`` 16.00
   * - ``random``, seeds 1 to 3
     - random sizes, miss ratios, back-pressure, engine delays and credits
     -

The SLVT share (at most 32% of cells), the clock skew and the scan chain
lengths are counted by our own scripts.

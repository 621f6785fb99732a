Protocol and hub models
=======================

We check the miss protocol and the bucket read-modify-write pipeline with two
small Murphi models before their RTL, and size the crossbar hub and the pooling
credits with a cycle-level model. ``make model`` builds and runs all three in
``build/model``. It uses rumur, compiles the generated C with ``-O2 -mcx16``,
runs each verifier on two threads under a 300 s limit, and fails on any error,
on a timeout and on a hub figure below the goal. It is not part of CI.

Results
-------

Run with ``make model`` (rumur 2025.02.02, gcc -O2 -mcx16, two threads). The
Murphi figures are from the run before ``POOL_LANES`` and K were fixed, which
the Murphi models do not read. The hub model was run again at the package's
values.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``model/murphi/miss_protocol.m``
     - 1,682,156
     - 8,125,768
     - 122 s
     - no error, liveness proved
   * - ``model/murphi/bucket_pipeline.m``
     - 6,001
     - 37,209
     - 1 s
     - no error, liveness proved, cover of two back-to-back lookups to one full bucket hit 774 times
   * - ``model/hub_pool_sim.py``
     - 
     - 
     - 6 s
     - at ``POOL_LANES`` = 4 and K = 6, 0.1198 lookups a cycle per slice against a goal of 0.1125

Neither Murphi model found a fault in the specification at these sizes. To be
sure that the checks can fail, we seeded one fault at a time into a copy of
each model. Every seeded fault was caught, and each trace is a scenario for the
testbench (see Counterexamples).

Miss protocol model
-------------------

The model holds one caching slice (lane 0), two pooling slices (lanes 0 and 1),
the hub between them, the dispatcher and the collective engine. Every step is
one message or one atomic table update.

* Size: one bucket of 2 ways, 2 slots, 3 rows (all in that bucket), 2 waiter
  entries, 2 samples of 1 or 2 lookups, K = 1 per pooling lane, one shard with
  2 engine credits, rows of 2 beats, at most one core reset or BIST.
* Rows, slots, ways, waiter entries and samples are scalarsets, so symmetric
  states are counted once. Idle fields are undefined.
* The dispatcher picks each lookup's row and each sample's pooling lane freely,
  and holds an offered packet until the lane takes it.
* The engine returns held requests in any order, one row at a time, with its
  beats in order. A core reset or BIST run drops everything that the engine
  holds, which is the engine's obligation in the interface's east-edge rules.
* The hub may move a destination's released rows in any order, which covers a
  queue per destination.

Checks:

* Slot ownership. A returned row lands only in a pending slot that asked for
  that row, with its beats in order. Every held slot is named by its own way,
  with the tag of its row, and no two live ways hold one row.
* Data. A released waiter reads a filled slot that holds the row it asked for.
  The pin count equals the slot's waiter entries, so a row is never evicted
  before all of its waiters have been read.
* Order. A sum leaves exactly when its count of rows has arrived, and it holds
  exactly the rows looked up for the sample. A row never arrives for a sample
  that is not open on that pooling lane, and a row or sample end always finds
  an accumulator.
* Credits. Sample credits plus open samples equal K on every pooling lane,
  and shard credits plus requests held by the engine never exceed its grant.
* Deadlock. From every reachable state every open sample can still close
  (rumur liveness), with full buckets, pinned slots, a full waiter list and
  zero credits all reachable. Stuttering deadlock detection is on.

Left out: more than one caching slice, shard selection and more than one
shard, the configuration packets and their ordering, the pooled output's beats
(a sum leaves in one step), FP32 arithmetic (a sum is the multiset of its rows),
the engine's delay in seeing the link fall, and the lane credit pulses' timing.

Bucket pipeline model
---------------------

One rule firing is one clock cycle. Each cycle chooses the lookup offered at
the lane (or none), one slot that fills (or none) and one slot whose waiter is
read by the hub (or none).

* Stages: the read stage reads the bucket SRAM, the compare stage compares
  tags and resolves against the insert in flight, and the write stage writes
  the merged bucket back.
* Tables: the bucket SRAM, the slot table (state, owning bucket and way, pin
  count) and the insert in flight.
* Size: 2 buckets of 2 ways, 3 slots, 4 rows (three in bucket 0, one in
  bucket 1), at most 3 pins and lookups in flight.

Checks: a lookup never hits a stale way (the hit slot holds the lookup's row),
never misses on a row that holds a slot, no two live ways hold one row, every
held slot is named by its way in the bucket as the next access sees it, a
victim is never the slot that the insert in flight allocated, and the pipeline
can always drain (liveness). The cover shows that two back-to-back lookups to
one full bucket are reached.

Left out: the bucket sweep (the model starts swept), reset in mid-traffic, the
hash (rows map to buckets directly), the waiter list and the request path. The
victim order is fixed, while the message model tries every legal victim.

Rules decided while writing the models
--------------------------------------

The rules that are seen at the ports are now among the plan's rules (section
Rules that the designers keep), phrased for the RTL.

#. A hit on a filled slot takes a waiter entry, as a hit on a pending slot
   does. The entry goes to the release queue of the sample's pooling slice and
   is freed when the hub has read the row.
#. A slot's pin count is the number of its waiter entries, waiting or queued.
   It falls only after the hub has read the row's last beat from the row
   buffer, so a refill cannot overwrite a row under a read.
#. A way is live while it is valid and the slot table names its bucket and way
   for a slot that is not free. A miss may replace a live way only together
   with its own slot, and only if that slot is filled with a pin count of zero.
   A way that is not live takes a free slot, or a filled slot with a pin count
   of zero from any bucket, whose old way then stops being live. A pending slot
   is never a victim.
#. A lookup also waits at the lane when no slot can be taken (every slot pending
   or pinned) and when the waiter list is full, not only on a full bucket.
#. A sample is opened, and its credit spent, by its first packet of either
   kind. The pooling slice takes an accumulator at the sample's first row or
   its sample end, whichever comes first.
#. Every slice, the hub and the pooling units enter and leave a core reset in
   the same cycle, and rows in flight in the hub are dropped with it.
#. Shard credit pulses that arrive while ``request_link_up`` is low are
   ignored.
#. A cycle that writes the bucket SRAM cannot read it, so a lookup at the lane
   waits for that cycle.
#. A hit writes no bucket, so it leaves no insert in flight.
#. A lookup that finds its bucket full stays in the compare stage. It keeps
   the merged bucket that it took from the insert in flight, not its own SRAM
   read data, and it is resolved again each cycle against the slot table. No
   lookup is read behind it.
#. A fill or a release in one cycle is seen by the compare stage from the next
   cycle. A hit and a release on one slot in the same cycle both change the pin
   count.

The RTL made other choices inside the slice in four places. Each keeps the
checked property, and each is visible at the ports only in when a lookup
waits.

* Rule 1. A hit on a filled slot takes no waiter entry. It goes straight to
  the release queue and pins the slot, so the pin count of rule 2 counts
  waiter entries and queued releases. The pin count is 4 bits, and a hit on a
  slot with 15 pins waits.
* Rule 3. A way that is valid but whose slot another bucket now owns is not
  free. It is reused only together with that slot, once the slot is filled
  with no pins. A way whose tag matches a slot owned elsewhere is reused first,
  so that a bucket never holds one tag twice. A spare slot comes from a
  round-robin scan of the slot table.
* Rule 4. A lookup also waits while the staging pool or its release queue is
  full.
* Rule 10. One more lookup enters the match stage behind the held lookup. It
  reads its bucket again every cycle until the decision stage is free, so its
  read data is never older than one cycle.

Counterexamples
---------------

Each seeded fault gave a short trace, and each is meant to become a directed
test at the pins. Below each we note how far the bench covers it.

* Compare stage without the bypass (25 states). Lane 0 sends row A and then
  row A again in the next cycle, to an empty bucket. The second lookup must
  join the first's slot, so exactly one ``request_valid`` leaves for row A.
  Covered: ``test=directed`` sends one row twice in a row on one lane and
  counts one request, and the bench's engine fails any second request for a
  row that a slice has outstanding, in every run.
* Held lookup that keeps its SRAM read data (1,951 states). Bucket B holds row
  A, filled and pinned by a waiter that has not been read. Lane 0 sends row C
  (same bucket, misses and takes the second way) and row D (same bucket) in the
  next cycle. D finds the bucket full and waits. Then C's row returns and A's
  waiter is read. D must now take A's way and slot. If it used its old read
  data, it would take C's way, and a later lookup of C would send a second
  request. Check that exactly one request leaves for each of A, C and D, and
  that a repeat lookup of C after D is a hit. Partly covered: in
  ``test=directed`` a fifth row waits on a bucket whose four ways are pending
  and takes a way only after a return, but no run repeats the other rows
  afterwards to show that none lost its way.
* Engine that keeps a row across a link drop (3,949 states). A lookup misses
  and its request leaves, a core reset follows, the links rise again, and the
  engine returns the old row for the same slot. The unit must drop it, and the
  first sample after the reset must hold only its own rows. Partly covered:
  ``test=core_reset`` offers old rows for slots 0 to 3 of every slice while the
  link is down and checks the first sample exactly, but no run offers an old
  row after the link has risen.
* Hit on a filled slot that does not pin it (7,450 states). A row is filled and
  a second lookup hits it while the row is still queued for the hub. A miss of
  a third row in the same bucket must not evict the slot before that read.
  Partly covered: ``test=directed`` sends six rows of one bucket in one sample,
  so hits and misses on that bucket overlap, and every run checks sums
  exactly. No run forces the hit to wait behind a busy destination while the
  miss arrives.

Hub and pooling model
---------------------

``model/hub_pool_sim.py`` is a cycle-level model of the 8x8 crossbar with a
queue per destination at each source and a request-grant-accept matcher with
round-robin grant and accept pointers, which move only on first-iteration
accepts. A matched source is busy 4 cycles, a matched destination
32/``POOL_LANES`` cycles, and the hub sees a source's queues one cycle late.
For comparison it also runs a switch with one FIFO per source, in which only
the head row may request.

The workload is the sustained one: all 8 lanes offer one lookup every 4 cycles,
samples of 4 to 16 lookups (uniform), a uniformly random pooling slice per
sample, 10% misses that return after 100 cycles through one returned-row port
of one row per 4 cycles, and hits that reach the source queue 6 cycles after
the lookup. A pooled sum takes 16 cycles on its lane and returns its credit
when it has left. The dispatcher draws each sample's pooling slice and, when it
holds no credit for it, loses that lane's cycle. We measure 20,000 cycles after
2,000 cycles of warm-up. The figure is lookups pooled per cycle per slice, and
the goal is 0.225.

Run with ``python3 model/hub_pool_sim.py --open-samples K`` (seed 1):

.. list-table::
   :header-rows: 1

   * - matcher
     - K = 4
     - K = 6
     - K = 8
     - K = 64
   * - request-grant-accept, 1 iteration
     - 0.2117
     - 0.2255
     - 0.2324
     - 0.2432
   * - request-grant-accept, 2 iterations
     - 0.2151
     - 0.2305
     - 0.2381
     - 0.2449
   * - request-grant-accept, 3 iterations
     - 0.2150
     - 0.2320
     - 0.2386
     - 
   * - FIFO per source
     - 0.1451
     - 0.1488
     - 0.1513
     - 0.1280

The matcher removes the head-of-line loss. With K = 64 the two-iteration
matcher gives 0.245 against 0.128 for the FIFO switch, whose waiter lists fill.
At the first plan's K = 4, however, no matcher meets the goal. The sample
credits run out, because a sample with a miss stays open for well over 100
cycles, and with every pooling slice loaded to its limit the lost cycles are
never made up. A dispatcher that picks only pooling slices for which it holds
a credit (``--dispatch credited``) reaches 0.2232 at K = 4, still short. The
goal is met from K = 6 (0.2305 with two iterations), and K = 8 gives a margin of
6%. Seeds 2 and 3 agree within 0.002.

K was therefore raised above 4. The trial synthesis of the pooling unit then
set ``POOL_LANES`` to 4 (run record 001), and at 4 lanes the model gives the figures below,
from which K = 6 was chosen for its margin over the goal. ``make model`` reads K from the package and fails while the
hub model misses the goal.

At ``POOL_LANES`` = 4 (two iterations, 20,000 cycles after 2,000 of warm-up,
``python3 model/hub_pool_sim.py --pool-lanes 4 --open-samples K --seed N``),
the goal is 0.1125 lookups a cycle per slice.

.. list-table::
   :header-rows: 1

   * - K
     - seed 1
     - seed 2
   * - 4
     - 0.1161
     - 0.1165
   * - 6
     - 0.1198
     - 0.1196
   * - 8
     - 0.1215
     -

K = 4 meets the goal by 3%, too little for the latencies that the RTL adds to
the model's, and K = 6 by 6%.

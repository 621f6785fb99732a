Scaup-EMB interface
===================

Scaup-EMB caches embedding rows for one HBM stack and pools them per sample.
This document gives everything that is seen at the pins of ``scaup_emb`` and at
the pins of its hardened slice ``emb_slice``, and the registers behind the
configuration packets. Times are in cycles of ``clk`` unless stated. A signal
named for a lane (``lookup_valid[n]``) belongs to lane ``n``, and a lane's bus
field is the slice of the packed port at that lane (``lookup_row[32n +: 32]``).

Normal operation
----------------

The dispatcher sends lookups on eight lanes. Each lookup names a row (32-bit row
ID) and a sample (16-bit sample tag). The slice of the lane looks the row up in
its cache. On a hit the row is read from the slice's row buffer and sent through
the crossbar to the pooling slice of the sample, which is slice ``tag[2:0]``. On
a miss the slice allocates one of its 128 row slots and sends a remote request
on the east edge. The collective engine returns the row later, in any order
against other rows, and the waiting lookups are then released to pooling.

The dispatcher closes a sample with a sample-end packet on lane ``tag[2:0]``
that gives the number of lookups in the sample. When that many rows have been
summed, the pooling slice sends the 32 FP32 sums on its pooled lane as 16 beats
of 64 bits, and the unit returns one lane credit to the dispatcher.

Top-level ports
---------------

All ports except the TAP are synchronous to the rising edge of ``clk``.

.. list-table:: West edge, lookup lanes (from the dispatcher)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``lookup_valid``
     - in
     - 8
     - lane ``n`` offers a packet
   * - ``lookup_kind``
     - in
     - 16
     - 2 bits a lane: 0 lookup, 1 sample end, 2 configuration write, 3 configuration read
   * - ``lookup_row``
     - in
     - 256
     - 32 bits a lane: row ID (lookup), lookup count in bits 7:0 (sample end), write data (configuration write)
   * - ``lookup_tag``
     - in
     - 128
     - 16 bits a lane: sample tag (lookup, sample end), register address (configuration)
   * - ``lookup_ready``
     - out
     - 8
     - lane ``n`` takes the packet offered in this cycle
   * - ``lookup_credit``
     - out
     - 8
     - one-cycle pulse: one sample credit for pooling lane ``n``
   * - ``lookup_link_up``
     - out
     - 1
     - the lookup lanes are up

.. list-table:: West edge, pooled lanes (to the tensor cluster)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``pooled_valid``
     - out
     - 8
     - lane ``n`` offers a beat
   * - ``pooled_kind``
     - out
     - 16
     - 2 bits a lane: 0 sum beat, 1 status answer
   * - ``pooled_last``
     - out
     - 8
     - last beat of a packet
   * - ``pooled_tag``
     - out
     - 128
     - 16 bits a lane: sample tag (sum), register address (status)
   * - ``pooled_data``
     - out
     - 512
     - 64 bits a lane: sums ``2i`` (bits 31:0) and ``2i+1`` (bits 63:32) in beat ``i``; register value in bits 31:0 of a status answer, whose bits 63:32 are zero
   * - ``pooled_ready``
     - in
     - 8
     - the tensor cluster takes lane ``n``'s beat in this cycle
   * - ``pooled_link_up``
     - out
     - 1
     - the pooled lanes are up

.. list-table:: East edge (collective engine)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``request_valid``
     - out
     - 1
     - a remote request in this cycle (no handshake, credit based)
   * - ``request_row``
     - out
     - 32
     - row ID
   * - ``request_shard``
     - out
     - 4
     - owner shard of the row
   * - ``request_slice``
     - out
     - 3
     - slice that asks
   * - ``request_slot``
     - out
     - 7
     - slot that will receive the row
   * - ``request_link_up``
     - out
     - 1
     - the request link is up
   * - ``request_credit``
     - in
     - 16
     - one-cycle pulse on bit ``s``: one more request may be sent to shard ``s``
   * - ``row_valid``
     - in
     - 1
     - a returned beat in this cycle (no handshake)
   * - ``row_slice``, ``row_slot``
     - in
     - 3, 7
     - the ``request_slice`` and ``request_slot`` of the request being answered
   * - ``row_beat``
     - in
     - 2
     - beat number, 0 to 3
   * - ``row_data``
     - in
     - 128
     - elements ``8b`` to ``8b+7`` of the row in beat ``b``, element ``8b+j`` in bits ``16j+15:16j``

.. list-table:: South edge
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.176 ns; 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - 1 each
     - IEEE 1149.1 test access port; ``tck`` is asynchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - scan test mode: bypasses the reset synchronizer
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - scan chains; 0 to 7 run through the slices, 8 to 11 are the top's own

Lookup lanes
------------

A lane transfers a packet in every cycle in which ``lookup_valid[n]`` and
``lookup_ready[n]`` are both high. The dispatcher must hold a packet's fields
while it waits, and it may withdraw a packet that has not been taken and offer
another. ``lookup_ready`` never depends combinationally on
``lookup_valid``.

* A lookup (kind 0) asks for row ``lookup_row`` on behalf of sample
  ``lookup_tag``. The row is cached in the slice of the lane on which it
  arrives. Any row may be sent on any lane, and a row sent on two lanes is
  cached in both slices. This gives the same sums.
* A sample end (kind 1) must be sent on lane ``tag[2:0]``. ``lookup_row[7:0]``
  gives the number of lookups of the sample, 1 to 255, and bits 31:8 are
  ignored. It may arrive before,
  among or after the sample's lookups.
* A configuration write (kind 2) writes ``lookup_row`` to the register at
  address ``lookup_tag``. A configuration read (kind 3) asks for the register
  at ``lookup_tag`` and is answered on the pooled lane of the same lane.

Sample credits. A sample is open from its first packet, a lookup or its sample
end, until its pooled sum has left the unit. The dispatcher may open a sample whose pooling lane is ``p`` only
while it holds a credit for lane ``p``, and it spends that credit in doing so.
The unit pulses ``lookup_credit[p]`` once for each sum packet whose last beat
leaves pooled lane ``p``, and K = 6 times (one pulse a cycle) each time
``lookup_link_up`` rises, so each pooling lane has at most six open samples.
The six pulses after a rise come in six consecutive cycles, the first of them
three cycles after the first cycle in which ``lookup_link_up`` is high. The
pulse for a sum packet comes five cycles after the cycle in which its last beat
is taken.
The tags of the open samples of one pooling lane must differ.

Throughput. Each slice pools one lookup every 32/``POOL_LANES`` cycles when its
lanes are kept busy. Two limits lie outside the slices. A pooled sum takes 16
beats on its lane, so samples of fewer than ``POOL_LANES``/2 lookups cannot keep
that rate (a sample of one lookup takes 16 cycles). The single returned-row port
carries one row every four cycles against ``POOL_LANES``/4 lookups a cycle over
the unit, so a miss ratio above 1/``POOL_LANES`` throttles every slice to the
rate of the returns.

Latency. A lookup that misses in an idle unit makes ``request_valid`` rise at
most 9 cycles after the cycle in which it was transferred at the west pins.

Pooled lanes
------------

A pooled lane transfers a beat in every cycle in which ``pooled_valid[n]`` and
``pooled_ready[n]`` are both high. The unit holds a beat's fields while it
waits. A sum packet has 16 beats (``pooled_kind`` 0) with ``pooled_last`` on the
16th, and all its beats carry the sample tag. A status answer is one beat
(``pooled_kind`` 1, ``pooled_last`` high).

Pooling arithmetic. Each row holds 32 BF16 elements. Element ``j`` of the
sum of a sample is the FP32 sum of element ``j`` of every row looked up for the
sample, with repeats. A BF16 value becomes FP32 exactly. Each addition is an
IEEE 754 binary32 addition with rounding to nearest even, with these
exceptions: subnormal inputs are read as zero of the same sign, and a subnormal
result is returned as zero of the same sign. Overflow gives infinity. An
addition with a NaN, or of opposite infinities, gives the quiet NaN
``0x7FC00000``. The sum starts from +0.0. The order in which rows are added is
free, so sums of the same rows in a different order may differ by rounding.

Status answers. A configuration read is answered on pooled lane ``n`` of the
lane ``n`` that carried it. The answer follows every sum packet whose first
beat had left lane ``n`` before the read was transferred, and it may go ahead of
sum packets that had not started. Reads from one lane are answered in order.
A read is unanswered from the cycle in which it is transferred at the west
pins until its answer beat leaves the pooled lane, and a lane may have at most
four unanswered reads. Within that limit, and whatever ``pooled_ready`` does,
a read waiting for its answer never stops later packets on its lookup lane,
except that a later configuration write waits, with the packets behind it,
until the decoder has taken every earlier read of its lane.

East edge
---------

Requests. ``request_valid`` is high for one cycle for each request. The unit
keeps one credit count per shard. The count starts at zero whenever
``request_link_up`` rises, grows by one for each pulse on ``request_credit[s]``
and falls by one for each request to shard ``s``, and a request is sent only
with a count above zero. The engine must grant at most 63 credits that are not
yet used for each shard. The owner shard of a row is the 4-bit field of the
row ID that the slice's ``CONTROL.shard_field`` selects.

Returned rows. A row returns as its four beats, 0 to 3, in four consecutive
cycles, with the ``row_slice`` and ``row_slot`` of its request. Rows may return
in any order against each other. A beat is taken only while
``request_link_up`` is high, and only for a slot that is waiting for a row. The
engine must answer every request exactly once while the link stays up, and
must discard every row requested before the link last fell, even one that
would return after the link rose again.

Link state
----------

``lookup_link_up``, ``pooled_link_up`` and ``request_link_up`` are low while
the core reset is applied, during BIST, and during the bucket sweep that
follows either. They rise together once every slice has finished its sweep.
While ``lookup_link_up`` is low, ``lookup_ready`` is low, the dispatcher clears
its lane credits, and the unit sends no credit pulses. While ``pooled_link_up``
is low, ``pooled_valid`` is low, and the tensor cluster discards any sum packet
whose last beat it has not received. While ``request_link_up`` is low,
``request_valid`` is low, ``row_valid`` and ``request_credit`` are ignored, and
the engine drops every request and row that it holds for this unit.

Resets
------

Core reset. ``rst_n`` is asynchronous. It must be held low for at least four
``clk`` cycles with ``clk`` running, and its release is synchronized by two
flops (bypassed when ``test_mode`` is high). A core reset alone brings all
three links down, clears the cache, every slot, every queue, every open sample
and every credit count, and leaves the TAP, the BIST mask and the BIST done and
fail bits as they were. A BIST start that was written before the reset, or
while ``rst_n`` is low, is not taken as a new start (BIST gives the window at
the rise of ``rst_n``). After the reset ends, each slice sweeps its 256 buckets
in 256 cycles and the links rise about 265 cycles after ``rst_n`` rises.
Nothing is transferred on any port while the links are down.

TAP reset. ``trst_n`` is asynchronous and resets only the TAP and its BIST
registers, with or without ``tck`` running. It must be held low for at least
four ``clk`` cycles, so that the core side sees it. Traffic goes on. If it
lands during BIST, the run stops, the BIST done and fail bits read zero, and
the unit reinitializes as after BIST.

Test-Logic-Reset, whether reached through ``trst_n`` or through ``tms``, stops
a run. A run stopped through ``tms`` reads done 0 and running 0 with the fail
bits and mask of the last finished run, since only ``trst_n`` clears them. The
links rise about 265 cycles after Test-Logic-Reset is entered (264 in
simulation). Outside a run, Test-Logic-Reset through ``tms`` changes nothing
in the core.

Configuration registers
-----------------------

``lookup_tag[15:12]`` of a configuration packet selects the target: 0 to 7 a
slice, 8 the top. ``lookup_tag[7:0]`` selects the register, and bits 11:8 must
be zero. A write to a read-only or unmapped address is ignored, and a read of
an unmapped address answers zero. Register bits that the tables do not name
(``CONTROL`` bits 31:3, ``LINK`` bits 7:3 and 31:16) read 0, and writes to them
are ignored. Counters count transfers at the slice's
lookup lane and wrap at 2\ :sup:`32`. A write of any value to a counter clears
it.

.. list-table:: Slice registers (target 0 to 7)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``CONTROL``
     - RW
     - 0
     - bits 2:0 ``shard_field``: the owner shard of a row is row ID bits ``4f+3:4f``
   * - 0x01
     - ``LOOKUPS``
     - RO, clear on write
     - 0
     - lookups taken by the slice
   * - 0x02
     - ``HITS``
     - RO, clear on write
     - 0
     - lookups that found their row cached or pending
   * - 0x03
     - ``MISSES``
     - RO, clear on write
     - 0
     - lookups that allocated a slot and staged a request

.. list-table:: Top registers (target 8)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``UNIT_ID``
     - RO
     - 0x15CAE001
     - the same value as the TAP's IDCODE
   * - 0x01
     - ``LINK``
     - RO
     - 0
     - bit 0 lookup link up, bit 1 request link up, bit 2 pooled link up, bits 15:8 slices swept

Ordering. A configuration packet takes effect after every earlier packet on
its lane has entered the slice of that lane. The configuration packets of one
lane take effect in the order sent, so a write sent after a read does not
change what the read returns. Lookups sent after a read are not held behind
it, so a counter read may include some of them. Packets on different lanes are
not ordered against each other, so a write and a read of one register from two
lanes in the same cycle may take either order. Lookups sent after a
``CONTROL`` write on the same lane use the new ``shard_field``. Lookups sent
after a counter clear on the same lane may be counted before the clear takes
effect, and so be left out of the count.

Same-resource cases
-------------------

A row's bucket and bucket tag come from an invertible XOR-shift of its row ID
``x`` (32-bit, logical shifts): ``h1 = x ^ (x << 13)``, ``h2 = h1 ^ (h1 >> 17)``,
``h3 = h2 ^ (h2 << 5)``. The bucket is ``h3[7:0]`` and the bucket tag
``h3[31:8]``, so two rows share a bucket exactly when their ``h3[7:0]`` agree.

* Two lookups of one row on one lane. The second finds the first's slot,
  pending or filled, and joins it. Only one remote request is sent.
* Two lookups on one lane to the same bucket in consecutive cycles. The second
  sees the bucket as the first left it, including a way that the first took,
  and never picks the slot that the first allocated.
* A row on two lanes. Each slice caches it separately and may send its own
  request.
* A full bucket whose four ways all hold slots still waiting for a row or
  still being read. The lookup waits at the lane until a way can be reused.
* Rows of one sample from several slices reach the pooling slice in any order.
* A row that returns for a slot that is not waiting for a row (a repeat, or one
  from before a link drop) is dropped.

BIST
----

BIST runs March C- at speed on any set of the 32 macros at once, through the
TAP. Macro ``4k+m`` is macro ``m`` of slice ``k``: 0 the bucket array, 1 the
waiter list, 2 and 3 the row-buffer banks. The TAP instruction register is 4
bits.

.. list-table:: TAP instructions
   :header-rows: 1

   * - code
     - name
     - data register
   * - 0x1
     - ``IDCODE``
     - 32 bits, 0x15CAE001 (selected after a TAP reset)
   * - 0x8
     - ``BIST_CTRL``
     - 33 bits: bits 31:0 macro mask, bit 32 start; Capture-DR loads the mask last written, with bit 32 zero
   * - 0x9
     - ``BIST_STATUS``
     - 66 bits, read only: bits 31:0 fail per macro, bit 32 done, bit 33 running, bits 65:34 the mask of the last finished run
   * - 0xF
     - ``BYPASS``
     - 1 bit

Writing ``BIST_CTRL`` with bit 32 set starts a run on the macros of the mask
at Update-DR, the falling edge of ``tck`` in that state, where the mask is
also written. A run takes both links down and discards the cache, as a core
reset does. It writes and reads every address of every selected macro with
solid backgrounds (March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
either r0), about 2,600 cycles of ``clk``. Then done is set, each fail bit shows
whether that macro read a wrong value at least once, and the slices sweep and
bring the links up. Done, fail and the mask of the last finished run are held
in ``tck`` flops that only ``trst_n`` clears, so they survive a core reset. A
start with mask 0 runs the whole sequence, with the links down, and tests no
macro.

Run state. Every start that the TAP takes ends in exactly one of two ways,
and ``BIST_STATUS`` shows the run state as below. Running goes high at the
Update-DR of the start and falls at the same ``tck`` edge at which done is set
or the run is seen as stopped, so the status never passes through a third
state.

.. list-table:: ``BIST_STATUS`` run state
   :header-rows: 1

   * - state
     - done
     - running
     - fail and mask
   * - no run since ``trst_n``
     - 0
     - 0
     - zero
   * - from the Update-DR of a start until its end is seen
     - 0
     - 1
     - last finished run
   * - finished
     - 1
     - 0
     - this run
   * - stopped by a core reset or by Test-Logic-Reset through ``tms``
     - 0
     - 0
     - last finished run

These rules decide every start:

* A start written while ``BIST_STATUS`` shows running is ignored, and the
  mask of that write does not change the run in progress. A run that ends in
  ``clk`` is seen at the third rising ``tck`` edge after its end, so running
  stays high for 2 to 3 TCK periods (68 to 102 cycles at 40 ns) after the
  run has ended, and ``tck`` must run for the end to be seen. A start written
  after a scan that read done 1 or running 0 is always taken.
* A start reaches the core side 2 to 4 cycles after its Update-DR, and the
  links fall about 7 cycles after the Update-DR.
* A start whose Update-DR comes before ``rst_n`` falls, or while it is low,
  never runs after that reset. It ends as a stopped run, whether it had
  started or not. The one window is a start whose Update-DR comes within 2
  cycles of the rise of ``rst_n``, which may run after the reset or end as
  stopped. A start written 2 or more cycles after ``rst_n`` rises runs.
* A core reset at any point of a run, including its first cycles, stops it.
* After ``trst_n``, the status reads zero until a later run ends, whatever the
  run was doing when ``trst_n`` fell. A run that ends within 3 cycles after
  ``trst_n`` falls may finish in the core and bring the links up as after a
  normal run, but it still reads zero. A start whose Update-DR comes less than
  3 cycles before ``trst_n`` falls may not reach the core, in which case no
  run starts and the links stay up.
* A run that ends within 3 cycles after Test-Logic-Reset is entered through
  ``tms`` may finish and read done 1 with its own fail bits. A later end is a
  stopped run.

The instruction register captures 0b0001 in Capture-IR. Codes not in the table
select ``BYPASS``. The IDCODE's manufacturer field (bits 11:1) is zero and is
meant to be set at chip integration.

Slice ports
-----------

``emb_slice`` is hardened once and placed eight times. Its ports use the
top's prefixes. Every output of the slice comes from a register, and every
input is registered in the slice before it reaches logic. This includes
``rst_n``, so the slice's logic enters and leaves reset one cycle after the
port.

.. list-table:: ``emb_slice`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline; also low during BIST
   * - ``slice_id``
     - in
     - 3
     - tied in the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable (also the clock gates' test enable), scan test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains
   * - ``lookup_valid``, ``lookup_kind``, ``lookup_row``, ``lookup_tag``
     - in
     - 1, 2, 32, 16
     - lookup lane from the top's west port register (kinds 0 and 1 only)
   * - ``lookup_ready``
     - out
     - 1
     - valid/ready, from a register
   * - ``lookup_link_up``
     - out
     - 1
     - the slice is out of reset and has swept its buckets
   * - ``pooled_valid``, ``pooled_last``, ``pooled_tag``, ``pooled_data``
     - out
     - 1, 1, 16, 64
     - sum beats toward the top's pooled port register
   * - ``pooled_ready``
     - in
     - 1
     - valid/ready
   * - ``request_valid``, ``request_row``, ``request_shard``, ``request_slot``
     - out
     - 1, 32, 4, 7
     - the request that the slice offers to the top's arbiter
   * - ``request_taken``
     - in
     - 1
     - high in cycle ``t+1`` when the arbiter took the offer of cycle ``t``
   * - ``request_credit``
     - in
     - 16
     - bit ``s`` high: the top holds a credit for shard ``s``
   * - ``row_valid``, ``row_slot``, ``row_beat``, ``row_data``
     - in
     - 1, 7, 2, 128
     - returned beats for this slice, from the top's row distributor
   * - ``xbar_out_req``
     - out
     - 8
     - bit ``d``: a row is queued for pooling slice ``d``
   * - ``xbar_out_grant``
     - in
     - 8
     - one-hot grant from the hub for destination ``d``, one cycle
   * - ``xbar_out_valid``, ``xbar_out_beat``, ``xbar_out_tag``, ``xbar_out_data``
     - out
     - 1, 2, 16, 128
     - the granted row's beats, with the sample tag
   * - ``xbar_in_valid``, ``xbar_in_beat``, ``xbar_in_tag``, ``xbar_in_data``
     - in
     - 1, 2, 16, 128
     - beats from the hub for this slice's pooling
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - one register access from the configuration decoder
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid two cycles after ``cfg_valid``
   * - ``bist_en``
     - in
     - 1
     - BIST owns the macros
   * - ``bist_sel``
     - in
     - 4
     - macros of this slice under test
   * - ``bist_clear``, ``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_data``
     - in
     - 1, 1, 1, 8, 1
     - March command: clear fails, access, write, address, data bit (the expected bit for a read)
   * - ``bist_fail``
     - out
     - 4
     - sticky fail per macro

Request offer. The slice offers one staged request at a time, only for a shard
whose ``request_credit`` bit was high two cycles earlier. It may change or
withdraw its offer in any cycle. When ``request_taken`` is high, the offer of
the previous cycle has been sent, and the slice removes that request. The
arbiter never takes offers from one slice in two consecutive cycles. Because
``request_taken`` is registered in the slice before it removes the request,
every offer is followed by at least two cycles without one.

Crossbar. A slice raises ``xbar_out_req[d]`` while it holds a row for pooling
slice ``d``. When the hub raises ``xbar_out_grant[d]`` in cycle ``g``, the slice
sends the first row of that queue as beats 0 to 3 on ``xbar_out_*`` in cycles
``g+3`` to ``g+6``, and updates ``xbar_out_req`` from cycle ``g+2`` on. The hub
grants a source at most once in four cycles and a destination at most once in
32/``POOL_LANES`` cycles. Beat ``k`` reaches the destination's ``xbar_in_*`` in
cycle ``g+5+k``. The destination always takes it.

Configuration bus. ``cfg_valid`` is high for one cycle per access. A write
takes effect at the end of that cycle. The read data is on ``cfg_rdata`` two
cycles later.

BIST bus. The collar registers the command, applies it to every macro of
``bist_sel`` while ``bist_en`` is high, and compares a read's data, two cycles
after it applied the read, against ``bist_data`` repeated over the word. A
mismatch sets that macro's ``bist_fail`` bit. ``bist_clear`` clears all four.
The collar's flops have no reset.

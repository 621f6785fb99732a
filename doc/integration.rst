Scaup-EMB integration notes
===========================

Scaup-EMB (``scaup_emb``) is the embedding cache and pooling unit placed beside
one HBM stack. The chip carries four instances. It is a hard block in ASAP7
with eight placed copies of the slice ``emb_slice``, about 1.4:1. Its size
follows from the slice outline, which the flow derives from the slice netlist.
The current slice of 212.544 x 146.880 um gives a die of at most 686 x 489 um.
The plan gives the derivation. Its lookup and
pooled lanes are on the west edge, the collective engine's request and
returned-row ports on the east edge, and clock, reset, TAP and scan pins at
the middle of the south edge. The ports, packets and registers are specified in
the Scaup-EMB interface. These notes list what the chip must provide around
the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - notes
   * - ``clk``
     - 850 MHz (1.176 ns), 100 MHz in scan shift
     - chip core clock, tester in shift
     - enters at the middle of the south edge on M5, balanced inside the block to 100 ps over every register
   * - ``tck``
     - 25 MHz (40 ns)
     - chip TAP controller or tester
     - asynchronous to ``clk`` in every mode

The chip's clock tree must treat the clock latency from the ``clk`` pin to the
port registers as the block's insertion delay. No Liberty model of the block is
built yet, so that latency is not yet given in a view.

The port budgets assume these external delays against ``clk``: 470 ps at the
west inputs and outputs, 640 ps at the east outputs, 590 ps at the east inputs,
and 40% of the ``tck`` period at ``tms``, ``tdi`` and ``tdo``. The
neighbouring blocks must meet them in ``func``, ``capture`` and ``bist``.

Reset sequence
--------------

#. Power up with ``rst_n`` and ``trst_n`` low and ``clk`` running.
   ``scan_en`` and ``test_mode`` are low, and stay low in functional use.
#. Release ``trst_n`` after it has been low for at least four ``clk``
   cycles. ``tck`` need not run while it is low. This must be done at least
   once after power-up, because the BIST done and fail bits are cleared only
   by ``trst_n``. Test-Logic-Reset through ``tms`` does not clear them.
#. Hold ``rst_n`` low for at least four ``clk`` cycles, then release it. The
   release is synchronized inside the block.
#. The block sweeps its buckets, and ``lookup_link_up``, ``pooled_link_up`` and
   ``request_link_up`` rise together about 265 cycles after ``rst_n`` rises
   (263 in the testbench).
   Neighbours must wait for the links rather than count cycles.

``rst_n`` may be asserted at any time. The links fall a few cycles later, and
traffic in flight is lost as described below. ``trst_n`` alone, and
Test-Logic-Reset through ``tms``, leave traffic running unless a BIST run is in
progress. Either stops a run, and the links rise about 265 cycles later.

Duties of the neighbours
------------------------

The collective engine (east edge) must:

* grant shard credits on ``request_credit`` only after ``request_link_up``
  rises, since the block's counts start at zero, with at most 63 unused
  credits for each shard
* answer every request exactly once while the link stays up
* send each row as beats 0 to 3 in four consecutive cycles, with the
  ``row_slice`` and ``row_slot`` of its request
* drop every request and row it holds for the block while ``request_link_up``
  is low, and discard every row requested before the link last fell, even
  one that would return after the link rose again

The dispatcher (west edge, lookup lanes) must:

* clear its lane credits while ``lookup_link_up`` is low, and count the six
  ``lookup_credit`` pulses that each lane gets each time the link rises
* open a sample whose pooling lane is ``p`` only while it holds a credit for
  lane ``p``, and spend that credit in doing so
* send each sample-end packet on lane ``tag[2:0]``, with the number of
  lookups (1 to 255)
* keep at most four configuration reads unanswered on each lane, counting a
  read from its transfer until its status answer leaves the pooled lane
* keep the tags of the open samples of one pooling lane distinct
* hold a packet's fields while ``lookup_ready`` is low

The tensor cluster (west edge, pooled lanes) must discard any sum packet whose
last beat it has not received when ``pooled_link_up`` falls.

For the stated rate of one lookup every 8 cycles in each slice, samples should
have at least 2 lookups and the miss ratio over all lanes should stay below
1/4. Outside these limits the block works correctly at a lower rate.

Hand-off views
--------------

The views below are planned and are not built yet. No make target writes the
top's LEF, its Liberty model, the hand-off folder or standalone copies of the
constraints: the constraint files of each mode source the sign-off tool's
script and take their budgets from the laid-out design. The Makefile builds
today the top's GDS, netlist and SPEF (``make top-final``), the slice's GDS,
netlist, SPEF, LEF and Liberty views (``make slice-final slice-views``) and the
scan chain and BIST descriptions (``make scan-report-top``).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``build/handoff/scaup_emb.gds``
     - slices merged in
   * - abstract
     - ``build/handoff/scaup_emb.lef``
     - pins, obstructions on M1 to M7, power on M8 and M9
   * - timing model
     - ``build/handoff/scaup_emb.lib``
     - estimate, since the fakeram Liberty views are typical only
   * - netlist
     - ``build/handoff/scaup_emb.v``
     - with ``build/handoff/emb_slice.v``, ``emb_slice.lef`` and ``emb_slice.lib``
   * - parasitics
     - ``build/handoff/scaup_emb.spef``
     - top level, with one SPEF for the slice
   * - constraints
     - ``build/handoff/scaup_emb.func.sdc``, ``.shift.sdc``, ``.capture.sdc``, ``.bist.sdc``
     - one for each mode
   * - test
     - scan chain and BIST descriptions under ``build/handoff/``
     - chain order and polarity at every flop

Test floor
----------

Scan
~~~~

* 12 chains on ``scan_in[11:0]`` and ``scan_out[11:0]``. Chain ``i`` of 0 to
  7 enters the SW slice at its chain ``i`` and takes chain ``(i + k) mod 8``
  of the ``k``-th slice of the ring, so all eight have 15,765 flops and 911
  lockup latches: the 904 of the eight slice chains that each one passes,
  one at each change of leaf net in the slice's tree, and a DLLx1 on the
  launching slice's clock net at each of the seven hops between slices. Chains 8 to 11 are the top's own,
  3,026 to 3,027 flops, with a lockup latch at every change of leaf net in
  the clock tree (645 latches over 641 leaf nets). These figures
  are from the chain check of the top's tree database of run 030.
* ``make scan-report-top`` writes the chain description
  (``build/scaup_emb/scan_chains.txt``: each chain's ports and length, every
  flop in order with its polarity and clock net, and the lockup latches)
  and the BIST description (``build/scaup_emb/bist.txt``: TAP codes, register
  fields, and the mask bit of every macro) from the database. It fails where
  a chain changes clock net without a lockup latch on the launching net.
* Shift with ``scan_en`` and ``test_mode`` high and ``clk`` at 100 MHz. Capture
  at speed (1.176 ns, launch on capture) with ``scan_en`` low and ``test_mode``
  high. ``test_mode`` bypasses the reset synchronizer.
* Scan flops have only an inverted output, so data is inverted at many stages.
  Patterns must be built from the chain description, which gives the polarity
  at every flop.
* TAP flops are not on the chains.

BIST through the TAP
~~~~~~~~~~~~~~~~~~~~

The instruction register is 4 bits wide. IDCODE is selected after a TAP
reset.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0x1
     - ``IDCODE``
     - 32 bits, 0x15CAE001
   * - 0x8
     - ``BIST_CTRL``
     - 33 bits, bits 31:0 macro mask, bit 32 start
   * - 0x9
     - ``BIST_STATUS``
     - 66 bits, bits 31:0 fail per macro, bit 32 done, bit 33 running, bits 65:34 mask of the last run
   * - 0xF
     - ``BYPASS``
     - 1 bit

Macro ``4k+m`` is macro ``m`` of slice ``k``: 0 the bucket array, 1 the waiter
list, 2 and 3 the row-buffer banks. A run goes as follows:

#. Load ``BIST_CTRL`` with the mask and bit 32 set. The run starts at
   Update-DR.
#. The run takes about 2,600 ``clk`` cycles (about 3.1 us at 850 MHz). Poll
   ``BIST_STATUS`` with ``tck`` running until done (bit 32) is set. The TAP
   sees the end of a run at the third rising ``tck`` edge after it, and takes
   no other start until then.
#. Read the fail bits. A set bit marks a macro that read a wrong value.

A run takes the three links down and discards the cache, so it must be started
only when the neighbours can take a link drop. The links rise again about 265
cycles after the run ends.

Power
-----

* The VDD and VSS bumps share one array of 16 um pads at a 50 um pitch,
  at (25 + 50i, 25 + 50j) um from the die's lower-left corner, with i from
  0 to 13 and j from 0 to 9. A site carries VSS when i + j is even and VDD
  when it is odd, so every bump is at least 50 um from every other. The site
  at (275, 225) falls on the 40 x 40 um keep-out centred 40% in from the west
  edge at mid height, which is left for the thermal diode and droop monitor,
  and has no bump. On the 684.828 x 486.0 um die that gives 70 VSS and 69 VDD
  bumps.
* M8 and M9 carry power only. The block routes signals on M1 to M7.
* Static IR drop inside the block is at most 2.4% at the sustained workload's
  power (2.0% in the top grid, 0.4% in the slices), which is 3% at 1.25 times
  that power. The figure assumes every bump is held at the supply, so the
  drop in the package and above the bumps is the chip's own.
* Macro power is counted as 5 mW for each 256x128 and 2 mW for each 256x32,
  136 mW for the 32 macros. The block's total power will come from the signed-off
  run and is an estimate until then.

007: top placement timing closed
================================

Run 006 left the placed top at -580 ps. Nine placements later the top
places with func WNS +3.8 ps and hold +12.4 ps at SS with ideal clocks
(``make top-synth top-floorplan top-pdn top-place``, 6 threads, slice views
of run 005 written again from this checkout's slice placement).

.. list-table:: Top placement attempts (SS, ``func``, ideal clocks, ps)
   :header-rows: 1

   * - attempt
     - change
     - WNS
     - TNS
     - failing
   * - 006
     - run 006
     - -580.4
     - -462,905
     - 2,698
   * - 1
     - lanes and arbiter kept whole in synthesis, with their own copies of
       the reset and link registers; scan at the top
     - -353.3
     - -3,101
     - 60
   * - 2
     - placer regions for each lane and the island
     - stopped, GPL-0304
     - -
     - -
   * - 3
     - lane gates and island registers moved into their areas after
       placement
     - -443.5
     - -19,894
     - 238
   * - 4
     - repair buffers outside the rows handed back to the placer
     - stopped, overflow 0.93 after 2,190 iterations
     - -
     - -
   * - 5
     - ``repair_design -max_wire_length 250``
     - -442.6
     - -8,758
     - 80
   * - 6
     - shard credit counts one request behind, decoder registers the lane
       offers
     - -22.0
     - -22.0
     - 2
   * - 7
     - test ports free during repair, east port registers last in the top
       chains
     - -120.2
     - -120.2
     - 1
   * - 8
     - east port registers in the middle of the top chains
     - +3.8
     - 0
     - 0

What decided it:

* Synthesis merged the lanes' link and reset registers with the island's
  into one flop each. The west lanes and the request arbiter are now kept
  as modules (``SYNTH_KEEP_MODULES``), and each holds its own copy of the
  reset and link registers, loaded from the same next-state signal, so the
  copies stay and their loads stay local. Run 006's register copies made
  after placement are gone, and with them the equivalence concern.
* The placer ignored the lane fences (``region addInst``), and with
  ``dbGroup`` regions it diverged at once (GPL-0304). The flow now places
  freely and moves each lane gate and each island register left outside
  its area to the nearest point inside it before legalization.
* ``repair_design`` with its default wire limit put 6,500 long-wire
  buffers over the slices and blocked channels. With a 250 um limit, just
  above one slice crossing, the nets are buffered at their ends.
* Two paths were deep by design. The shard credit counters sat behind the
  arbiter's pick in one cycle (-443 ps from ``link_up``): each count now
  takes off a request one cycle later, from a registered copy of the pick,
  and registered flags give what is left without arithmetic. The lanes'
  configuration offers crossed the west column into the decoder's pick
  (-83 ps): the decoder registers them, and waits one cycle after each
  answer so that a stale offer is never wrong. The bench passes on both
  (12 runs), with the figures unchanged.
* The scan inputs of ``SDFH`` have an unconditional check, so the chain
  links are timed in ``func`` too. The top's chains run from the island
  through the lanes and back, with the east port registers in the middle of
  the island's order, so that no link crosses the die and no chain ends at
  the east edge.

.. code-block:: text

   func WNS 3.8158 TNS 0.0 hold 12.3814     (placement estimate, SS)
   Scan flops: 7490, TAP flops kept out: 194
   Top chains 8 to 11: 1873 1873 1872 1872 flops, 1 lockup latches
   Unit chains 0 to 7 through 8 slices, 56 lockup latches
   PASS top_scan_flops: 7490 of 7490 flops are SDFH
   PASS top_chains: chains 0-7 of 15765 to 15765 flops through 8 slices, chains 8-11 of 1872 to 1873 flops

Open after this run: 1,611 slew violations remain at placement (long-wire
buffers moved by the legalizer, and the TAP reset net), which the clock-tree
stage's repair must clear. Not run here: clock tree, routing, the west
column congestion report.

.. image:: img/007_top_placed.png

Placement density of the top: the lanes fill the west edge channel, the
island's cells sit east of the keep-out, and the vertical channels hold
repeaters.

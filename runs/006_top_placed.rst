006: first legal placement of the top
====================================

The top (``scaup_emb``) was synthesized with the eight slices as hardened
macros from the views of run 005 and placed on the ring floorplan
(``make top-synth top-floorplan top-pdn top-place top-image``, 6 threads).

* Die 684.828 x 486.0 um (1.409:1) from the slice's 212.544 x 146.88 um, with
  channels of 10.8 to 11.99 um.
* The island holds 3,967 um2 of cells in 29,825 um2 of rows (13.3%). The top
  has 71,520 standard cells after placement against 45,364 after synthesis.
* ``check_placement`` is clean, and the top's part of ``make
  check-floorplan`` passes (ring and orientations, channels, keep-out, bumps,
  pins, layers, supplies).

.. code-block:: text

   wns max -580.36
   tns max -462905.31
   group west_in   worst -518.980652 tns -70029.9 failing 338
   group west_out  worst -200.552963 tns -401.1 failing 2
   group east_in   worst met tns 0.0 failing 0
   group east_out  worst -479.146118 tns -482.2 failing 2
   group clk       worst -580.357544 tns -460436.1 failing 2356
   group tck       worst met tns 0.0 failing 0

.. list-table:: Top placement runs (SS, ``func``, ideal clocks, ps)
   :header-rows: 1

   * - attempt
     - change
     - WNS
     - TNS
   * - 1
     - port registers scattered by a script fault
     - -1,628 (stopped)
     - -
   * - 2
     - fault mended
     - -799
     - -458,756
   * - 3
     - port flops packed beside their pins
     - -695
     - -764,415
   * - 4
     - slice views of run 005
     - -580
     - -462,905

Diagnosis, from the paths and the density map:

* ``repair_design`` places its buffers without regard to the placement
  blockages over the slices and channels. About 8,900 of 11,600 repair
  buffers land there and are then moved to the nearest row, which leaves
  crossings of more than 200 um unbuffered and 1,948 slew violations.
* Synthesis merges equal registers across the die: the four link outputs
  became one flop, and the functional reset register and the eight slice
  resets another. The worst path runs from that link flop to a west port
  (``g_lane[2].sum_spare_tag``). The flow copies such flops, one a lane band
  (36 copies), which helps only in part, and the copies are not in the
  synthesized netlist, which the equivalence check will have to allow for.
* ``pooled_ready`` paths (-519 ps) leave the west channel and come back,
  because flat synthesis leaves the west port's gates unnamed, so only its
  flops can be pinned beside the pins.

Next: keep ``emb_west_port`` as a module in synthesis so that its gates can be
fenced with its flops, give each island corner its own copy of the registers
that fan out across the die in the RTL, and buffer the slice crossings on
purpose. Hold at SS with ideal clocks is +7.0 ps. Not run: clock tree, global
route and the west-column congestion report.

.. image:: img/006_top_placed.png

The picture is a placement-density map of the top: the eight slices in their
ring, the island with the keep-out at its west side, and the channels.

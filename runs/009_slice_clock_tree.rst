009: slice clock tree and global route
======================================

The slice of run 005 (placed again from this checkout, unchanged at func
WNS +3.3 ps) was taken through the new clock-tree and global-route stages
(``make slice-cts slice-global-route``, 8 and 6 threads). Both stages repair
setup at SS and hold at SS and FF in one session, with ``scan_en`` and
``test_mode`` left free so that shift paths get hold repair too.

* The tree builder would clock the four fakerams from a macro tree of their
  own, ahead of the registers that feed them. Their clock pins come off the
  clock for the build and go onto the nearest register leaf after it (1.1 to
  16.0 um from the leaf driver).
* Clock wires are estimated on M5 (19 ohm/um) instead of the platform's
  51 ohm/um.

.. code-block:: text

   Clock clk (SS)   253.57 min  345.04 max latency   91.47 skew
   Clock clk (FF)   149.63 min  217.33 max latency   67.71 skew
   Tree built, repaired (ps)
     slow setup WNS     -2.4  TNS       -2.4  hold WNS     23.1  TNS        0.0
     fast setup WNS    204.5  TNS        0.0  hold WNS      7.7  TNS        0.0
   Global route, repaired (ps)
     slow setup WNS     11.6  TNS        0.0  hold WNS     28.9  TNS        0.0
     fast setup WNS    197.9  TNS        0.0  hold WNS      9.9  TNS        0.0
   Total          3497079        943489           26.98%             0 /  0 /  0
   Cells: 77830, area 11988 um2, SLVT 14129 (18.2%)

.. list-table:: Slice, SS ``func`` unless stated (ps)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS SS
     - hold WNS FF
     - overflow
     - cells
   * - placement (run 005)
     - +3.3
     - +12.4 (ideal clock)
     - -
     - -
     - 76,779 synthesized
   * - clock tree
     - -2.4
     - +23.1
     - +7.7
     - -
     - 77,593
   * - global route
     - +11.6
     - +28.9
     - +9.9
     - 0
     - 77,830

The latest register leaf is a fakeram's clock pin (345 ps at SS), and the
spread over the slice's registers is 91 ps at SS. With the top's share that
leaves no room in the 100 ps budget through the hierarchy: the slice's tree
must come down to the plan's 60 ps.

The first detailed route (6 threads) reached 80% of its first optimization
pass with 9,572 violations left and was stopped by the machine for memory
at 27 GB. Not run yet: detailed route to the end, fill, extraction, GDS, the
views from the routed slice and the slice's whole sign-off run.

005: fill write buffers cut to three entries
===========================================

A search over every sequence of returned-row beats and row-buffer reads (a
scratch model of the two banks, 197 states, not committed) never put more
than two beats into one bank's fill write buffer, because fills and reads both
alternate banks beat by beat. Entries 2 to 5 of the six-entry buffers were
never written in any bench run either. They held about 1,100 flops a slice,
and two mutants in them could not be seen at any pin.

Fix: ``DEPTH`` = 3 in ``emb_row_buffer``. The third entry is margin, and the
overflow assertion stays. All twelve bench runs passed (workload 8.155 cycles
a lookup, isolated miss 8 cycles).

The slice flow was rerun from synthesis (``make slice-place slice-views
slice-image slice-timing``).

.. code-block:: text

   Outline: cells 10414 um2 (1149 more after the scan swap), macros 4565 um2
   Outline: die 212.544 x 146.880 um, core 30447 um2, utilization 53.0%
   Scan chains: 1971 1971 1971 1971 1971 1970 1970 1970 flops, 9 lockup latches, 10 clock branches
   Mode func, corner SS, placed, ideal clocks worst slack max 3.33 tns max 0.00 worst slack min 12.39

.. list-table:: Before and after (ps, um2)
   :header-rows: 1

   * - figure
     - run 004
     - this run
   * - synthesized cells
     - 82,143
     - 76,779
   * - cell area with macros at synthesis
     - 15,580
     - 14,886
   * - slice outline (um)
     - 219.456 x 151.200
     - 212.544 x 146.880
   * - scan flops
     - 16,587
     - 15,765
   * - func WNS, SS, placed
     - +27.6
     - +3.3
   * - shift WNS
     - +3,648.6
     - +3,633.0
   * - hold WNS, ideal clocks
     - +13.4
     - +12.4
   * - SLVT share of placed cells
     - 21.1%
     - 18.6% (13,666 of 73,625)

``capture`` and ``bist`` read as ``func``. ``make check-floorplan-slice``
passed 13 of 13 items.

.. image:: img/005_slice_placed.png

The margin at placement fell from 27.6 to 3.3 ps with the smaller die, so the
clock tree and routing will have to hold it. Not checked: the fast corner,
routing, and the top against these views.

015: slice static IR drop within its share
=============================================

Run record 010 left the slice's static IR drop over its 0.4% share of the
specification's limit:

.. code-block:: text

   drop/VDD  0.406% against 0.4% (2.84 mV at the waiter macro)
   drop/VSS  0.466% against 0.4% (3.26 mV at a clock leaf buffer)

Both worst points lie on the M1 and M2 rails half way between two M5 straps,
which stood 5.4 um apart. The M2 rails meet the grid only where an M5 strap
crosses them, so the rail's own drop grows with the square of that distance.
The M5 straps now stand 2.7 um apart (``flow/emb_slice/pdn.tcl``); M6 stays
at 5.4 um. Pin placement runs after the grid, so we compared the pins first:
all 817 pin shapes came out where they were, and the slice's abstract for the
top keeps its pins.

The slice was then placed, routed and finished again from its synthesized
netlist (6 threads). The straps take about 4% more of the M5 tracks, and
detailed routing took longer:

.. list-table:: Slice, before and after (ps, flow's own report after the threshold swaps)
   :header-rows: 1

   * - 
     - run 010 (M5 every 5.4 um)
     - this run (M5 every 2.7 um)
   * - detailed route
     - 0 violations, 1 h 32 min, 26.7 GB
     - 0 violations, 1 h 46 min, 27.8 GB
   * - setup, SS ``func``
     - +27.5
     - +20.3
   * - hold, SS and FF
     - +7.8, +7.1
     - +5.9, +6.1
   * - static IR drop, VDD (sign-off)
     - 0.406%
     - 0.388% (2.71 mV at a clock buffer)
   * - static IR drop, VSS (sign-off)
     - 0.466%
     - 0.185% (1.29 mV at the waiter macro)

``signoff run signoff/emb_slice.toml --only ir`` passed both drop items and
failed only on the two pending rows, which had nothing left to cover; they are
removed. The slice's views for the top were written again from this database,
one corner a session.

A whole ``signoff run signoff/emb_slice.toml --record`` on this slice then
passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS emb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures (setup +20.3 ps, hold +3.2 ps, 51.08 mW) are in runs/signoff.csv.
The gate-level runs, which a run for memory had cut short in run 010, all
passed. The mutant survivors are the two slice survivors already listed in
the README. ``make scan-shift-slice`` passes on the placed slice (8 chains,
13,893 shifts) and ``make fourstate`` with the final slice netlist passes.

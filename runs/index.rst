Runs
====

Each row is one run of the flow or of a decisive experiment. Slack is at SS in
``func`` unless stated, in ps. Area is the standard-cell area in um2, macros
excluded. A dash marks a figure that the run did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area
     - record
   * - 001
     - see record
     - ``emb_pool``
     - synthesis, three sizes
     - -
     - -
     - -
     - -
     - -
     - 20,449 to 31,058
     - -
     - `001 <001_pool_sizing.rst>`_

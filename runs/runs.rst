=========
Run table
=========

Each row is one run of the flow on the full design (WINDOW_DEPTH 128, 16 macros), 8 threads. Slack is at the slow corner (SS, 0.63 V, 100 C) with the flow constraints (uncertainty and 5% derate in), after the stage's own repair, without the stage margin. Figures that involve the macros rest on their abstract, typical-only models and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place-1
     - detailed placement failed (DPL-0036)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 6,148 at synthesis
     - :doc:`place-1`
   * - place-2
     - detailed placement
     - +23.1
     - 0.0
     - not run
     - not run
     - not run
     - 6,148 at synthesis
     - :doc:`place-2`
   * - place-3
     - detailed placement
     - +46.5
     - 0.0
     - not run
     - not run
     - not run
     - 6,531 at synthesis
     - :doc:`place-3`

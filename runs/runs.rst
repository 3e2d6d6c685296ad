Runs
====

Every run that decided something, failed ones too. Figures at SS with 5% OCV
unless a column says otherwise. Cells are standard cells plus the ten macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS FF (ps)
     - Overflow
     - DRC
     - Record
   * - synth-lanes2
     - bc4b7a8, LANES 2
     - synthesis
     - 57,768
     - 23,588
     - met at the estimate
     - 0
     - not run
     - not run
     - not run
     - :doc:`001_cell_count`
   * - synth-lanes3
     - bc4b7a8, LANES 3
     - synthesis
     - 62,722
     - 24,328
     - met at the estimate
     - 0
     - not run
     - not run
     - not run
     - :doc:`001_cell_count`
   * - synth-lanes4
     - bc4b7a8, LANES 4
     - synthesis
     - 68,179
     - 25,065
     - met at the estimate
     - 0
     - not run
     - not run
     - not run
     - :doc:`001_cell_count`

Runs
====

Each run that decided something has a record in this folder. Figures are at
the slow corner with the SDC's derates and uncertainty, ideal clocks before the
tree. A dash means the stage was not reached or the figure does not apply.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - Lane, first synthesis, four sections
     - RTL before 85e8c27
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 230,487 cells, 28,329 um2
     - lane_synthesis.rst
   * - Lane, synthesis, three sections
     - 85e8c27
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 178,665 cells, 21,991 um2
     - lane_synthesis.rst
   * - Lane, placement at 978.8 ps
     - 85e8c27
     - detailed placement
     - -819
     - -835.6
     - not judged
     - not run
     - not run
     - core 55,325 um2, 48.4% used
     - lane_place.rst
   * - Lane, same database at 941 ps
     - 85e8c27
     - detailed placement
     - -857
     - -989.8
     - not judged
     - not run
     - not run
     - as above
     - lane_place.rst
   * - Bench on RTL, both levels (``signoff run --only lock,design,bench``)
     - 85e8c27
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 10 runs pass, 416 symbols per cycle, 145 s of runs
     - bench.rst

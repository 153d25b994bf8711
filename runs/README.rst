Runs
====

One row per run that decided something, newest last. Slacks are at the slow
corner in ``func`` with ideal clocks until the clock tree is built. The
record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `r01_first_synthesis.rst <r01_first_synthesis.rst>`_
     - a3590e7
     - detailed placement
     - +87.6
     - 0
     - not timed
     - not routed
     - not routed
     - 33,111 synthesized, 47,041 placed
     - 6,742 cells, 23,986 macros

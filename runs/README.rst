Runs
====

One row per run that decided something, newest last. WNS and TNS are setup at SS in mode func, hold is
the worst hold slack at FF, overflow is global-route overflow, DRC counts the router's markers, and area is
the standard-cell area. A record of each run, with the tool's own lines, is in the .rst file named in the
first column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um^2)

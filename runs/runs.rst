Runs
====

One row a run that decided something; each has a short record beside this file. Figures at the
SS corner (setup) and FF (hold) unless a row says otherwise. Stage: the last stage the run
reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - s1
     - ``a6f1b04``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - ``synthesis.rst``

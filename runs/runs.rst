Runs
====

One row per run and level. WNS and TNS are slow-corner setup, hold is
fast-corner hold; figures before the clock tree use ideal clocks. Area is the
standard-cell area from the placer.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - e7019bd
     - ``cem_partition``
     - synthesis, W = 16 to 20
     - +0.763 (W = 17, estimate)
     - 0
     - not timed
     - 
     - 
     - 
   * - 002
     - 68a1a6a
     - ``cem_partition``
     - detailed placement, global-route trial
     - +1.174
     - 0
     - not timed
     - 0
     - not routed
     - 309,549
   * - 002
     - 68a1a6a
     - ``tektite_cem``
     - detailed placement, global-route trial
     - +0.889 (route trial -1.361)
     - 0 (route trial -10.4)
     - not timed
     - 0
     - not routed
     - 

Records: :doc:`001-sizing`, :doc:`002-placement`, :doc:`003-mutants`.

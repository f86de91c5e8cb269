Runs
====

Each row is one run of the flow on the full design. Setup is the worst slack at the slow corner
(ss_100C_1v60) in the functional mode and hold the worst at the fast corner (ff_n40C_1v95). A record of
each run that decided something stands beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - synth-1
     - ``779a86f``
     - synthesis
     - +1.21 (estimate)
     - 0
     - not timed
     - 
     - 
     - 0.319
     - synth-1
   * - place-1
     - ``779a86f``
     - placement
     - +1.03
     - 0
     - not timed
     - 1% of the die over 100%
     - 
     - not recorded (46.8% utilization)
     - 
   * - route-1
     - ``c384930``
     - GDS, sign-off without function
     - +0.717
     - 0
     - +0.090
     - 0 on the tracks
     - 2
     - 0.520
     - route-1

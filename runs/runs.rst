Runs
====

Each row is one run of the flow on the full design. Setup is the worst slack at the slow corner
(ss_100C_1v60) in the functional mode and hold the worst at the fast corner (ff_n40C_1v95). A record of
each run that decided something stands beside this table. Overflow is counted against the routing tracks;
global routing also keeps a reserve by layer adjustments, which some tiles exceed. ``runs/signoff.csv`` holds
the figures of release-1.5 (configuration ``compounder``, commit ``6019351``) and of release-1.4
(``compounder_background``), written by sign-off's record option.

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
   * - route-2
     - ``c108edd``
     - GDS, sign-off by group
     - +1.129
     - 0
     - +0.068
     - 0 on the tracks
     - 2
     - not recorded
     - route-2
   * - correlation-1
     - ``5212c8a``
     - GDS, sign-off timing
     - +1.032
     - 0
     - +0.078
     - 0 on the tracks
     - not run
     - not recorded
     - correlation-1
   * - signoff-1
     - ``044b97b``
     - whole sign-off
     - +1.032
     - 0
     - +0.078
     - 0 on the tracks
     - 0
     - 0.472
     - signoff-1
   * - signoff-2
     - ``3f44f5b``
     - whole sign-off
     - +1.031
     - 0
     - +0.078
     - 0 on the tracks
     - 0
     - 0.477
     - signoff-2
   * - signoff-3
     - ``7edb5cd``
     - whole sign-off, SIGNOFF PASS
     - +1.032
     - 0
     - +0.078
     - 0 on the tracks
     - 0
     - 0.476
     - signoff-2
   * - correlation-3
     - uncommitted over ``1a42b16``
     - routed, flow only
     - +1.326
     - 0
     - +0.129
     - 0 on the tracks
     - 0
     - not recorded
     - correlation-3
   * - closure-1
     - ``0567f33``
     - routed, sign-off timing
     - +1.403
     - 0
     - +0.111
     - 0 on the tracks
     - 0
     - not recorded
     - closure-1
   * - closure-2
     - ``0567f33`` and the tree's slew bound
     - routed, sign-off timing
     - +1.435
     - 0
     - +0.119
     - 0 on the tracks
     - 0
     - not recorded
     - closure-1
   * - release-1.0
     - ``794de4b``
     - make signoff from a clean checkout, SIGNOFF PASS, one own check failing
     - +1.416
     - 0
     - +0.127
     - 0 on the tracks
     - 0
     - 0.463
     - release-1.0
   * - pins-1
     - ``079cb1a``
     - routed, sign-off timing
     - +1.411
     - 0
     - +0.130
     - 0 on the tracks
     - 0
     - not recorded
     - pins-1
   * - sram-clock
     - ``4717007``
     - routed, sign-off slack, electrical and clocks
     - +1.427
     - 0
     - +0.116
     - 0 on the tracks
     - not run
     - not recorded
     - sram-clock
   * - closure-3
     - ``71bdac7``
     - routed, sign-off slack, electrical, clocks, antenna and routing
     - +1.359
     - 0
     - +0.115
     - 0 on the tracks
     - not run
     - not recorded
     - correlation-4
   * - release-1.1
     - ``7abaedb``
     - make signoff from a clean checkout, SIGNOFF PASS, one own check failing
     - +1.359
     - 0
     - +0.115
     - 0 on the tracks
     - 0
     - 0.465
     - release-1.1
   * - views-1
     - ``85a83c8``
     - views, sign-off's slack check alone, ``make check-views`` pass
     - +1.359
     - 0
     - +0.115
     - 0 on the tracks
     - not run
     - not recorded
     - views-1
   * - correlation-5, trial 3
     - ``04388b0``, rule on met4
     - routed and ECO, the flow's own timing
     - +1.352
     - 0
     - +0.118
     - 0 on the tracks
     - 0
     - not recorded
     - correlation-5
   * - release-1.2
     - ``95a45a6``
     - make signoff from a clean checkout, SIGNOFF PASS, one own check failing
     - +1.359
     - 0
     - +0.115
     - 0 on the tracks
     - 0
     - 0.465
     - release-1.2
   * - outputs-1
     - ``dc13a64`` on release 1.2's layout
     - routed, sign-off slack and sdc
     - +1.359
     - 0
     - +0.115
     - 0 on the tracks
     - not run
     - not recorded
     - outputs-1
   * - clock-tree-1, design 6
     - ``7bb81ab``
     - routed and ECO, the flow's own timing and the clock report on the flow's extraction
     - +1.119
     - 0
     - +0.103
     - 0 on the tracks
     - 0
     - not recorded
     - clock-tree-1
   * - release-1.3, first run
     - ``b70b3c9``
     - make signoff from a clean checkout, SIGNOFF FAIL on clocks (port registers 0.586 ns from the mean at ss,
       clock pins 271 ps at typical), so not released
     - +1.122
     - 0
     - +0.103
     - 0 on the tracks
     - 0
     - 0.461
     - release-1.3
   * - release-1.3
     - ``1f8dfa8``
     - make signoff from a clean checkout, SIGNOFF PASS, two own checks failing
     - +1.015
     - 0
     - +0.115
     - 0 on the tracks
     - 0
     - 0.468
     - release-1.3
   * - release-1.4, first run
     - ``151f3c8``
     - make signoff from a clean checkout, the change on release 1.3's DEF, SIGNOFF FAIL on parasitics, power and
       IR drop (new names unescaped in the DEF), so not released
     - passed, figure not kept
     - 0
     - passed, figure not kept
     - 0 on the tracks
     - 0
     - not kept
     - release-1.4
   * - release-1.4
     - ``5931214``
     - make signoff from a clean checkout, the change on release 1.3's DEF, SIGNOFF PASS of
       ``compounder_background``, two own checks failing
     - +1.010
     - 0
     - +0.115
     - 0 on the tracks
     - 0
     - 0.471
     - release-1.4
   * - held-wires-1, whole-wire trial
     - ``536de5d`` without its repair margin and diode-only repair
     - sign-off of ``compounder_background`` on held routing with trunks widened whole, SIGNOFF FAIL on grid
       (fill without supplies), IR drop and port skew (0.511 ns)
     - +0.887
     - 0
     - +0.115
     - 0 on the tracks
     - 0
     - 0.471
     - held-wires-1
   * - held-wires-1, trunks in pieces
     - ``0ea4685`` (held mode)
     - sign-off ``--only`` layout and timing checks on held routing, electrical failing (3 pins over the slew
       limit)
     - +0.734
     - 0
     - +0.115
     - 0 on the tracks
     - 0
     - 0.471
     - held-wires-1
   * - held-wires-2
     - ``beb3d7b`` (held mode)
     - whole sign-off of ``compounder_background`` on held routing with a repair round after it, SIGNOFF FAIL
       on the record check alone (setup 0.30 ns below release 1.4's recorded figure)
     - +0.708
     - 0
     - +0.115
     - 0 on the tracks
     - 0
     - 0.471
     - held-wires-2
   * - clock-tree-2, design 7
     - ``ce45971`` (release 1.3's tree on the merged RTL)
     - ECO stage, clock report on its extraction: spread 1.743 ns, mean 3.236 ns
     - +0.403
     - 0
     - +0.102
     - not read
     - 0
     - not read
     - clock-tree-2
   * - clock-tree-2, design 8
     - the code of ``a340554`` with release 1.3's root, top and quad settings and no balance (groups off the
       macros)
     - ECO stage: spread 1.041 ns, mean 3.039 ns
     - +1.149
     - 0
     - +0.101
     - not read
     - 1,379 after the ECO stage's detailed route
     - not read
     - clock-tree-2
   * - clock-tree-2, design 11
     - ``a340554`` (the ECO stage's setup margin not yet raised)
     - ECO stage: spread 0.437 ns, mean 2.842 ns
     - +0.834
     - 0
     - +0.100
     - not read
     - 0
     - not read
     - clock-tree-2
   * - clock-tree-2, first whole run
     - ``8e443f8``
     - whole sign-off stopped during DRC after the clocks check failed (23 register clock pins over 0.15 ns at
       tt); record not kept
     - +1.237 (ECO stage)
     - 0
     - +0.100 (ECO stage)
     - not read
     - not run
     - not read
     - clock-tree-2
   * - clock-tree-2, leaves split above 0.21 ns
     - ``93588a7``
     - whole sign-off stopped after routing (1,502 shorts) and LVS failed
     - +1.257 (ECO stage)
     - 0
     - +0.113 (ECO stage)
     - not read
     - 2,011 after the ECO stage's detailed route
     - not read
     - clock-tree-2
   * - clock-tree-2, second whole run
     - ``8ef00f4``
     - SIGNOFF PASS of ``compounder`` with ``--record``; own checks fail on clock power, stage margins and layer
       capacitance
     - +1.282
     - 0
     - +0.121
     - not read
     - 0
     - 0.467
     - clock-tree-2
   * - clock-tree-3, design 12
     - ``d941e38`` with the stage margins of ``2408fcf``
     - ECO stage
     - +1.752 (ECO stage)
     - 0
     - +0.090 (ECO stage)
     - not read
     - 0 after the ECO stage's detailed route
     - not read
     - clock-tree-3
   * - clock-tree-3, design 13
     - as design 12, step-ups within 0.25 ns
     - ECO stage
     - +1.567 (ECO stage)
     - 0
     - +0.119 (ECO stage)
     - not read
     - 0 after the ECO stage's detailed route
     - not read
     - clock-tree-3
   * - signoff-3
     - ``d941e38``
     - whole run from a clean checkout: SIGNOFF PASS of ``compounder`` with ``--record``, lock not applicable
       (checkout apart from the locked limits); own checks pass but layer capacitance
     - +1.752
     - 0
     - +0.090
     - not read
     - 0
     - 0.469
     - signoff-3
   * - release-1.5, development run A
     - ``315443c``'s flow on the RTL of ``baeb411``
     - ECO stage
     - +1.727 (ECO stage)
     - 0
     - +0.112 (ECO stage)
     - not read
     - 0 after the ECO stage's detailed route
     - not read
     - release-1.5
   * - release-1.5, development run B
     - ``6019351``
     - ECO stage
     - +1.788 (ECO stage)
     - 0
     - +0.100 (ECO stage)
     - not read
     - 0 after the ECO stage's detailed route
     - not read
     - release-1.5
   * - release-1.5, development run C
     - ``b91936e`` (no placement repair)
     - ECO stage
     - +1.604 (ECO stage)
     - 0
     - +0.108 (ECO stage)
     - not read
     - 0 after the ECO stage's detailed route
     - not read
     - release-1.5
   * - release-1.5
     - ``6019351``
     - whole run from a clean checkout beside the locked limits: SIGNOFF PASS of ``compounder`` with
       ``--record``, lock passed; own checks pass but layer capacitance
     - +1.787
     - 0
     - +0.100
     - not read
     - 0
     - 0.472
     - release-1.5

Layer capacitance, correlation run 4
====================================

Third kind of attempt at the layer capacitance target. The first kind scaled each layer's capacitance by one
factor (correlation runs 1 and 3), and the second made the estimate on the global routes foretell extraction
from the kit's rules (correlation run 2). This one acts on the routes: it gives each class of net a layer range
that both the global and the detailed router keep to, so that the estimate is made on the layers that the net
is finally routed on. It came in with commit ``5f09c67``.

Evidence
--------

Correlation run 2 left two causes open: the global route puts many nets on other layers than detailed routing
does, and only detailed routing settles a wire's neighbours. The check now reads the route guides that the route
stage writes beside its estimate, and reports for each routed main layer the share of nets whose global route
had the same main layer. On release 1.0 (its estimate and guides against sign-off's ss_100C_1v60 extraction)::

  layer    nets   same   same main layer          other main layer
                 layer     nets   median  within     nets   median  within
  met1     3165  44.3%     1401    -1.7%   80.5%     1764    +9.0%   65.6%
  met2     3480  74.9%     2608    +4.3%   77.3%      872    +4.8%   79.5%
  met3     2322  63.6%     1477    +2.3%   90.3%      845    -8.5%   78.6%
  met4     2084  37.8%      787    -5.4%   88.7%     1297    -9.3%   74.6%

The guides of release 1.0 were written afterwards from its saved global-route database, which holds the routes
after antenna repair, a few seconds of the flow after the estimate. The largest groups of disagreement were
horizontal runs that the global route put on met3 and detailed routing on met1 (read +18 to +33% high), and
vertical runs on met2 in the global route and met4 in detailed routing (read 17 to 34% low).

Trials
------

Each trial ran the route stage on the clock-tree database of release 1.0, with the flow's scripts and one
change, and compared its estimate with the extraction of its own routed layout (the kit's max rules, as sign-off
extracts). The figures were computed with scratch scripts that follow the check's own comparison. The layout
before the ECO stage differs a little from the final one, so these figures are for comparing trials only.

.. list-table::
   :header-rows: 1

   * - trial
     - same main layer
     - within 15%
     - setup after repair on global routes (ns)
   * - the flow of release 1.0
     - 56.8%
     - 78.3%
     - +1.381
   * - every net kept to the layers of its global route for detailed routing
     - 71.6%
     - 80.3%
     - +1.378
   * - the same, from the guides of wires only (no pin-access guides)
     - 74.9%
     - 79.5%
     - +1.378
   * - nets whose pins span 100 um or more on met2 to met4
     - 76.0%
     - 82.1%
     - +1.578
   * - the same on met3 and met4 alone
     - global route overflowed (119)
     - 
     - 
   * - spans of 250 um or more on met3 and met4, 100 um or more on met2 to met4
     - 82.3%
     - 80.3%
     - +1.576
   * - spans of 100 um or more on met2 to met4, the other nets kept to their global routes' layers
     - 77.4%
     - 80.8%
     - not recorded
   * - spans of 100 um or more on met2 to met4, each kept to its global route's upper layers
     - 85.2%
     - 81.0%
     - +1.542
   * - spans of 100 um or more on met2 to met4, global-route capacity of met2 cut by 45% and met4 by 0
     - 76.2%
     - 81.2%
     - +1.562

The flow takes the fourth row: nets whose pins span 100 um or more route on met2 to met4. Their horizontal runs
then lie on met3 in both routers (92% agree), and the share within 15% rose most. Making the layers agree further
did not raise it. The two trials that cut met2's capacity, so that the global route chose met4 as often as
detailed routing does, brought the global route's met4 length from 323 to 374 and 483 mm against 532 mm routed,
but not the share within 15%.

Cause of what is left
---------------------

On the first trial's layout (the flow of release 1.0), nets whose global route and detailed route agree in
layer (90% of the length or more on the same layers) and in length (within 3%) number 1,592, and only 76.2% of
them lie within 15% (met1 72.2%, met2 70.8%, met3 85.2%, met4 88.6%). The estimate misses them by the wires'
neighbours. Among nets whose main layers agree, the median error is +7.3% where coupling is under 30% of the
extracted capacitance and -8.8% where it is over 70%. Detailed routing alone decides whether a wire gets a
neighbour, most of all in sparse places. With the best factor for each layer on top of any trial above, at most
84.0% of nets would lie within 15%. Layer agreement and per-layer factors therefore cannot reach 90% with this
estimate.

An estimate whose neighbour term comes from the global route's usage per tile and layer was looked at and not
made. The router's estimate takes no such input that the flow can set: its crowding factors and its file of widenings
changed no estimate on the global routes, and its other engine versions gave the same estimates or worse ones
(76.7% within 15%). An estimate computed outside the router would not be the one that the flow times
and repairs with.

Result
------

Run closure-3 built the block from synthesis with this change, the bus pin order of run pins-1 and the SRAM
clock buffers of run sram-clock (the flow of commit ``71bdac7``). Sign-off ran its slack, electrical, clocks,
antenna and routing checks on the layout (``--only``, all five passed), and the project's own checks read its
extraction. The check against sign-off's ss_100C_1v60 extraction::

  layer    nets   median  within
                   error     15%
  met1      332    +6.0%   75.0%
  met2     2930    +4.0%   77.2%
  met3     5682    -2.4%   85.6%
  met4     1994    -8.6%   77.8%
  all     10938    -2.0%   81.6%

  layer    nets   same   same main layer          other main layer
                 layer     nets   median  within     nets   median  within
  met1      332  78.3%      260    +6.3%   77.3%       72    +3.8%   66.7%
  met2     2930  75.3%     2206    +3.6%   77.0%      724    +4.8%   77.8%
  met3     5682  91.6%     5207    -2.1%   86.2%      475    -5.3%   79.8%
  met4     1994  36.9%      735    -6.0%   85.7%     1259   -10.4%   73.2%

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - closure-3
   * - nets within 15%
     - 78.3%
     - 81.6%
   * - median error met1, met2, met3, met4
     - +4.1%, +4.5%, -1.1%, -7.7%
     - +6.0%, +4.0%, -2.4%, -8.6%
   * - nets whose global route had the routed main layer
     - 56.8%
     - 76.9%
   * - within 15% by density fifth, sparsest first
     - 69.5%, 81.5%, 83.6%, 80.7%, 76.5%
     - 69.2%, 82.4%, 84.2%, 85.7%, 86.5%
   * - long nets routed mostly on met1
     - 3,165
     - 332
   * - sign-off setup slack, ss
     - +1.416 ns
     - +1.359 ns
   * - stage slack against sign-off's: placement, clock tree, global route
     - 0.23, 0.18, 0.29 ns below
     - 0.20, 0.31, 0.17 ns below
   * - detailed routing violations
     - 0
     - 0

The share within 15% rose by 3.3 points, and the long nets moved off met1. The met1 median now rests on 332 nets
and rose past 5%, and met4's fell further, because the vertical runs that detailed routing puts on met4 still lie
on met2 in most global routes. Setup slack fell by 0.06 ns, which the pin order and the SRAM clock buffers also
changed (their own runs read +1.411 and +1.427 ns). Placement's margin is now -0.2 ns, set as correlation run 1
set the margins, because with the pin order its slack read 0.40 ns below the final figure. Requirement 4 stays
open with these figures after three kinds of attempt. Release 1.1 was built by the same flow from a clean checkout
and gave the same routed layout and the same figures (record release-1.1).

Layer capacitance, correlation run 3
====================================

Third attempt at the layer capacitance target, chosen from the residual of correlation run 2: the met4 median of
-7% and the +4 to +5% on met1 and met2 looked like the router's own extraction engine, which reads the routed
wires of those layers at -6.4%, +1.8% and +2.7% against sign-off's extraction.

Change
------

The technology set-up wrote a copy of the kit's max rules with each layer's coupling and fringe tables scaled by
the inverse of that engine error (met1 0.984, met2 0.975, met3 1.025, met4 1.072), and the estimates read the
copy. The layout was built from synthesis with it, on uncommitted changes over commit ``1a42b16`` that held the
second attempt and the SRAM pin limits of the next commits but not yet the larger clock clusters. The scaled copy
itself was never committed. It is an attempt of the same kind as the first, a factor for each layer, on top of the
second attempt's estimate, and not one of another kind.

Result
------

On that layout the two estimates were written from the same global routes and compared with the same
extraction:

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - kit's rules, median
     - kit's rules, within 15%
     - scaled copy, median
     - scaled copy, within 15%
   * - met1
     - 3,300
     - +3.9%
     - 70.2%
     - +4.1%
     - 68.1%
   * - met2
     - 3,432
     - +5.2%
     - 77.7%
     - +4.6%
     - 77.2%
   * - met3
     - 2,222
     - -0.5%
     - 82.8%
     - +0.4%
     - 79.7%
   * - met4
     - 2,076
     - -7.8%
     - 78.9%
     - -7.0%
     - 78.2%
   * - all
     - 11,030
     - +0.8%
     - 76.7%
     - +1.2%
     - 75.2%

By density class (as in correlation run 2) the scaled copy moved every median by under one point, and the share
within 15% fell by one to two points in every class.

Diagnosis
---------

The scaled copy changed each net's estimate by -2.5% to +7.1%, yet the met4 median moved by 0.8 points. The nets
that detailed routing carries mostly on met4 are mostly not on met4 in the global route (37%), so a met4 factor
hardly reaches them. The residual is the difference between the global and the detailed routes, in layer and in
neighbours, and no factor on the rules removes it. The copy was taken out again, and the flow estimates from the
kit's own rules.

Requirement 4 stays open with the second attempt's figures. A third attempt of another kind would have to foretell
the detailed router's layer choice and neighbours. None was made.

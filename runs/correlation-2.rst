Layer capacitance, correlation run 2
====================================

Second attempt at the layer capacitance target: estimates before routing that foretell extraction from the
kit's rules, with the local routing density. The estimate came in with commits ``838c69d`` and ``5fa216e``. Its
figures are from the global routes of signoff-3, estimated both ways, and from the layout of run closure-1.

What the flow estimated before
------------------------------

The check of correlation run 1 multiplied each routed net's length on each layer by one figure per layer. That
is not the estimate that the flow times and repairs with before routing, which the router makes from its
global routes, with their own lengths and layers. The flow's global-route estimate is now written out
(``build/route/estimate_slow.spef``, after repair on the global routes) and the check compares exactly that
file with extraction, net by net. Measured so on the layout of signoff-3 (the global routes of its route
stage against sign-off's ss_100C_1v60 SPEF), the first attempt's estimate was further off than correlation run
1 reported:

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - median error, first attempt
     - within 15%, first attempt
     - median error, this attempt
     - within 15%, this attempt
   * - met1
     - 2,426
     - +15.6%
     - 47.7%
     - +5.6%
     - 74.6%
   * - met2
     - 3,270
     - +18.2%
     - 42.9%
     - +5.6%
     - 76.7%
   * - met3
     - 2,086
     - +7.3%
     - 60.5%
     - +0.1%
     - 86.8%
   * - met4
     - 2,014
     - +2.2%
     - 75.2%
     - -7.2%
     - 82.4%
   * - all
     - 9,796
     - +11.4%
     - 54.5%
     - +1.4%
     - 79.5%

Both columns are on the same global routes and the same extraction. Nets are routed signal nets of 100 um or
more, grouped by the routed layer that carries most of each.

The estimate
------------

The router can make its estimates foretell extraction from the kit's extraction rules in place of one figure per
layer. How it takes the surroundings of a global route into account is its own, and this record judges it only
by its results. The flow now reads the kit's max rules for its estimates at every stage from placement on
(``estimate_from_rules`` in the layout hooks). The layer RC of the technology set-up stays for a router without
such an estimate, and is then what the flow's stages use.

The router's extraction engine comes in several versions. On the routed layout of signoff-3 its current one
reads long nets 7.6% above sign-off's extraction with the same rules (median), and an older one (``e6c046fa``)
2.7% above. The older one gave the estimate above. The first column below is the error of the router's own
extraction of the routed wires against sign-off's, so it bounds what an estimate by that engine can reach:

.. list-table::
   :header-rows: 1

   * - layer
     - engine ``e6c046fa`` on routed wires
     - current engine on routed wires
   * - met1
     - +1.8%, 99.9% within 15%
     - +6.8%, 91.0%
   * - met2
     - +2.7%, 99.8%
     - +7.3%, 91.6%
   * - met3
     - -2.2%, 94.8%
     - +1.6%, 96.1%
   * - met4
     - -6.4%, 90.5%
     - -3.6%, 95.1%
   * - all
     - -0.6%, 96.8%
     - +3.3%, 93.1%

Error by density
----------------

Density here is the length of other nets' wire per um2 in 10 um bins along each net, on its own layers, from the
routed layout. It is a measure for this record only. The estimate does not use it.

.. list-table::
   :header-rows: 1

   * - density (um/um2)
     - first attempt, median
     - first attempt, within 15%
     - this attempt, median
     - this attempt, within 15%
   * - 0.00 to 0.33
     - +30.6%
     - 25.6%
     - -0.3%
     - 70.3%
   * - 0.33 to 0.50
     - +12.6%
     - 54.4%
     - -1.6%
     - 83.9%
   * - 0.50 to 0.64
     - +9.8%
     - 59.1%
     - +1.6%
     - 83.5%
   * - 0.64 to 0.79
     - +5.1%
     - 64.6%
     - +1.9%
     - 83.9%
   * - 0.79 to 1.26
     - +5.8%
     - 68.7%
     - +5.4%
     - 75.9%

The first attempt's error followed the density (correlation -0.43): one figure per layer prices every wire as
if it had neighbours at the routing pitch. The new estimate has no such bias left (correlation +0.19), and its
medians lie within 6% in every class.

Result on a new layout
----------------------

On the layout of closure-1, built with this estimate, the check reads::

  layer    nets   median  within
                   error     15%
  met1     3222    +4.0%   72.1%
  met2     3488    +5.0%   76.5%
  met3     2333    -0.7%   83.5%
  met4     2053    -7.5%   81.1%
  all     11096    +0.7%   77.6%
  layer_rc: FAIL met2: median error +5.0%, beyond 5%
  layer_rc: FAIL met4: median error -7.5%, beyond 5%
  layer_rc: FAIL 77.6% of nets within 15%, under 90%

By density class on that layout the medians run from -1.9% to +4.4% and the correlation with density is +0.11.

The share within 15% rose from 54.5% to about 78 to 80%, and two or three layers of four meet the median target. The
target is still missed. What is left does not follow density, nor length: on the global routes of the second
layout the median global-route length is 0.98 to 0.99 times the routed length on every layer, and the error
hardly changes with that ratio. It follows the layer. Only 37% of the nets that detailed routing carries mostly
on met4 had met4 as their main layer in the global route (44% on met1, 75% on met2, 64% on met3). Nets whose
main layer agrees read 81% within 15%, the others 71%. Even with length and layer agreeing, 80% of nets are
within 15%, because which neighbours a wire gets is settled by detailed routing alone. The met4 median of about
-7% is partly the engine's own (-6.4% on the routed wires) and partly nets that the global route keeps on lower
layers. Correlation run 3 tries the engine's part.

Stage margins
-------------

The new estimate moved every stage's slack. The margins were set again as in correlation run 1, to the stage's
slack less the final slack plus 0.2 ns, and rounded, first on a layout built with this estimate before the clock
clusters of closure-1 changed (stage slacks 1.189, 1.305 and 1.426 ns against a final 1.382 ns), which gave
placement 0, clock tree 0.1 and global route 0.25 ns. On closure-2 the clock tree's stage read 1.591 ns against a
final 1.435 ns, above it even after 0.1 ns, so its margin is now 0.35 ns. The tree and route figures moved by up
to 0.3 ns between these layouts, so the margins hold for this layout and must be measured again after larger
changes. The figures after the margins are in the record of the sign-off run that closes this work.

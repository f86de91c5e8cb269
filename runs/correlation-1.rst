Layer capacitance and stage margins, correlation run 1
======================================================

The flow's layer capacitance and each stage's setup margin were correlated with extraction on the routed
block, at commit ``311942f`` with the changes of this run. Extraction used the kit's max rules, as sign-off
does at ss_100C_1v60. The block was rebuilt from synthesis with the fitted capacitance and then twice from
placement while the margins were set. Sign-off's timing group was run once on the last layout
(``--only timing``).

Layer capacitance
-----------------

The technology set-up derives each layer's capacitance from the rules as a minimum-width wire with a
neighbour on either side at the routing pitch. On the block, routed signal nets of 100 um or more read
10 to 16% high on met1 to met3. Each layer now has a factor, fitted so that the median error of the nets
carried mostly by that layer is zero on the layout before this run. The placement estimate averages met2
and met3, and its figure fell from 0.2133 to 0.1916 fF/um.

.. list-table::
   :header-rows: 1

   * - layer
     - kit (fF/um)
     - factor
     - fitted (fF/um)
     - median error before
     - median error after
     - within 15% before
     - within 15% after
   * - met1
     - 0.2193
     - 0.846
     - 0.1855
     - +15.6%
     - +2.4%
     - 48.7%
     - 73.6%
   * - met2
     - 0.1875
     - 0.919
     - 0.1723
     - +10.1%
     - +0.9%
     - 60.4%
     - 73.7%
   * - met3
     - 0.2392
     - 0.882
     - 0.2110
     - +12.3%
     - +1.8%
     - 56.6%
     - 64.6%
   * - met4
     - 0.1914
     - 1.081
     - 0.2069
     - -0.7%
     - +1.2%
     - 80.4%
     - 78.5%
   * - all nets
     -
     -
     -
     - +9.8%
     - +1.5%
     - 60.5%
     - 72.7%

The after columns are from the rebuilt layout (9,803 nets) against the check's own extraction. Resistance
is the rules' own and was not scaled.

The median target is met on every layer. The share of nets within 15% is 72.7%, short of the 90% that the
requirement asks for, and no figure per layer reaches it. The spread comes from coupling. At the routing
pitch, coupling to the two neighbours is 65% (met4) to 76% (met1) of a wire's capacitance, and a routed net
has as many neighbours as its surroundings give it. The per-net error follows the wire density of other nets
on the same layer within 10 um (correlation -0.70). In the sparsest tenth of nets the estimate reads +30% high
(18% within 15%), and in the densest tenth -17% (41% within). A model with a density term per layer reaches
92.5% within 15% on the same nets. Vias, pins and nets on several layers explain much less: a capacitance per
via lifts the share to 77% at most.

The check's model was left as it is. It reads exactly what the flow's estimate uses, one figure per layer
times routed length, so a density term in the check would test an estimate that the flow does not make.
The 90% share needs an estimate that knows the local routing density, for example from the global route's
usage per tile, which a single layer figure can't carry. Until then, the target is not met.

Stage margins
-------------

Each stage now reports its worst setup slack a second time with both test pins held at 0, as sign-off's
functional mode holds them, in the same session, and the stage check reads that line. The margin of a stage
is taken off that slack in its report, and the clock tree and the global route also pass it to setup repair
(``-setup_margin``). The ECO stage repairs with no margin.

A margin was set to the stage's slack less the final slack, plus 0.2 ns, which is the middle of the 0.4 ns
band. The final slack was that of the routed block with the check's extraction in functional mode (0.972 ns
in the second run). The placement reads 0.23 ns below it and needs no margin. The clock tree and global
route read 0.22 and 0.19 ns above it, and each takes 0.4 ns.

.. list-table::
   :header-rows: 1

   * - run
     - margins (ns), placement, tree, route
     - placement (ns)
     - clock tree (ns)
     - global route (ns)
     - ECO, flow's extraction (ns)
     - check's extraction (ns)
   * - before, kit capacitance
     - 0, 0, 0
     - 0.571
     - 0.576
     - 0.943
     - 1.108
     - not timed
   * - 1, fitted capacitance
     - 0, 0, 0
     - 0.740
     - 1.186
     - 1.187
     - 1.096
     - not timed
   * - 2
     - -0.15, 0.3, 0.3
     - 0.890
     - 0.889
     - 0.859
     - 1.026
     - 0.972
   * - 3, final
     - 0, 0.4, 0.4
     - 0.740
     - 0.785
     - 0.761
     - 1.072
     - 1.032

Stage figures are after the margin. The first row is the flow's old report, with ``scan_en`` free and no margin.
On the final layout the stages read 0.29 to 0.33 ns below the ECO stage's slack and 0.25 to 0.29 ns below the
check's extraction::

  stage          slack ns  final ns  margin ns  verdict
  placement         0.740     1.072      0.332  ok
  clock tree        0.785     1.072      0.287  ok
  global route      0.761     1.072      0.311  ok
  stage_margins: pass

The tree and route figures moved by up to 0.7 ns between the last four layouts before this run, as their
inputs changed, so the margins hold for this layout and need measuring again after larger changes.

Sign-off
--------

Sign-off's timing group passed all eight checks on the final layout in 6 minutes on 4 cores. Its extraction
gave the same layer figures as the check's own, and its setup slack is the one that the check's extraction
gave when the routed block was timed with it in functional mode (1.032 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - this run
   * - setup slack, func, ss_100C_1v60
     - +0.717 ns
     - +1.032 ns
   * - hold slack, func, ff_n40C_1v95
     - +0.090 ns
     - +0.078 ns
   * - setup slack, shift, ss_100C_1v60
     - +17.08 ns
     - +17.68 ns

The stage check against that report::

  stage          slack ns  final ns  margin ns  verdict
  placement         0.740     1.032      0.292  ok
  clock tree        0.785     1.032      0.247  ok
  global route      0.761     1.032      0.271  ok
  stage_margins: pass

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - parasitics or final slack
     - result
   * - layer capacitance
     - check's extraction, max rules
     - fail, 72.7% of nets within 15% (medians pass)
   * - layer capacitance
     - sign-off's ss_100C_1v60 SPEF
     - fail, 72.7% of nets within 15% (medians pass)
   * - stage margins
     - ECO stage's slack
     - pass
   * - stage margins
     - sign-off's setup slack
     - pass
   * - both checks on their failure cases
     -
     - fail as expected

The stage check could not have read a sign-off report. Sign-off records each figure as an entry with its
value, which the check took for a number, and it now reads the value. A plain number, as in its failure
case, still reads.
Sign-off's other groups were not run on this layout.

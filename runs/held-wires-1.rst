Held wiring in the functional ECO (held-wires-1)
================================================

Release 1.4's ECO stage let the detailed router move the wires of neighbouring nets while it routed the change.
It rerouted 3,550 nets for 1,129 changed ones, among them the wires of 79 nets of the core clock tree (the top
net, 2 quads, 8 branches, 29 mids and 39 leaves), and the latest core flop arrived 0.05 ns later than in
release 1.3. These development runs changed the stage so that every net outside the change keeps its start
wiring exactly. They ran on the inputs of release 1.4's build (release 1.3's final database, which equals its
digest, and the same cones), on four layout threads, from commit ``3213ce4`` to ``0ea4685``, whose held mode
is the code of the trunks-in-pieces trial. No release run was made of held routing.

Method
------

The change is placed and repaired as before in one session. A second session reads a DEF in which every net
that is not to be routed is special wiring of the same shapes (``flow/lib/held_wires.py hold``), which the
detailed router takes as fixed. It routes the change and repairs antennas there. The routed nets are spliced
back among the start wiring of the placed DEF, a third session places fill, and the stage compares every
other net of the result with release 1.3's DEF and stops if one differs. *Specification*, section Engineering
changes, gives the method as it now stands.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - trial
     - result
     - cause and next step
   * - release 1.4's changed nets routed again on its own DEF, everything else held
     - 27 s of detailed routing; 6,233 off-grid faults
     - patches with two odd sides grew by 1 nm, off the 5 nm grid. They now grow by 5 nm toward their wire
   * - the stage, every other net held
     - detailed routing stopped with DRT-0073, 115 pins of new cells without access
     - held met1 lay over the new cells' pins
   * - nets over new cells on li1 and met1 routed again
     - 330 nets, 27 of them clock leaves; with the clock nets held, 26 pins without access
     - the new cells keep off the clock tree's li1 and met1 wiring (49,315 placement blockages from the start
       DEF). Then 295 signal nets are freed and no clock net
   * - that stage, sign-off's checks of the layout and timing (``--only``)
     - 161 s, 1,373 nets routed, 43,992 nets unchanged. Setup +0.499 ns, 7 pins over the slew limit (0.902 ns),
       core clock port skew 0.571 ns against 0.5
     - a lane 1 divider net ran 198.6 um for 22.4 um in release 1.4, because the global router counted the
       held wiring both as blockage and in its layer adjustments. The adjustments are now 0 in that session
   * - adjustments 0
     - the net 50.7 um; setup +0.684 ns, 3 pins over (0.758 ns), port skew 0.573 ns
     - on sign-off's slow extraction the trunks had gained capacitance against release 1.3's DEF extracted with
       the same rules: ``core_clock_branch_31`` 0.205 to 0.278 pF, ``_30`` 0.090 to 0.129, ``quad_3`` 0.345
       to 0.386 (0.214, 0.096 and 0.357 in release 1.4). New wires ran beside them at the layer's spacing,
       since the router keeps a net's non-default spacing only from routed nets
   * - routing blockages beside the clock nets for the rule's spacing
     - 35,536 violations
     - the router counts a fixed net against a blockage as a fault
   * - every held clock wire widened by the rule's spacing over the layer's
     - 2,313 to 5,034 violations among the changed nets
     - the leaves' widening left the register table unroutable. Only the trunks above the leaves are widened,
       as far as room allows beside them
   * - trunks widened whole, full sign-off (``signoff run``, not ``--release``)
     - 28 passed; DRC and LVS pass. Failed grid (the fill's 1,845,136 supply pins on no net), IR drop, and
       port skew 0.511 ns. Setup +0.887 ns
     - the fill session had no global connection rules; one nearby shape kept a whole trunk wire narrow.
       The fill session now connects supplies, and trunks widen in 5 um pieces
   * - trunks widened in pieces (``--only``)
     - clocks, grid, IR drop, routing, antenna, frozen, slack pass; setup +0.734 ns. 3 pins over the slew limit
       (0.804 ns at ``load_slew25692/A``, 0.793 ns at ``antload206/A``)
     - a detour, and a load gate that antenna repair added after timing repair. Antenna repair now adds diodes
       alone
   * - a 20% slew and load margin in the change's repair
     - 2,089 routing violations among the changed nets
     - repair placed the cells otherwise, and the normalizer at the east edge filled to 108% of what detailed
       routing can take
   * - antenna repair by diodes alone, no margin
     - 34 pins over the slew limit (0.932 ns), setup +0.665 ns
     - 85 diodes took the place of bridges and load gates and loaded the changed nets
   * - diodes alone, 10% margin
     - 9 pins over (0.880 ns), setup +0.542 ns
     - as above

Where it stands
---------------

The runs end with held routing as the trunks-in-pieces trial left it: every unchanged net keeps its start wiring,
1,373 nets are routed for the change, and the stage takes 213 s against 385 s. Sign-off's checks of that layout
(``--only`` frozen, grid, parasitics, slack, electrical, clocks, antenna, placement, routing, power and IR drop)
passed but electrical, with three pins over the slew limit. Its goals check gave an error, since a partial run
measures no bench figure, and its other five goals passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - held routing, trunks in pieces
   * - nets rerouted, as sign-off counts them
     - 3,550
     - 1,714
   * - cells added, removed, moved
     - 884, 430, 0
     - 835, 430, 0
   * - setup, func, ss
     - +1.010 ns
     - +0.734 ns
   * - hold, ff
     - +0.115 ns
     - +0.115 ns
   * - port registers from the mean clock arrival, ss (at most 0.5 ns)
     - 0.417 ns
     - 0.466 ns
   * - signal and clock wire
     - 3,565,535 um
     - 3,579,417 um
   * - ``core_clock_branch_31``, ``_30``, ``quad_3`` on sign-off's ss extraction (release 1.3's DEF: 0.205,
       0.090, 0.345 pF)
     - 0.214, 0.096, 0.357 pF
     - 0.232, 0.118, 0.368 pF
   * - clock report: core flops' arrival spread at ss (bound 0.5 ns), latest flop
     - 1.203 ns, 3.527 ns
     - 1.269 ns, 3.594 ns (``u_accumulator.acc_wr_data[9]``)
   * - clock report: crossing offset at ff (bound 0.1 ns)
     - 0.089 ns
     - 0.101 ns, **missed**
   * - clock report: clock network power (bound 10.4 mW)
     - 10.146 mW
     - 10.175 mW

Setup falls on the lane 1 divider path through the change's copied last stage, whose nets now run round held
wiring. The clock report (``make signoff-checks ECO_ROUTE=held SIGNOFF_CHECKS=check-clocks``, on the DEF of the held
mode's rerun at ``0ea4685`` and the extraction and activity of the trunks-in-pieces run, which routed the same
1,373 nets with the same code) reads the tree worse than release 1.4 does, although its wire is release 1.3's: the
free router kept the trunks' rule spacing by moving them, while held trunks widen only where the start routing
left room, and new wires beside them load ``core_clock_branch_31``, the latest flop's branch, by 0.027 pF over
release 1.3. The crossing offset at ff then misses its bound by 1 ps. The full sign-off run of the whole-wire trial passed DRC and LVS on a spliced layout.

The repair of the change runs on global routes, before detailed routing, and the held wiring makes the detailed
routes of some changed nets longer than those estimates. A round of repair on the routed change, with
extraction, new placement of its buffers and held routing again, would close the slew misses, and the tree's
load wants the trunks' rule spacing held in full, by freeing the nets that stand within it. Neither was
written. Held routing is therefore selected by ``make ECO_ROUTE=held``, and the default stays the routing of
release 1.4. At ``0ea4685`` the default stage gave a DEF whose sha256 equals that of release 1.4's run
(``05677ab4...3f84``), and the held mode ran through in 239 s with the same 1,373 nets routed.

Not run: a whole sign-off run of the trunks-in-pieces layout (its bench, DRC and LVS), the project's own checks
but the clock report (scan shift, four-state reset run, views, layer capacitance) on any held layout, and a
release run. The figures above come from sign-off's reports of each run and from the stage's logs.

CI (``.ci/run``) on a fresh clone of ``1490dd0`` with an empty ``HOME`` passed (``ci: 8 passed, 0 failed``) in
about nine minutes. It runs neither ECO routing.

Record held-wires-2 follows these runs with the trunks' widening corrected and a repair round after routing.

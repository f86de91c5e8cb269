Held wiring in the functional ECO, closed on the layout checks (held-wires-2)
============================================================================

Record held-wires-1 left held routing (``make ECO_ROUTE=held``) with three of the change's pins over the slew
limit and the core tree read worse than with release 1.4's routing. These development runs closed the slew
misses and kept the trunks' rule spacing, and then signed off the held layout in full. They ran on the inputs
of release 1.4's build (release 1.3's final database, which equals its digest, and the same cones), on four
layout threads, at commit ``beb3d7b``. No release run was made of held routing, and the default stays the
routing of release 1.4.

Causes and changes
------------------

- **Trunk widening.** A held clock wire above the leaves is widened by its rule's spacing over the layer's,
  as far as room allows. The room counted the net's own shapes, and a trunk's jogs stand 0.38 um from its
  wire in release 1.3's layout, so the 5 um pieces at both ends of most met3 wires stayed 0.33 um wide in
  place of 1.82 um. New wires then ran 0.28 to 0.39 um from ``core_clock_branch_30`` for 427 um, where release
  1.3 had none closer than the rule's 1.06 um. The room now leaves the net's own shapes out
  (``flow/lib/held_wires.py``).
- **Repair after routing.** The change's repair runs on global routes, and held wiring makes some detailed
  routes longer than those. A fourth session (``flow/lib/eco_repair.tcl``) now extracts the routed change
  with the extractor and rules that the routing stages use, counts slew, capacitance and fanout violations
  and the worst setup and hold, and stops there if none is missed. Otherwise it repairs with every start cell
  and every net outside the change held (dont_touch, start cells locked), legalises the cells that repair
  added, resized or moved off the clock tree's wiring on li1 and met1, and writes the nets on their pins for
  held routing again. The stage then routes, splices and fills once more and compares the unchanged nets
  again (``tools/eco.mk``). Only one such round runs; the sign-off run below judges its result.

The stage's own figures (``build/background/eco``, logs ``eco.log``, ``route.log``, ``repair.log`` and
``repair/route.log``):

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - placement and repair of the change
     - 61 s
   * - hold: nets freed over new cells, trunk pieces widened
     - 295 nets, 14,274 pieces
   * - first routing: nets routed, violations, antenna diodes
     - 1,373 nets, 0 violations (354 faults among held nets alone left out), 16 diodes
   * - repair on extraction
     - 4 pins over the slew limit, all on ``eco_net_395``; setup +0.707 ns, hold +0.116 ns; one cell resized
       (``u_reg_table.eco_07477``), 112 s
   * - second routing
     - 4 nets (``eco_net_394`` and ``_395`` on the resized cell's pins; ``eco_net_404`` and the start net
       ``net14325``, whose li1 or met1 wiring crossed the resized cell), 0 violations, no diode
   * - comparison with release 1.3's DEF
     - 43,992 nets unchanged, after each routing
   * - stage, wall time
     - 500 s (release 1.4's routing: 385 s)

Sign-off of the held layout
---------------------------

One whole ``signoff run signoff/compounder_background.toml`` (not ``--release``, no ``--record``) on this
build, 00:26 to 01:33 UTC, 4,042 s::

  PASS  frozen       7 of 7 items passed, 654 s
  PASS  lvs          10 of 10 items passed, 2408 s
  PASS  drc          3 of 3 items passed, 4026 s
  PASS  goals        6 of 6 items passed, 0 s
  FAIL  record       16 of 17 items passed, 0 s
          fail setup_slack_ns: 0.70756, recorded as 1.0102 (within 0.25)
  figures: bench_cycles=23376 bench_updates_per_cycle=1.752 synth_cells=28055 die_area_um2=7.3006e+06
    core_area_um2=7.1837e+06 cell_area_um2=4.7119e+05 wire_length_um=3.5801e+06 power_mw=126.78 period_ns=12.5
    setup_slack_ns=0.70756 hold_slack_ns=0.11502 timed_endpoints=38770 exceptions=4 excepted_endpoints=5396
    max_delays_ns=52.5
  SIGNOFF FAIL compounder_background (not signed off): 30 passed; failed: record; not applicable: rebuilt,
    levels, faults

Every check of design, function, layout and timing passed, DRC, LVS, electrical, frozen and lock among them.
The one failure is sign-off's record check, which holds a run's figures to those recorded in
``runs/signoff.csv`` by release 1.4's run: setup is 0.303 ns below release 1.4's, beyond the record's 0.25 ns
tolerance. Held routing would need a release run of its own, recorded anew, before it could stand as the
change's routing.

The project's own checks (``make signoff-checks ECO_ROUTE=held SIGNOFF_OUT=...`` on that run's folder):

- Scan shift: pass, nine chains, 7,122 scan flops. Four-state reset run: pass.
- Views loaded alone: pass; the netlist's worst setup and hold and every port group within 0.8 ps of
  sign-off's.
- Clock report: fail on the spread, 1.260 ns against 0.5 ns, as release 1.4 (1.203 ns). Every other bound
  met: mean 2.964 ns, six levels, crossing offset 0.065 ns at ss and 0.097 ns at ff (bound 0.1 ns), clock power
  10.168 mW.
- Layer capacitance: fail, 79.6% within 15% and met4's median -9.3% (release 1.4: 80.1%, -9.1%).

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (free routing)
     - held routing, this run
   * - nets rerouted, as sign-off counts them
     - 3,550
     - 1,715
   * - clock nets whose wiring changed
     - 79 moved, and the 3 leaves that took the new flops
     - the 3 leaves alone
   * - cells added, removed, moved
     - 884, 430, 0
     - 836, 430, 0
   * - setup, func, ss (worst path)
     - +1.010 ns (``src_data[25]``)
     - +0.708 ns (lane 1's copied divider stage into ``voxel[0]``)
   * - worst setup through the change's cells, ss
     - +1.085 ns
     - +0.708 ns
   * - hold, ff; through the change's cells
     - +0.115 ns; +0.239 ns
     - +0.115 ns; +0.274 ns
   * - power on the workload, clock
     - 126.74 mW, 10.146 mW
     - 126.78 mW, 10.168 mW
   * - signal and clock wire
     - 3,565,535 um
     - 3,580,054 um
   * - core flops' spread, latest flop at ss
     - 1.203 ns, 3.527 ns
     - 1.260 ns, 3.585 ns
   * - crossing offset at ff (bound 0.1 ns)
     - 0.089 ns
     - 0.097 ns
   * - port registers from the mean clock arrival, ss (at most 0.5 ns)
     - 0.417 ns
     - 0.464 ns
   * - ``core_clock_branch_31``, ``_30``, ``quad_3`` on sign-off's ss extraction (release 1.3: 0.205, 0.090,
       0.345 pF)
     - 0.214, 0.096, 0.357 pF
     - 0.238, 0.104, 0.358 pF
   * - the ECO stage
     - 385 s
     - 500 s

The three nets' capacitances in the last table row, and the coupling and neighbour figures below, were read
from sign-off's SPEF and from the DEF with scratch scripts that were not committed and no longer exist, so they
cannot be reproduced from the repository. The other figures come from the sign-off report and the project's
checks.

Where the tree still loses
--------------------------

The latest flop (``u_accumulator.acc_wr_data[9]``) sits behind ``core_clock_branch_31``, whose wire is held
exactly as in release 1.3 but gains 0.033 pF there. Its coupling on sign-off's ss extraction is 92 fF against
66 fF with release 1.4's routing. The largest new partner, ``net22777`` (8.95 fF, a repair buffer's net from
``load_slew25659`` to ``u_reg_table.eco_09771``), runs about 300 um on met2 against that layer's preferred
direction, directly under the trunk's met3 wire at y = 1135.94 um, where the held trunks and their widened
bands leave no met3 track free (DEF read with a scratch script, not kept). The free router instead moved neighbouring
wires, the trunk among them. Keeping new wires from running under a trunk was not tried: a blockage on met2
under each trunk wire would also stop the met2 wires that only cross it.

CI
--

``.ci/run`` on a fresh clone of ``5f402c5`` with an empty ``HOME`` passed in 586 s (``ci: 8 passed, 0
failed``). It runs neither ECO routing. A first attempt from a shell with every variable cleared failed at
the one-lane bench, because the kit's path was unset; that was the shell, not the project.

Not run
-------

A release run of held routing (``make signoff`` from a clean checkout with ``ECO_ROUTE=held``), and
sign-off with ``--record``. The neighbour and coupling figures of the trunks come from scratch scripts on the
DEFs and on sign-off's SPEF, which are not committed.

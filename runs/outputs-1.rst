Output delays against the mean clock arrival
============================================

The port budgets count from the registers' mean clock arrival (*Specification*, Port budgets). Behind the clock
tree each port delay refers to the clock pin of the register nearest that mean, and each output had a ``-max``
of its budget and a ``-min`` of 0 in two commands. In release 1.2 the clock-tree, route and ECO stages and the
path report printed the layout tool's warning on output delays for all 116 outputs.

Cause
-----

The two commands make one delay for each output. The ``-max`` binds setup and the ``-min`` binds hold, and a
later command for the same side replaces the earlier value. A scratch case of four flip-flops on a chain of
clock buffers, with the block's library at ss and its derates, gave the same in the layout tool and in
OpenSTA, which sign-off runs. The warning comes from the order of reading. The stages read the constraints
once without the tree's reference and again with it, and measuring the reference for an output's ``-min``
timed the design while its new ``-max`` stood beside the old ``-min``. After the reading the delays were those
of a single reading, and sign-off reads the constraints only once.

The slacks were eased for another reason. At an output the timer counts the ``-max`` from the reference pin's
late clock arrival and the ``-min`` from its early arrival, not from the midway point that the budgets mean.
With the 5% derates both lie 5% of the arrival away from it. In the scratch case the reference pin's late and
early arrivals were 0.5200 and 0.4705 ns, and setup and hold at the output were each eased by half the gap. In
release 1.2 the reference pins lay within 0.1 ps of the mean (4.316 ns for ``clk`` and 4.409 ns for
``axi_clk`` at ss), so every output's setup and hold was eased by 0.216 and 0.220 ns at ss, 0.119 and 0.120 ns
at tt and 0.079 and 0.080 ns at ff. Sign-off's path to ``scan_out[8]`` in ``shift`` at ss shows it. The
external delay of 16 ns (40% of the period) counts from the late arrival 4.630 ns::

                      0.0975    0.0010   44.6299 ^ u_axi_slave.rdata_q[26]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_2)
                               -0.3750   44.2549   clock uncertainty
                                0.0000   44.2549   clock reconvergence pessimism
                              -16.0000   28.2549   output external delay
                                         28.2549   data required time

The budget asks for 40 + 4.409 - 0.375 - 16 = 28.034 ns. Inputs are read the same way. Their data leave at
the late arrival for setup and the early one for hold, which makes both checks harder by the same share.

Fix
---

From commit ``dc13a64`` each output's ``-max`` adds the derate's share of the mean arrival and its ``-min``
takes it off. Where both layout corners are loaded, setup takes the slow corner's share and hold the fast
corner's. The reference pins and shares are measured once for each clock before the first port delay, so no
timing update falls between an output's two commands. The warning was gone in a scratch layout session on
release 1.2's ECO database with both corners, which read the constraints before and after the tree as the
stages do. Input delays keep their values.

Run outputs-1 is sign-off's slack and constraint checks (``--only slack,sdc``) on release 1.2's layout with
the new constraints. Both passed::

  PASS  slack        45 of 45 items passed, 183 s
  PASS  sdc          21 of 21 items passed, 269 s
  figures: period_ns=12.5 setup_slack_ns=1.3589 hold_slack_ns=0.11504

The same path now counts from the mean::

                                0.0000   44.2549   clock reconvergence pessimism
                              -16.2205   28.0344   output external delay
                                         28.0344   data required time

Each worst output slack below is sign-off's own, and each fell by exactly the share of its clock and corner.
The ``func`` rows hold the source, voxel and AXI groups. The scan outputs are constant in ``func`` and appear
in the ``shift`` rows, core chains and AXI chain.

.. list-table::
   :header-rows: 1

   * - worst output slack (ns)
     - release-1.2
     - outputs-1
   * - setup at ss, ``func``
     - +2.276 / +4.185 / +10.565
     - +2.060 / +3.969 / +10.344
   * - setup at tt, ``func``
     - +3.160 / +5.409 / +11.320
     - +3.040 / +5.290 / +11.200
   * - setup at ff, ``func``
     - +3.491 / +5.842 / +11.617
     - +3.411 / +5.762 / +11.537
   * - hold at ss, ``func``
     - +1.395 / +1.242 / +0.922
     - +1.179 / +1.027 / +0.702
   * - hold at tt, ``func``
     - +0.621 / +0.606 / +0.434
     - +0.502 / +0.487 / +0.314
   * - hold at ff, ``func``
     - +0.363 / +0.353 / +0.262
     - +0.284 / +0.274 / +0.183
   * - setup at ss, ``shift``, scan
     - +19.211 / +18.774
     - +18.995 / +18.554
   * - hold at ff, ``shift``, scan
     - +0.477 / +1.275
     - +0.398 / +1.196

The worst paths are those of ``src_ready``, ``vox_data[25]`` and ``s_axil_rdata[22]`` for setup and
``s_axil_bvalid`` for AXI hold in both runs. The block's worst setup (+1.359 ns, from ``src_data[45]``) and
hold (+0.115 ns, register to register) did not change.

Not checked
-----------

The flow was not run again with the new constraints, so the layout is release 1.2's, and nothing shows how
repair would act on outputs that are now 0.22 ns tighter at slow. In a session with both layout corners, hold
at slow and setup at fast are off by the gap between the two shares (about 0.14 ns), eased and tightened in
that order. A stage that reads the constraints before its parasitics takes a smaller share. The scratch layout
session did so and took 0.117 ns in place of 0.216 ns at slow, until the next reading. The hand-off views and
``make check-views`` were not built or run again, and the written SDC of each mode now carries the new values.
The input delays were left pessimistic by the share. The rest of sign-off was not run.

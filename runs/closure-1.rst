Clock trees at the crossing, closure run 1
==========================================

The ECO stage of signoff-3 balanced the two clock trees on its own extraction and left them 0.002 ns apart, yet
on sign-off's extraction of the same layout the AXI tree reached the crossing registers 0.25 ns before the core
tree. This record finds the cause, mends the flow, and shortens the core tree. The layout is built from the
commits up to ``5e40cad`` and the SRAM pin limit of ``25b0792``.

The flow's extraction against sign-off's
----------------------------------------

Both SPEFs of the signoff-3 layout were read into one timing session in turn, with the same constraints, and the
clock path of one crossing register of each clock was reported with its loads and delays (``core``:
``u_core_reset_sync.sync_n``, ``axi``: ``u_axi_slave.arready_q``). Parts of the core path, at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - load, flow (pF)
     - load, sign-off (pF)
     - delay, flow (ns)
     - delay, sign-off (ns)
   * - ``clkbuf_0_clk``
     - clkbuf_16
     - 0.088
     - 0.092
     - 0.318
     - 0.323
   * - ``clkbuf_1_0_0_clk``
     - clkinv_16
     - 0.140
     - 0.161
     - 0.209
     - 0.225
   * - ``clkbuf_2_0_0_clk``
     - clkinv_8
     - 0.135
     - 0.154
     - 0.265
     - 0.299
   * - ``clkbuf_7_3_0_clk``
     - clkinv_16
     - 0.226
     - 0.275
     - 0.222
     - 0.254
   * - ``clkbuf_12_12_0_clk``
     - clkbuf_16
     - 0.100
     - 0.118
     - 0.346
     - 0.369
   * - register clock pin, 16 stages
     -
     -
     -
     - 4.753
     - 4.990

Every trunk net of the core tree carried 14 to 22% more capacitance in sign-off's extraction, and the core path
gathered 0.237 ns over its 16 stages. The AXI path runs through 22 delay buffers with loads of 2 to 9 fF, which
sign-off's extraction reads lower (for example 0.0015 against 0.0019 pF), and reached its register 0.080 ns
earlier there (4.741 against 4.821 ns). Resistance agreed within 3%. Over the whole layout the flow's extraction
read clock nets 14% above sign-off's (median over 925 clock nets of 5 fF or more) and signal nets 8% above, with
less coupling and more ground capacitance. Both used the kit's max rules and the same cut resistances.

The flow extracted in the router, whose extraction engine is not the one that sign-off runs. None of the
router's engine versions matched (the nearest read nets 2.7% above sign-off, with a spread of several percent
net by net). Sign-off's extractor, run on the flow's DEF with the kit's LEFs and the technology set-up's
copies, gave sign-off's SPEF: all but 6 of 44,079 nets within 0.1%, the largest difference 8% on a 2.4 fF net.

A second, smaller difference was the set of registers. The flow balanced the mean arrival of all registers of
each clock, and the clock report judges the registers on the paths between the clocks. On the flow's own
extraction of signoff-3 the two differ by 0.08 ns (all registers: AXI 0.052 ns early; crossing registers: AXI
0.024 ns late).

Fix
---

- The ECO stage and the views extract each corner with sign-off's extractor, in a process of its own on a DEF of
  the layout, and the router reads those SPEFs (``flow/lib/extraction.tcl``).
- The tree step and the ECO stage balance the mean arrival of the crossing registers.
- The ECO stage measures the offset on extracted wires in every round, takes off or adds whole delay buffers by
  the measured delay of one, and trims the first buffer's size once less than half a buffer remains.

On the layouts built since, the ECO stage and sign-off agree on the clock arrivals. On this run's layout both
give a mean arrival of all registers of 3.660 ns for ``clk`` and 3.671 ns for ``axi_clk`` at ss_100C_1v60, and
both give setup slack +1.403 ns and hold slack +0.111 ns. The ECO log::

  eco: axi_clk stands 0.129 ns after core_clk at slow
  eco: trees 0.129 ns apart at slow, 1 buffers of 0.174 ns off the axi_clk root
  eco: round 0, setup 1.402 ns at slow, hold 0.111 ns, axi_clk -0.043 ns after core_clk

Where the core tree's insertion delay goes
------------------------------------------

In signoff-3 the core tree took 4.77 ns from the ``clk`` pin (south edge, x 1,584 um) to the mean register at ss,
and 4.99 ns to the crossing register above. The tree builder made 726 leaf buffers for 6,988 sinks, about ten
each, and 16 to 21 levels. On the crossing register's path the first five stages carry the clock 2.5 mm across
the die in 2.1 ns. The next six stages stay within about 300 um and take another 2.1 ns, several of them driving
almost no wire: ``clkbuf_9_18_0_clk``, a clkbuf_2, drove 4 fF in 0.23 ns, and two clkbuf_8 and clkbuf_4 stages
drove 9 to 16 fF in 0.22 to 0.34 ns. Those levels come from the small leaf clusters and from balancing every
branch to the latest one. The AXI tree needed 26 delay buffers at its root (clkbuf_2, about 0.17 ns each) to
meet it, 22 after the ECO stage.

Leaf clusters of 40 sinks and at most 120 um (``clock_sink_cluster_size`` and ``_diameter``) took the core tree to
862 leaf buffers, at most 12 levels, and a mean register arrival of 3.66 ns on sign-off's extraction. The
crossing register's path has 10 stages, and the AXI root needs 16 delay buffers. Setup slack rose from +1.382 to
+1.403 ns on a layout built the same way with the old clusters.

.. list-table::
   :header-rows: 1

   * - figure, ss_100C_1v60, sign-off's extraction
     - signoff-3
     - closure-1
   * - mean register arrival, ``clk`` / ``axi_clk`` (ns)
     - 4.768 / 4.517
     - 3.660 / 3.671
   * - trees apart at the crossing registers (clock report)
     - axi_clk 0.249 ns early
     - axi_clk 0.043 ns late (flow) 
   * - delay buffers in series at the ``axi_clk`` root
     - 22
     - 16
   * - levels of the core tree, crossing register path
     - 16
     - 10
   * - setup / hold slack (ns)
     - +1.032 / +0.078
     - +1.403 / +0.111

Failed
------

Sign-off's timing group failed its clock check on this layout::

  FAIL  clocks       14 of 16 items passed, 282 s
        fail slew/func/tt_025C_1v80: 161.5 ps (at most 150), u_bank_fetch2.read_q$_DFF_PN0_/CLK; 30 of 7116 pins over

The larger clusters load some leaf buffers too much: the tree step reported a largest register slew of 250 ps at
ss against 191 ps with the old clusters.

Second run, closure-2
---------------------

The tree step now also bounds the slew at the register pins at 0.22 ns at ss (``clock_sink_max_slew``), which the
builder aims at with a tenth in hand. It made 1,076 leaf buffers, 9 to 12 levels, a largest register slew of
191 ps at ss, and the same insertion delay. Sign-off's timing group then passed all eight checks::

  PASS  clocks       16 of 16 items passed, 289 s
  figures: period_ns=12.5 setup_slack_ns=1.4348 hold_slack_ns=0.11945 timed_endpoints=38722

.. list-table::
   :header-rows: 1

   * - figure, sign-off's timing group
     - closure-1
     - closure-2
   * - setup / hold slack (ns)
     - +1.403 / +0.111
     - +1.435 / +0.119
   * - clock slew at the registers, tt_025C_1v80 (ps, at most 150)
     - 161.5
     - 114.9
   * - mean register arrival ``clk`` / ``axi_clk``, ss (ns)
     - 3.660 / 3.671
     - 3.659 / 3.689
   * - registers on port paths, most apart from the mean (ns)
     - 0.121
     - 0.166
   * - trees apart at the crossing registers (clock report)
     - 0.043
     - 0.017
   * - delay buffers at the ``axi_clk`` root
     - 16
     - 16

The clock report passes on closure-2 (``both ways ... 0.017``), and the ECO stage and sign-off agree on setup and
hold to the picosecond. The core tree has 1,286 buffers against 913 with the old clusters, which costs clock
power. The stage margins were set on this layout (clock tree 0.35 ns, see correlation run 2), and the
release run judges them.

Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and
the plan. They worked concrete cases through it step by step, recomputed its budgets and reported only
faults that they could show with a failing case. R1 to R11 are those faults. A second review of the plan, also by
reading alone, found C1 to C6. Every fix below is part of the design as specified, and a later change to
the architecture gets the same review.

The budgets that the reviews recomputed and found sound (outline, band height, pin counts, port budgets, the SRAM
read after the falling edge and the static IR drop) are derived in *Specification*.

Testbench runs are runs of the top-level testbench with ``+test=NAME``. Sign-off runs and flow runs are named as in the
run records.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - A status read launched ``s_axil_rdata`` from a core-clock register between ``axi_clk`` edges. With
       12.5 ns of output delay the data had to reach the pin within 12.1 ns of the ``axi_clk`` edge, which left
       about -0.9 ns of slack before the read mux.
     - serious
     - Every ``s_axil_`` signal is registered on ``axi_clk`` at the north pins, and only register-to-register
       paths cross between the clocks.
     - ``+test=regs``. Sign-off run signoff-1: ``func`` setup and the port budgets at the slow corner (slack,
       sdc and clocks checks).
   * - R2
     - During shift a 0 passing through a reset synchronizer reset the whole domain, chains included, so the
       unload read zeros.
     - serious
     - In ``test_mode`` each domain takes its reset from its port.
     - Scan shift simulation through every chain (``make check-scan-shift``, alternating and walking patterns).
       Crossings check of sign-off run signoff-1.
   * - R3
     - ``axi_rst_n`` falling just before the core edge that took an AXI write let the table see the strobe with a
       half-cleared address. ``rst_n`` falling as an AR was accepted left ``arready`` high with no read pending,
       and the master hung.
     - serious
     - The AXI address and data registers have no reset. Both edges of each reset are synchronized, and the core
       reset waits for the slave to stop accepting.
     - ``+test=core_reset``, ``+test=axi_reset``, ``+test=both_resets``, each reset in every cycle of an AXI write
       and read. Crossings check of sign-off run signoff-1.
   * - R4
     - In back-to-back frames the last tile was drained by the read-only pass and again by the next frame's
       first pass, 65,664 beats for a 512-tile frame of 65,536. After reset the first tile sent uninitialized SRAM
       contents.
     - serious
     - The first tile of a frame drains nothing, and a read-only pass drains the last tile.
     - ``+test=frames``, which counts the beats of each frame and checks every voxel. ``+test=backpressure``.
   * - R5
     - Software changed an angle's SX from 24 to 32 while its footprint loaded. The controller kept sending three
       beats a row, the loader counted four, and every later footprint was shifted until the frame hung.
     - serious
     - Angle-table and geometry writes while a frame runs end with SLVERR, change nothing and set
       TABLE_REFUSED.
     - ``+test=midframe``
   * - R6
     - A stepped tile origin of 11.9996 against the controller's exact 12.0003 gave F_x = 10 in the block and 12
       in the controller. Every x corner of the pass was read two samples off, and the block's own check could not
       see it.
     - serious
     - Each tile origin is computed exactly, as ORIGIN plus the output index times the steps, in the fixed-point
       format of *Interface*.
     - ``model/test_model.py``: origins against the independent controller model over a full 64 x 64 x 128
       frame, including origins on even integers. ``+test=workload``.
   * - R7
     - A tile steered 20 degrees in azimuth and elevation at once needs a footprint of 24 x 14 x 18 samples,
       which the fixed word address {m_z[2:0], m_y[2:0], m_x[3:2]} could not hold.
     - serious
     - Words are stored in load order with the angle's row and plane pitches, so any footprint of up to 8,192
       samples fits.
     - ``+test=steer2020``. ``model/test_model.py`` on the same case.
   * - R8
     - With ``LANES`` = 1 nothing wrote A1, the packer never completed a beat and ``vox_valid`` stayed low.
     - moderate
     - One lane takes both voxels of a pair on consecutive cycles and addresses A0 or A1 by i parity.
     - ``LANES`` = 1 regression (``make lanes1``, a second testbench top): regs, workload, frames, heldword and
       random.
   * - R9
     - The pocket east of the top bank row (about 343 x 477 um) was to hold the register table. Its 2,900 scan
       flops and 3,600 other cells fill about 63% of it before taps, buffers and the clock tree, too dense to route
       on four signal layers.
     - moderate
     - The register table stands in the band beside the coordinate generators. Only the AXI slave uses the
       pocket.
     - Floorplan check (``make check-floorplan``), and the congestion report at global route of run route-1.
   * - R10
     - The cell limit of 70,000 admits 105,000 synthesized cells against a plan of about 35,000.
     - moderate
     - No change. The limit is a ceiling set at twice the estimate, because synthesis settings alone move the
       count by half. The planned size stays about 35,000.
     - First synthesis run record (synth-1), with cells by unit against the estimate.
   * - R11
     - Only ``dout1``, ``clk1`` and ``addr1[0:1]`` are on the macro's read edge. An address register beside the
       read pins was 0.35 to 0.5 mm from seven of the nine address bits, through soft-blocked channels.
     - moderate
     - The bank address register stands at the band end of the channel between banks, and the channel's routing
       budget counts these nets.
     - Channel widths and blockages in the floorplan check, and the congestion report at global route of run
       route-1, with no overflow on the tracks.
   * - C1
     - With OFFSET_X = -6 and SX = 24 the first pair of a row needs words 0 and 1 of an x-even bank, and on every
       other row word 1 is the older held word. Replacing the older word dropped word 1, which the same pair still
       needed.
     - serious
     - A missing word replaces a held word that the pair does not need, and the older one only when neither is
       needed. The tags follow the same rule.
     - ``+test=heldword``. ``model/test_model.py``: the held-word case.
   * - C2
     - During a core reset the AXI slave still accepted addresses, and the reset core never finished those
       transactions.
     - serious
     - The core's reset is delayed until the slave, through ``core_up``, has dropped its ready outputs. Open
       transactions end with SLVERR.
     - ``+test=core_reset``, ``+test=both_resets``
   * - C3
     - The timing of every crossing path assumed no skew between the ``clk`` and ``axi_clk`` pins, although the
       hold uncertainty is only 50 ps.
     - serious
     - At most 100 ps of pin skew is specified for integration and added to the uncertainty between the clocks.
     - Sign-off run signoff-1: setup and hold between the clocks at the slow and fast corners, with the skew in
       the uncertainty between them. The clock report (``make check-clocks``) measures the trees' offset.
   * - C4
     - An asynchronous core reset changed registers that the AXI domain samples without synchronizers, at any
       point of the ``axi_clk`` cycle.
     - serious
     - Both edges of each reset are synchronized into its own domain, so every crossing stays register to
       register on related clocks.
     - Crossings check of sign-off run signoff-1. ``+test=core_reset``, ``+test=axi_reset``, ``+test=both_resets`` from a random
       start state.
   * - C5
     - A core reset in the middle of a footprint restarted the loader while the controller went on with the rest
       of the footprint, so every later footprint was misaligned.
     - serious
     - A core reset restarts the controller's source stream and cancels its pending beat, which integration must
       provide.
     - ``+test=core_reset``
   * - C6
     - A START with no enabled angle ran a frame without passes, whose read-only pass sent one tile of stale
       sums.
     - moderate
     - START is refused with SLVERR and sets START_REFUSED.
     - ``+test=midframe``

Clock tree plan
---------------

The clock tree plan in *Specification*, section Clock trees, was reviewed by one reviewer who had no part in it and
had only the requirements and the plan, with the kit's Liberty and extraction rules for numbers. The reviewer
worked the cases below and reported T1 to T14, the cases that held among them. The plan as specified carries the
fixes given here. The figures of the built tree are those of record clock-tree-1 and the release record.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - case
     - severity
     - fix, or reason for none
     - covering test or run
   * - T1
     - At ff the AXI delay chain and the core tree scale alike (a ``clkbuf_2`` by 2.86 from ss to ff, the core paths
       by 2.66 to 2.85), so the chain balanced at ss leaves the crossing means 0.02 ns later to 0.09 ns earlier
       at ff, inside the 0.1 ns bound.
     - none (held)
     - None. The ECO stage balances at ss only. The clock report measures the offset at ff as well, from
       sign-off's ff extraction: 0.077 ns on a rebuild of release 1.3 and 0.089 ns in release 1.4, inside the
       bound.
     - Sign-off's hold check at ff on the paths between the clocks; the clock report's ff line (record
       release-1.4)
   * - T2
     - The 11 to 13 ``clkbuf_2`` of the AXI chain put the AXI registers 13 to 15 cells from their pin, above the
       core tree's bound of 10 levels.
     - minor
     - None. The bound is the core tree's. The chain could be built of fewer, slower stages (``clkbuf_1`` with a
       load), which was not tried.
     - The clock report (AXI arrivals and the crossing offset)
   * - T3
     - With the means balanced, single crossing register pairs stand up to about 0.4 ns apart at ss and 0.28 ns
       at ff, so a direct path from an AXI register to a late core register needs data delay for hold.
     - minor
     - Hold repair covers such paths. Setup has over 11 ns on them.
     - Sign-off's hold check at ss and ff on the paths between the clocks
   * - T4
     - The clock gates see the clock uninverted. Their clock arrives about 1 ns before the registers that
       launch the enable, which leaves the enable logic about 8.5 ns at ss and over 2 ns of hold.
     - none (held)
     - None
     - Sign-off's gating checks at ss and ff
   * - T5
     - A large gate's buffer drives 15 leaves over 470 x 1,000 um, about 0.36 pF with a 0.56 ns slew at ss, and its
       leaves of 24 registers within 600 um carry about 0.21 pF, over the leaf slew bound even on ``clkbuf_16``.
     - serious
     - The gate's buffer drives mid buffers of up to six leaves, and the leaves behind the large gates are
       bounded to 300 um and 0.12 pF. The first release run, with 600 um leaves, failed sign-off's clock pin
       slew (271 ps at typical).
     - Sign-off's clocks check (register clock pin slew at typical) and electrical check
   * - T6
     - A leaf swapped at 0.25 ns at ss reaches 0.160 to 0.166 ns at typical, over sign-off's 0.15 ns.
     - serious
     - The leaf bound is 0.20 ns at ss, and leaves are bounded to 0.12 pF on the estimates, because the
       estimate reads leaf wire low.
     - Sign-off's clocks check (register clock pin slew at typical)
   * - T7
     - The plan's own estimate (mean 3.06 ns, 2.70 to 3.53 ns) already missed the mean and spread bounds, and
       the gated registers stood 0.8 ns from the ungated ones.
     - serious
     - Every driver moves to the point of its loads' box nearest its own driver, and the mid and branch groups
       are bounded in span. The spread bound stays missed (record clock-tree-1).
     - The clock report on sign-off's extraction (mean, spread)
   * - T8
     - Groups by count give unequal loads: a quad inverter with 9 branches against one with 3 differs by 0.68 ns,
       a sparse mid buffer against a dense one by 0.28 ns.
     - serious
     - Mid groups are bounded to 500 um and branch groups to 1,200 um. Groups can also be bounded by load, which
       the trials of record clock-tree-1 found no better.
     - The clock report on sign-off's extraction (spread)
   * - T9
     - The SRAM clock buffer keeps the pin under 0.15 ns at ss while the pin's capacitance is under about
       40 fF.
     - none (held)
     - None
     - The clock report's SRAM clock pin bound, sign-off's electrical check
   * - T10
     - The spacing rule fits beside the met4 straps, but if the router keeps only the 0.30 um spacing to supply
       wires, a met4 clock run beside a strap has 38% more capacitance than the estimate.
     - minor
     - None. Whether the router keeps the rule's spacing to the straps was not checked.
     - Not covered
   * - T11
     - The estimate's single capacitance averaged over met3 and met4 reads met3 runs about 9% low.
     - minor
     - None. The clock stage's estimate takes no layer direction.
     - Not covered
   * - T12
     - On the reviewer's model the always-clocked tree alone takes 11.0 mW at tt, over the 10.4 mW bound, most
       of it in the ungated leaves.
     - serious
     - Leaves and mid buffers take the smallest size that meets their slew bound. The figure on the workload is
       that of the release record.
     - The clock report's power bound on sign-off's typical extraction and activity
   * - T13
     - The upper levels' slews are 0.56 to 0.87 ns at ss on the reviewer's model, and the plan bounded only the
       leaves.
     - minor
     - The mid buffers' slew is bounded at 0.30 ns at ss, and every clock net is held to the SDC's 0.75 ns.
     - Sign-off's electrical check
   * - T14
     - Every core register is five or six cells from the pin, and a bank gate drives its two leaves within its
       limits. With the large gates' buffers every core register is now six cells from the pin.
     - none (held)
     - None
     - The clock report (levels)

Balance of the core tree
------------------------

The plan for release 1.5's core tree in *Specification*, section Balance of the core tree, was reviewed by one
reviewer who had no part in it and had only the requirements and the plan, with the kit's Liberty for numbers.
The reviewer worked the latest and the earliest leaf of the plan, a gated branch, the crossing registers at ss
and ff, an SRAM clock pin and a balancing buffer's slew and power, and reported B1 to B5. The plan as specified
carries the fixes given here.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - B1
     - The plan bounded a leaf's slew at ss at 0.22 ns in its table and at 0.20 ns in its text. A ``clkbuf_16``
       leaf at 0.12 pF passes 0.22 ns and reaches 0.143 ns at tt at a register 250 um away, and 0.154 ns with
       15% more wire on extraction, over sign-off's 0.15 ns clock slew limit.
     - moderate
     - The bound is the clock settings' 0.20 ns, stated once. The reviewer's 0.19 ns and 0.105 pF were not
       taken. The first whole run of the new tree then failed sign-off's clocks check with 23 register pins over
       0.15 ns at tt (up to 0.164 ns), behind ``clkbuf_16`` leaves. The ECO stage now splits a leaf whose
       register pins pass 0.23 ns at ss on its extraction, which no leaf over 0.15 ns at tt stayed under.
     - Sign-off's clocks check (register clock pins at tt), record clock-tree-2 and the release run
   * - B2
     - The plan's clock power, 10.15 mW and about 0.25 mW, lands on the 10.4 mW bound, and costed item by item
       the changes that it names come to 10.411 mW before the leaves and mid buffers that the macro cut adds.
     - moderate
     - None in the plan. The second whole run of the tree then read 10.648 mW, with 139 cells stepped up over
       registers within 0.25 ns of the latest. Cells now step up only within 0.05 ns of the latest, and every
       other tree cell steps down while its latest register and its loads' slew allow, which read 9.514 mW in
       a trial (record clock-tree-3) and in run signoff-3, and 9.549 mW in release 1.5.
     - The clock report's power bound on the release run
   * - B3
     - The ECO stage balanced the two trees' crossing registers at ss only. A ``clkbuf_2`` chain scales by 0.37
       from ss to ff and the core tree's stages by 0.42 to 1.0, so the offset at ff can land between 0.078 and
       0.114 ns against the 0.1 ns bound.
     - moderate
     - The first delay buffer of the AXI chain now takes the size that brings the trees closest at ss and ff
       together, measured on both corners' extraction.
     - The clock report's crossing at ff on sign-off's fast extraction, release run
   * - B4
     - The plan credited the root's move to the pin with 0.17 ns, where the cells' tables give about 0.05 ns,
       since the root's own edge slows.
     - minor
     - The plan gives the 0.17 ns measured on the tree stage's estimates (mean before balancing 3.015 against
       2.846 ns) beside the tables' 0.05 ns.
     - Record clock-tree-2, designs 9 and 10
   * - B5
     - The top level's fan-out was given two ways, up to 8 quads beside the 11 gates in the table and two tops
       of up to 8 loads in the text. With 11 gates, two tops hold at most five quads.
     - minor
     - The top level is grouped like the others and takes as many inverters as its loads need, two for the 16
       loads of this build.
     - The clock stage log (``core_nets top 2 nets``)

The reviewer also worked these cases and found that they held: the latest leaf north of A0 gets no delay buffer
and comes to about 2.98 ns with its cells stepped up; the earliest leaf needs two or three buffers and stays
within ten cells; a delay buffer ahead of a large gate moves the enable's capture later and leaves its enable
about 8.5 ns; an SRAM clock pin stays at or under 0.094 ns at ss; a ``clkbuf_2`` beside a ``clkinv_16`` takes
0.44 to 0.52 ns with a 0.31 ns edge and about 3 uW; the mean lands 0.17 to 0.23 ns under the latest register;
and the levels stay at most ten with a mean near 6.5.

Engineering change: background value
------------------------------------

The plan of the background change in *Specification*, section Engineering changes, was reviewed by one reviewer
who had no part in it and had only the requirements, *Interface* and the plan. The reviewer worked the cases
asked of the change and reported E1 to E9. The plan as specified carries the fixes given here. Runs named
release-1.4 are those of the release record.

Since release 1.5 the change is in the RTL, and its function is covered by the block's own testbench: the cases
that the verification plan lists under Background value, in the runs regs, frames, midframe, misprogram,
core_reset, axi_reset, backpressure, both_resets and random, and the thirteen mutants of ``make
mutants-background``. The rows below concern the ECO stage as release 1.4 ran it, and their runs stand for that
release. The stage itself stays in the flow for the next change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - E1
     - The new flops join existing leaves of the core tree, which then gain up to 8 sinks and are routed again,
       so the clock tree is not untouched, and the leaves' other sinks (the accumulator's read registers) see a
       new arrival that the held repair cannot answer.
     - moderate
     - The plan says that the leaves gain sinks and are routed again. Their sinks are timed by sign-off with the
       rest, and the clock report gives the tree after the change. BACKGROUND stays beside its loads.
     - Sign-off run release-1.4 (slack, clocks, frozen clock_tree). Clock report on the changed layout
   * - E2
     - The plan did not say when fill is removed. With every start cell locked and fill in place, the cones in
       the register table and the BACKGROUND flops have no free site.
     - moderate
     - Fill is removed before legalization and placed again at the end. The frozen comparison leaves fill out.
     - Sign-off run release-1.4 (frozen placement, cells_moved)
   * - E3
     - Holding every other net while the change routes blocks pins of new cells under held wires, and nets so
       freed fall outside the rerouted bound.
     - moderate
     - Holding under dont_touch did not keep the wires in place in development trials. Release 1.4's first
       routing let the router move neighbours freely, the clock tree's among them, and the bound counted them.
       Held routing (``ECO_ROUTE = held``, not the default) holds every other net as fixed wiring. New cells
       keep off the tree's li1 and met1 wiring, and the signal nets that cross new cells there are freed and
       counted among the rerouted nets. A new cell under held clock wiring stops the stage.
     - Sign-off run release-1.4 (drc, frozen nets_rerouted); for held routing, the ECO stage's comparison of
       the unchanged nets with the start DEF and a whole sign-off run of its layout, all checks passing but
       the record check (records held-wires-1 and held-wires-2)
   * - E4
     - A missing changed register whose cone holds no new register (``read_data_q[12]``, REVISION) is not found
       by the script. ``read_data_q[15:13]`` did not change, and listing them copied three unchanged cones.
     - moderate
     - Only ``read_data_q[12]`` of the ID bits is listed. A missing register is found by sign-off's equivalence
       of the final netlist with the patched netlist. The register-by-register proof before placement that the
       reviewer asked for was not added.
     - Sign-off run release-1.4 (equiv, rtl)
   * - E5
     - A changed register could be a plain flop in one netlist and an enable flop in the other, which leaves a DE
       pin floating or missing.
     - moderate
     - The cone script stops when a changed register's kind of flop differs between the netlists. In this change
       all 27 match.
     - ECO stage log of release-1.4
   * - E6
     - An antenna diode on a dead net counted as a load, so the sweep kept its driver and left diodes floating.
     - minor
     - A diode is no load, and the diodes of a swept net are swept with it.
     - Sign-off run release-1.4 (structure, antenna)
   * - E7
     - The setup sum of the new paths was 1.45 ns, and 2.6 ns with the tree's spread, not under 2 ns.
     - minor
     - Figures corrected. The slack is still about 9.5 ns.
     - Sign-off run release-1.4 (slack)
   * - E8
     - Hold compares the earliest launch with the latest capture with OCV on the latency that the leaves do not
       share, about 0.35 ns at ff. A delay behind the mux would also slow the copied divider path.
     - moderate
     - Hold repair runs at both corners on the new cells. The new paths' worst setup and hold are in the release
       record.
     - Sign-off run release-1.4 (slack at ff and ss)
   * - E9
     - The plan did not say how the chain description follows chain 5 from 871 to 879 flops.
     - minor
     - The DEF holds no scan chain section, and the scan shift check traces the chains from the netlist.
     - Scan shift simulation on the changed layout (``make signoff``)

The reviewer also worked these cases and found that they held: a write to BACKGROUND while BUSY is refused and
keeps the value, and one in the cycle of START is served in the order accepted; BUSY falls only after the last
beat, so a frame never mixes two values; a core reset alone clears BACKGROUND, and the first access after it reads
0; an AXI reset alone keeps it; a tile with voxels of weight sum 0 and others gives each its own value; a swept
gate that is still read keeps its load and is not swept; a cone input reached through buffers keeps its polarity;
and the derived bounds add up from the plan's own figures. The testbench covers the first five with the cases
of ``+test=frames``, ``midframe``, ``misprogram``, ``core_reset`` and ``axi_reset`` of the patched bench.

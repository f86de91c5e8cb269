Release 1.5
===========

Release 1.5 is the block laid out whole from its RTL, with the background value merged, the AXI slave's
transfers and STATUS at a frame's end mended, placement repairing setup, and stage margins set from other runs.
One ``make signoff`` ran on a clean clone of commit ``6019351`` with an empty ``build/``, on four layout threads,
beside the folder of locked limits that sign-off's lock check compares. It started at 20:10:35 UTC, 48 minutes
after the first step of its session, and took 2,798 s (to 20:57 UTC). Sign-off gave SIGNOFF PASS of ``compounder`` with the lock
check passed, and renewed ``runs/signoff.csv``. Every own check passed but the layer capacitance, which stays in
``signoff/pending`` with the SRAM input slew. Because those two items are pending, ``signoff run --release`` was
not run.

The run rebuilt development run B (below) exactly: its placement DEF and its ECO stage's DEF equal that run's byte
for byte. The stage margins were set before this run from run signoff-3 and from development run A on the RTL
before the mend, and this run checked them.

The changes
-----------

The locked testbench's runs ``axi_reset`` and ``midframe`` failed on the earlier RTL (sign-off's bench check): a
write that the slave never accepted took effect after an AXI reset in cycle 4, and a STATUS read 6 ``clk``
cycles ahead of a frame's last beat showed neither BUSY nor FRAME_DONE.

- The AXI slave counted a ready that was high at an edge as a transfer. A master drops its valids at an AXI
  reset, two edges before the slave's synchronized reset arrives, so the slave latched the free buses and sent
  them to the register table. A transfer now needs the valid registered at the ready's edge. The valids stay
  registered at the pins, so each transfer is known one ``axi_clk`` cycle later, and a response comes one cycle
  later than before (at most 9 cycles after the handshake in the bench, against 8).
- The sequencer dropped ``frame_busy`` on the edge that registers its done pulse, and the register table set
  FRAME_DONE and counted FRAME_COUNT on the next. STATUS's BUSY now holds through the pulse, so the three change
  in one ``clk`` cycle.
- Placement repaired no setup, so its worst path was logic at synthesis sizes, and its figure did not foretell
  the final (one placement gave finals of +1.282 and +1.752 ns). It now repairs setup to 1.2 ns, the target of the
  route stage and of the ECO stage's first round.

Stage margins
-------------

Each margin was set before this run from two other runs: run signoff-3, and a development run of this flow on the
RTL before the mend (placement +1.905, tree +1.332, global route +1.708 ns, final +1.727 ns on the ECO stage's
extraction). Placement times ideal clocks, so its margin stands for the tree's skew and derate, from the
development run alone, as placement repaired no setup in signoff-3. The tree's and the global route's are the
mean of stage less final over both runs, plus 0.2 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - margin (ns)
     - stage slack before and after it (ns)
     - under sign-off's +1.787 ns (within 0.4)
   * - placement
     - 0.38
     - +1.793, +1.413
     - 0.374
   * - clock tree
     - -0.10
     - +1.651, +1.751
     - 0.036
   * - global route, after its repair
     - 0.17
     - +1.703, +1.533
     - 0.254

Three development runs went as far as the ECO stage before this run, side by side on four threads each. Their
figures are the stages' own slack before any margin, and the ECO stage's on its extraction:

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - tree
     - global route
     - ECO stage, setup and hold (ff)
     - core registers' mean after the ECO stage
   * - A: placement repair, RTL before the mend
     - +1.905
     - +1.332
     - +1.708
     - +1.727, +0.112
     - 2.957 ns
   * - B: placement repair, this run's RTL (commit ``6019351``'s flow)
     - +1.793
     - +1.651
     - +1.703
     - +1.788, +0.100
     - 2.982 ns
   * - C: no placement repair, this run's RTL
     - +0.781
     - +1.581
     - +1.491
     - +1.604, +0.108
     - 2.969 ns

Run A set the margins. Run B is this run's layout. Its stage figures were printed beside run A's while the
margins were set and were not used, and its ECO stage's figure was read only after the margins were committed.
Run C shows that placement's repair leaves the tree's mean where it was without it.

Every stage lies within the window, placement by 0.026 ns. The tree stage read 0.319 ns higher than in the
development run, and placement 0.112 ns lower, so two runs do not yet show how far each figure moves.

Verdict
-------

Sign-off's summary line::

  figures: bench_cycles=23378 bench_updates_per_cycle=1.752 synth_cells=28102 die_area_um2=7.303e+06
    core_area_um2=7.1847e+06 cell_area_um2=4.7244e+05 wire_length_um=3.6038e+06 power_mw=126.28 period_ns=12.5
    setup_slack_ns=1.7872 hold_slack_ns=0.099585 timed_endpoints=38782 exceptions=4 excepted_endpoints=5400
    max_delays_ns=52.5
  SIGNOFF PASS compounder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The summary of ``make signoff``::

  signoff: pass (SIGNOFF PASS compounder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record)
  check-scan-shift: pass
  check-xprop: pass
  check-clocks: pass
  check-layer-rc: fail
  check-stage-margins: pass
  check-views: pass
  compounder sign-off and own checks: 6 passed, 1 failed

Figures
-------

Clock figures are the clock report's at ss on sign-off's extraction, and its power on sign-off's typical
extraction with the workload's activity.

.. list-table::
   :header-rows: 1

   * - figure
     - run signoff-3, ``d941e38``
     - this run, ``6019351``
   * - core registers' mean clock arrival (bound 3.0 ns)
     - 2.860 ns
     - 2.979 ns
   * - core registers' arrival spread (bound 0.5 ns)
     - 0.407 ns (2.661 to 3.068)
     - 0.389 ns (2.768 to 3.157)
   * - core tree levels at register pins (at most 10, mean 9)
     - 6 to 8, mean 6.68
     - 7 to 10, mean 7.65
   * - crossing registers, ss and ff (within 0.1 ns)
     - 0.072 ns, 0.056 ns
     - 0.078 ns, 0.050 ns
   * - SRAM clock pin slew at ss (at most 0.15 ns), other SRAM inputs
     - 0.091 ns, 0.135 ns
     - 0.094 ns, 0.127 ns
   * - clock network power (bound 10.4 mW): register pins, wire, tree cells
     - 9.514 mW: 2.032, 3.660, 3.821
     - 9.549 mW: 2.030, 3.595, 3.924
   * - sign-off's clock skew, port registers from the mean, clock pin slew at typical
     - 0.388 ns, 0.137 ns, 141.7 ps
     - 0.371 ns, 0.153 ns, 146.1 ps
   * - setup, func, ss
     - +1.7522 ns
     - +1.7872 ns
   * - hold, worst (ff)
     - +0.0898 ns
     - +0.0996 ns
   * - power on the workload
     - 126.02 mW
     - 126.28 mW
   * - signal and clock wire
     - 3,518,755 um
     - 3,603,818 um
   * - synthesized cells, placed cells, cell area
     - 28,055, 43,331, 468,710 um2
     - 28,102, 44,651, 472,437 um2
   * - clock buffers and inverters of both trees, core clock wire
     - 720, 187.8 mm
     - 735, 183.0 mm
   * - stage slack under the final: placement, clock tree, global route (within 0.4 ns)
     - 0.187, 0.204, 0.201 ns (margins fitted to that run)
     - 0.374, 0.036, 0.254 ns
   * - layer capacitance, share within 15% (met3, met4 medians)
     - 78.5% (-5.1%, -10.2%)
     - 80.3% (-4.8%, -9.4%)

The mean arrival lies 0.021 ns under its bound. The tree is one to two levels deeper than in signoff-3: the core
registers stand at levels 7 to 10, and 135 of them at level 10, behind the delay buffers of the balance. By
direction, the core registers that send to ``axi_clk`` stand 0.083 ns before the AXI registers' mean at ss, and
those that receive from it 0.061 ns after it at ff. The outline follows the synthesized area, so the die grew to
3,309.75 x 2,206.5 um. Static IR drop is 0.36% (6.48 mV) on the worst rail.

Worst paths
-----------

From sign-off's slack check of ``func``:

.. list-table::
   :header-rows: 1

   * - check
     - start
     - end
     - slack
   * - setup, ss_100C_1v60
     - ``src_data[54]`` (input)
     - ``u_source_port.main_data[54]``
     - +1.7872 ns
   * - hold, ff_n40C_1v95
     - ``g_lane[1].u_corner_select.lane_weight[2]``
     - ``g_lane[1].u_interp_lane.weight_pipe[2]``
     - +0.0996 ns
   * - recovery, ss_100C_1v60
     - ``u_reg_table.reset_delay[3]``
     - ``u_bank_fetch3.read_q`` (reset pin)
     - +3.6536 ns

Latest and earliest registers
-----------------------------

From the clock report, each cell's output arrival at ss::

  latest flop  g_lane[1].u_corner_select.lane_frac[28]$_DFF_P_/CLK at 3.157 ns, 9 stages
  1  core_clock_root_buffer          clkinv_16  (1545, 15)      0.440
  2  core_clock_top_1_buffer         clkinv_16  (1923, 1144)    0.869
  3  clock_balance_3                 clkbuf_2   (1917, 1146)    1.099
  4  clock_balance_23                clkbuf_8   (1920, 1149)    1.389
  5  core_clock_quad_3_buffer        clkinv_16  (1923, 1146)    1.600
  6  clock_balance_43                clkbuf_2   (1921, 1239)    1.936
  7  core_clock_branch_26_buffer     clkinv_8   (1923, 1242)    2.184
  8  core_clock_mid_86_buffer        clkbuf_8   (1777, 1242)    2.686
  9  core_clock_leaf_411_buffer      clkbuf_8   (1717, 1187)    3.147, 24 loads

  earliest flop u_bank_fetch3.g_slot[0].word[17]$_DFF_P_/CLK at 2.768 ns, 7 stages
  1  core_clock_root_buffer          clkinv_16  (1545, 15)      0.440
  2  core_clock_top_2_buffer         clkinv_16  (2116, 1078)    1.003
  3  core_clock_quad_4_buffer        clkinv_16  (2202, 1081)    1.388
  4  clock_balance_26                clkbuf_2   (2444, 662)     1.812
  5  core_clock_branch_24_buffer     clkinv_8   (2448, 662)     1.989
  6  u_bank_fetch3.g_slot[0].u_slot_gate.u_cell  sdlclkp_4  (2595, 526)  2.407
  7  core_clock_leaf_235_buffer      clkbuf_8   (2648, 554)     2.765, 16 loads

The latest register is reached through three delay buffers that the balance put on quad 3's way, two of them
ahead of the quad buffer itself. ``runs/clock-tree.png`` and ``runs/compounder.png`` are drawn from this run's
layout.

Hand-off views
--------------

The insertion delay in this run's views, read from their clock-tree path tables at a 0.1 ns input slew, rising:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, min to max (ns)
     - ``axi_clk``, min to max (ns)
   * - ss_100C_1v60
     - 2.450 to 2.892
     - 2.793 to 2.841
   * - tt_025C_1v80
     - 1.367 to 1.629
     - 1.535 to 1.562
   * - ff_n40C_1v95
     - 0.923 to 1.111
     - 1.021 to 1.040

Own checks
----------

- Scan shift: pass. Nine chains, 7,124 scan flops, the two reset synchronizers' first stages outside them.
- Four-state reset run: pass, 2,232 core cycles.
- Clock report: pass, figures above.
- Layer capacitance: fail, 80.3% of 10,559 nets within 15%, met4's median -9.4%. Met3's median (-4.8%) is back
  within 5%. It stays in ``signoff/pending``.
- Stage margins: pass, figures above.
- Views loaded alone: pass. The netlist's worst setup and every port group's within 0.3 ps of sign-off's.

Run times
---------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis, floorplan, placement
     - 21 s, 1 s, 15 s
   * - clock tree, route
     - 18 s, 196 s
   * - ECO stage (two balance rounds and two repair rounds, each routed and extracted)
     - 496 s
   * - GDS and picture, hand-off views
     - 35 s, about 130 s
   * - sign-off of ``compounder``
     - 1,723 s (20:25:54 to 20:54:37 UTC), DRC last
   * - own checks
     - 156 s
   * - whole run
     - 2,798 s

This machine ran the same flow about 2.5 times faster than the one of run signoff-3.

Not run
-------

``signoff run --release`` was not run, because ``layer_rc`` and ``sram_pin_slew`` stay in ``signoff/pending``.
The throughput of the 20/20 steering case was not measured as updates per cycle in this run. Its bench frame
took 14,033 cycles against 13,957 in run signoff-3.

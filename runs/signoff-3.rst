Whole run of the balanced core tree, run signoff-3
==================================================

One ``make signoff`` ran on a clean clone of commit ``d941e38`` (design 12 of record clock-tree-3) with an empty
``build/``, on four layout threads. It started at 09:19:56 UTC, 49 minutes after the first step of its session,
and took 7,212 s. Sign-off gave SIGNOFF PASS of ``compounder`` and renewed ``runs/signoff.csv``, and every own
check passed but the layer capacitance, which stays in ``signoff/pending``. Every bound of the core tree is met.

The run is not release 1.5. The clone stood apart from the folder of locked limits, so sign-off's lock check
found nothing to compare and reported not applicable. ``signoff lock`` in the development checkout on the same
commit passed (9 locked files unchanged, no pending row off the locked list), but that is not the whole run's
lock check. The release run is one more ``make signoff`` of the same kind with the checkout beside the locked
limits.

The run rebuilt design 12's trial exactly: the placement DEF equals that of the trials' start, and the ECO
stage's DEF equals the trial's byte for byte.

Verdict
-------

Sign-off's summary line::

  figures: bench_cycles=23376 bench_updates_per_cycle=1.752 synth_cells=28055 die_area_um2=7.3005e+06
    core_area_um2=7.1837e+06 cell_area_um2=4.6871e+05 wire_length_um=3.5188e+06 power_mw=126.02 period_ns=12.5
    setup_slack_ns=1.7522 hold_slack_ns=0.089762 timed_endpoints=38770 exceptions=4 excepted_endpoints=5396
    max_delays_ns=52.5
  SIGNOFF PASS compounder: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The summary of ``make signoff``::

  signoff: pass (SIGNOFF PASS compounder: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record)
  check-scan-shift: pass
  check-xprop: pass
  check-clocks: pass
  check-layer-rc: fail
  check-stage-margins: pass
  check-views: pass
  compounder sign-off and own checks: 6 passed, 1 failed

Figures
-------

Release 1.4 is the changed layout of configuration ``compounder_background`` (record release-1.4), and
``8ef00f4`` the second whole run of record clock-tree-2. Clock figures are the clock report's at ss on
sign-off's extraction, and its power on sign-off's typical extraction with the workload's activity.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - ``8ef00f4``
     - ``d941e38``, this run
   * - core registers' mean clock arrival (bound 3.0 ns)
     - 2.960 ns
     - 2.885 ns
     - 2.860 ns
   * - core registers' arrival spread (bound 0.5 ns)
     - 1.203 ns, missed
     - 0.430 ns (2.650 to 3.080)
     - 0.407 ns (2.661 to 3.068)
   * - core tree levels at register pins (at most 10, mean 9)
     - 6
     - 6 to 9, mean 7.29
     - 6 to 8, mean 6.68
   * - crossing registers, ss and ff (within 0.1 ns)
     - 0.028 ns, 0.089 ns
     - 0.043 ns, 0.063 ns
     - 0.072 ns, 0.056 ns
   * - SRAM clock pin slew at ss (at most 0.15 ns), other SRAM inputs
     - 0.090 ns, 0.128 ns
     - 0.091 ns, 0.123 ns
     - 0.091 ns, 0.135 ns
   * - clock network power (bound 10.4 mW): register pins, wire, tree cells
     - 10.146 mW
     - 10.648 mW, missed: 2.032, 3.673, 4.943
     - 9.514 mW: 2.032, 3.660, 3.821
   * - sign-off's clock skew, port registers from the mean, clock pin slew at typical
     - 1.098 ns, 0.417 ns, 143 ps
     - 0.409 ns, 0.160 ns, 139.6 ps
     - 0.388 ns, 0.137 ns, 141.7 ps
   * - setup, func, ss
     - +1.0102 ns
     - +1.2816 ns
     - +1.7522 ns
   * - hold, worst (ff)
     - +0.1150 ns
     - +0.1207 ns
     - +0.0898 ns
   * - power on the workload
     - 126.74 mW
     - 126.98 mW
     - 126.02 mW
   * - signal and clock wire
     - 3,565,535 um
     - about 3,522,200 um
     - 3,518,755 um
   * - synthesized cells, placed cells, cell area
     - 28,055, 43,955, 471,202 um2
     - 28,055, 43,222, 466,516 um2
     - 28,055, 43,331, 468,710 um2
   * - clock buffers and inverters of both trees, core clock wire
     - 716, 186.7 mm
     - 737, 188.9 mm
     - 720, 187.8 mm
   * - stage slack under the final: placement, clock tree, global route (within 0.4 ns)
     - not run (release 1.3: 0.207, 0.173, 0.183 ns)
     - 0.717, 0.215, 0.817 ns, missed
     - 0.187, 0.204, 0.201 ns
   * - layer capacitance, share within 15% (met3, met4 medians)
     - 80.1% (-3.9%, -9.1%)
     - 79.2% (met4 -10.1%)
     - 78.5% (-5.1%, -10.2%)

The crossing's figure is the mean of both directions' registers. By direction, the core registers that send to
``axi_clk`` stand 0.158 ns before the AXI registers' mean at ss, and those that receive from it 0.093 ns after
it at ff. Static IR drop is 0.36% (6.47 mV) on the worst rail, as in release 1.4.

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
     - ``src_data[28]`` (input)
     - ``u_source_port.main_data[28]``
     - +1.7522 ns
   * - hold, ff_n40C_1v95
     - ``g_lane[1].u_interp_lane.frac_z[4]``
     - ``g_lane[1].u_interp_lane.frac_z[14]``
     - +0.0898 ns
   * - recovery, ss_100C_1v60
     - ``u_reg_table.reset_delay[3]``
     - ``u_loader.bank_wr_en[1]`` (reset pin)
     - +2.8385 ns

The source port's worst input path gained 0.74 ns on release 1.4, because its capture registers no longer stand
early against the mean from which the input delay counts, and the route stage's repair to 1.2 ns took the
reset nets' recovery paths from +0.715 ns to over +2.8 ns.

Latest and earliest registers
-----------------------------

From the clock report, each cell's output arrival at ss:

::

  latest flop  u_sequencer.next_fp_low[23]$_DFFE_PP_/CLK at 3.068 ns, 7 stages
  1  core_clock_root_buffer          clkinv_16  (1545, 15)      0.426
  2  core_clock_top_0_buffer         clkinv_16  (1545, 755)     0.945
  3  clock_balance_12                clkbuf_2   (1996, 1166)    1.343
  4  u_sequencer.u_unit_gate.u_cell  sdlclkp_4  (2002, 1168)    1.670
  5  core_clock_branch_0_buffer      clkbuf_16  (2002, 1166)    2.094
  6  core_clock_mid_2_buffer         clkbuf_8   (1839, 1307)    2.608
  7  core_clock_leaf_15_buffer       clkbuf_16  (1822, 1359)    3.046, 23 loads

  earliest flop u_accumulator.read_word[52]$_DFF_P_/CLK at 2.661 ns, 7 stages
  1  core_clock_root_buffer          clkinv_16  (1545, 15)      0.426
  2  core_clock_top_1_buffer         clkinv_16  (2088, 1117)    1.005
  3  core_clock_quad_4_buffer        clkinv_16  (2655, 1111)    1.395
  4  core_clock_branch_25_buffer     clkinv_8   (2982, 1103)    1.835
  5  clock_balance_19                clkbuf_2   (2981, 1100)    2.110
  6  core_clock_mid_78_buffer        clkbuf_4   (2983, 1100)    2.355
  7  core_clock_leaf_386_buffer      clkbuf_8   (2972, 1100)    2.659, 4 loads

The latest register is reached through a delay buffer that the ECO stage's first balance round put ahead of the
sequencer's clock gate, when that subtree was early (record clock-tree-3). The earliest is a four-register leaf
east of the accumulation banks whose subtree took one delay buffer.

``runs/clock-tree.png`` and ``runs/compounder.png`` are drawn from this run's layout.

Hand-off views
--------------

The insertion delay in this run's views, read from their clock-tree path tables at a 0.1 ns input slew, rising:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, min to max (ns)
     - ``axi_clk``, min to max (ns)
     - release 1.4, ``clk`` and ``axi_clk``
   * - ss_100C_1v60
     - 2.205 to 2.808
     - 2.751 to 2.792
     - 1.816 to 2.959, 3.058 to 3.102
   * - tt_025C_1v80
     - 1.284 to 1.623
     - 1.514 to 1.537
     - 1.014 to 1.723, 1.676 to 1.701
   * - ff_n40C_1v95
     - 0.880 to 1.124
     - 1.008 to 1.023
     - 0.680 to 1.154, 1.113 to 1.130

Own checks
----------

- Scan shift: pass. Nine chains, 7,122 scan flops, the two reset synchronizers' first stages outside them.
- Four-state reset run: pass.
- Clock report: pass, figures above.
- Layer capacitance: fail, 78.5% of 10,115 nets within 15%, met3 -5.1% and met4 -10.2%. Met3's median is now
  also beyond 5% (-3.9% in release 1.4). It stays in ``signoff/pending``.
- Stage margins: pass, placement 1.565, clock tree 1.548 and global route 1.551 ns after their margins against
  sign-off's 1.752 ns.
- Views loaded alone: pass. The netlist's worst setup and every port group's within 0.8 ps of sign-off's.

Run times
---------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis, floorplan, placement
     - 51 s, 3 s, 24 s
   * - clock tree, route
     - 41 s, 535 s
   * - ECO stage (two balance rounds and two repair rounds, each routed and extracted)
     - 1,843 s
   * - GDS and picture, hand-off views
     - 79 s, about 270 s
   * - sign-off of ``compounder``
     - about 3,880 s (10:08 to 11:13 UTC), DRC last
   * - own checks
     - about 600 s
   * - whole run
     - 7,212 s

Not run
-------

``signoff run --release`` was not run, because ``layer_rc`` and ``sram_pin_slew`` stay in ``signoff/pending``.

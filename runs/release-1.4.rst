Release 1.4
===========

Release 1.4 is release 1.3's routed block with one functional engineering change, the background value for
voxels of weight sum 0 and ID's REVISION (*Interface*, Registers; *Specification*, Engineering changes). One
``make signoff`` ran on a clean checkout of commit ``5931214`` with an empty ``build/``, on four layout threads,
beside the folder of locked limits that sign-off's lock check compares. It started at 15:18:42 UTC, 56 minutes
after the first step of its session, and took 6,560 s (to 17:08 UTC). It rebuilt release 1.3's final database
from the frozen scripts, checked its DEF against release 1.3's digest, applied the change, signed off the change's
configuration ``compounder_background`` and ran the project's own checks on the changed layout. This commit is
release 1.4. No tag marks it. The block is not signed off as a release, because two own checks fail, as in
release 1.3: the layer capacitance check and the clock report's bound on the core tree's spread.

An earlier run of the same kind, on commit ``151f3c8`` in an earlier session and started 2 h 49 min into it,
ended in SIGNOFF FAIL on parasitics, power and IR drop. The ECO stage had created the copied cells and nets with
their brackets unescaped (``g_normalizer[0].u_normalizer.eco_1199``), while the database holds the start
netlist's names escaped (``g_normalizer\[0\]...``). The DEF then named them in a form that the netlist does not
use, and sign-off's extraction left 602 loaded nets with no or partial parasitics, the three clock leaves that
took the new flops among them. Commit ``5931214`` creates every new cell and net in the escaped form. That
commit is not a release.

Start database
--------------

::

  sha256sum --check eco/background/start.sha256
  build/eco/compounder.def: OK

The digest in ``eco/background/start.sha256`` (``fa347ac3...896eb8``) is that of release 1.3's final DEF, so the
frozen scripts rebuilt it bit for bit before the change was applied.

The change
----------

The patches, as ``git apply --numstat`` counts them (312 lines in all, which ``eco/apply_patch.py`` prints):

.. list-table::
   :header-rows: 1

   * - patch
     - file
     - lines added
     - lines removed
   * - ``rtl.patch``
     - ``rtl/reg_table.sv``, ``rtl/normalizer.sv``, ``rtl/compounder.sv``
     - 21, 2, 4
     - 4, 1, 1
   * - ``tb.patch``
     - ``tb/compounder_harness.sv``, ``tb/compounder_bench_pkg.sv``
     - 125, 24
     - 26, 5
   * - ``model.patch``
     - ``model/compounder_model.py``, ``model/test_model.py``
     - 8, 54
     - 4, 2
   * - ``checks.patch``
     - ``checks/xprop.sv``
     - 29
     - 2

The patched RTL synthesized to 28,055 cells (27,957 for release 1.3). The cone script found 27 changed and 8 new
registers, 579 cells in their cones, 599 inner nets and 162 cone inputs. The ECO stage
(``build/background/eco/change.txt`` and its log):

.. list-table::
   :header-rows: 1

   * - figure
     - count
   * - cone cells copied
     - 579, of which 561 remain after repair
   * - new flops (``sdfrtp``, the scan twins of the synthesized cells, six of size 1 and two of size 2 after repair)
     - 8, on ``core_clock_leaf_488``, ``_496`` and ``_497``, with the reset net of ``u_output_packer.slot[1]``
   * - start cells swept (the old cones of the changed registers)
     - 430
   * - cells added, as sign-off counts them
     - 884 (561 cone copies, 8 flops, 150 rebuffers, 140 slew buffers and 25 remapped cells from repair); the
       stage's own list also holds 12 antenna diodes
   * - start cells resized or moved
     - 0 and 0; repair resized only new cells
   * - nets rerouted, as sign-off counts them
     - 3,550 (1,129 new or changed nets, the rest moved by the router as neighbours)
   * - scan chain 5
     - 871 to 879 flops; the new flops stand ahead of ``u_accumulator.read_word[18]``

Sign-off's frozen check against release 1.3's DEF: ports, pins, pin order, outline, placement and clock tree 0
changes each; the placement exceptions allow the 430 swept cells and the clock tree's the 8 new sinks, and every
name in the exception list matches a change. The change's goals: ``cells_moved`` 0 (at most 0),
``cells_added`` 884 (at most 950), ``nets_rerouted`` 3,550 (at most 4,000).

The router moved the wires of 79 clock nets of the core tree as neighbours of the changed nets (DEF routes
compared net by net with release 1.3's): the top net, 2 quad, 8 branch, 29 mid and 39 leaf nets, among them
``core_clock_branch_30`` and ``_31`` over the new flops. Its cells,
places and connections stand as frozen, which is what the frozen check compares. Their wire moved, and with it
the latest arrival (below).

The stage's global router warned twice that the pins of 35 nets had left their global routes (GRT-1345, first
``_0168_``) after repair resized new cells. Those nets were routed again in detail, and sign-off's routing, LVS
and parasitics checks pass on them. The stage's hold repair found no violation to mend either time (RSZ-0033). Its first report, right after
placement, read hold at -0.278 ns at fast, but it comes before the script estimates any parasitics of the new
nets, and after the first repair the stage read +0.117 ns.

Run times
---------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - release 1.3's flow, synthesis to its timing ECO
     - about 1,480 s (route 575 s, timing ECO 788 s)
   * - synthesis of the patched copy
     - 48 s
   * - the change on the routed database (``flow/lib/functional_eco.tcl``)
     - 385 s, of which detailed routing 320 s; the script counts 380 s from the start database to the routed
       change
   * - GDS and picture, hand-off views
     - 81 s, about 250 s
   * - sign-off of ``compounder_background``
     - about 3,930 s (15:57 to 17:03 UTC); its checks run side by side, and DRC finished last
   * - own checks
     - about 320 s
   * - whole run
     - 6,560 s

Verdict
-------

Sign-off's summary line::

  PASS  lvs          10 of 10 items passed, 2272 s
  PASS  drc          3 of 3 items passed, 3930 s
  PASS  goals        6 of 6 items passed, 0 s
  figures: bench_cycles=23376 bench_updates_per_cycle=1.752 synth_cells=28055 die_area_um2=7.3006e+06
    core_area_um2=7.1837e+06 cell_area_um2=4.712e+05 wire_length_um=3.5655e+06 power_mw=126.74 period_ns=12.5
    setup_slack_ns=1.0102 hold_slack_ns=0.11502 timed_endpoints=38770 exceptions=4 excepted_endpoints=5396
    max_delays_ns=52.5
  SIGNOFF PASS compounder_background: 30 passed; not applicable: rebuilt, levels, faults, record

Lock and frozen are among the 30. The run renewed ``runs/signoff.csv`` (``--record``), which now holds the
change's figures beside release 1.3's. The summary of ``make signoff``::

  signoff: pass (SIGNOFF PASS compounder_background: 30 passed; not applicable: rebuilt, levels, faults, record)
  check-scan-shift: pass
  check-xprop: pass
  check-clocks: fail
  check-layer-rc: fail
  check-views: pass
  compounder_background sign-off and own checks: 4 passed, 2 failed

Equivalence: the final netlist equals the patched RTL's netlist in full (107 outputs, 7,124 registers' next
states, clocks and resets, 590 macro inputs, with ``scan_en`` at 0 and the scan outputs left out). Against the
patched RTL every output, clock, reset and macro input and 6,998 of 7,124 registers are proved, and 126 compare
points (lane 0's linear-interpolation results, as in release 1.3) rest on 64 random runs of 20,000 cycles. The
patched testbench passed its 12 runs on the RTL and the synthesized and final netlists (gatesim, four starts
each). Coverage 99.8% of lines and 99.7% of branches; mutants 96.7% of all (29 of 30) and 100% of control.

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup, func, ss
     - +1.0145 ns
     - +1.0102 ns
   * - hold, worst, ff
     - +0.11502 ns
     - +0.11502 ns
   * - power on the workload (clock)
     - 126.47 mW (10.116)
     - 126.74 mW (10.146)
   * - static IR drop, worst rail
     - 0.36%, 6.46 mV
     - 0.36%, 6.46 mV
   * - signal and clock wire
     - 3,495,923 um
     - 3,565,535 um
   * - synthesized cells, placed cells
     - 27,957, 43,489
     - 28,055, 43,955
   * - cell area
     - 467,531 um2
     - 471,202 um2
   * - timed endpoints
     - 38,722
     - 38,770
   * - core flops' mean clock arrival, ss (bound 3.0 ns)
     - 2.956 ns
     - 2.960 ns
   * - core flops' arrival spread, ss (bound 0.5 ns)
     - 1.152 ns (2.325 to 3.477)
     - 1.203 ns (2.324 to 3.527), **missed**
   * - core tree levels
     - 6
     - 6
   * - crossing offset, ss and ff (bound 0.1 ns)
     - 0.011 ns; 0.077 ns at ff (measured on a rebuild of release 1.3 that equals its DEF)
     - 0.028 ns; 0.089 ns at ff
   * - SRAM clock pin slew, other SRAM inputs
     - 0.090 ns, 0.128 ns
     - 0.090 ns, 0.128 ns
   * - clock network power (bound 10.4 mW)
     - 10.116 mW
     - 10.146 mW
   * - clock buffers and inverters, clock wire
     - 716, 188.4 mm
     - 716, 188.5 mm
   * - sign-off's port registers from the mean at ss, clock pin slew at typical
     - 0.386 ns, 143 ps
     - 0.417 ns, 143 ps
   * - layer capacitance, share within 15% (met4 median)
     - 81.0% (-8.8%)
     - 80.1% (-9.1%); 234 new nets have no estimate and are left out

The wire grew by 69.6 mm (2.0%), more than the change's own nets need: the router's detours round the cells of
the change and the neighbours it moved. The latest core flop is now ``u_accumulator.acc_wr_data[9]`` at 3.527 ns,
behind ``core_clock_branch_31``, whose wire the router moved (3.477 ns in release 1.3, on the same branch).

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
     - ``src_data[25]`` (input, 8.1 ns external delay)
     - ``u_source_port.main_data[25]``
     - +1.0102 ns
   * - hold, ff_n40C_1v95
     - ``s_axil_awaddr[5]`` (input)
     - ``u_axi_slave.awaddr_q[5]``
     - +0.1150 ns
   * - recovery, ss_100C_1v60
     - ``u_reg_table.reset_delay[3]``
     - ``u_reg_table.background[0]`` (reset pin)
     - +2.3663 ns

The change's paths, from ``make eco-new-paths`` at commit ``c6cdad5`` on this run's layout and sign-off's ss and
ff extraction, one corner a session; its block-wide worst equals sign-off's::

  paths, ss                         slack ns  start -> end
  block setup                           1.0102  src_data[25] -> u_source_port.main_data[25]$_DFFE_PP_/D
  through added cells, setup            1.0854  g_normalizer[1].u_normalizer.divisor_2[3]$_DFF_P_/Q -> g_normalizer[1].u_normalizer.voxel[0]$_DFF_P_/D
  from added flops, setup               7.8137  u_reg_table.background[3]$_DFFE_PN0P_/Q -> u_reg_table.read_data_q[3]$_DFFE_PP_/D
  into added flops, setup               2.3663  u_reg_table.reset_delay[3]$_DFF_P_/Q -> u_reg_table.background[0]$_DFFE_PN0P_/RESET_B
  paths, ff                         slack ns  start -> end
  block hold                            0.1150  s_axil_awaddr[5] -> u_axi_slave.awaddr_q[5]$_DFFE_PP_/D
  through added cells, hold             0.2386  u_reg_table.background[1]$_DFFE_PN0P_/Q -> u_reg_table.background[2]$_DFFE_PN0P_/SCD
  from added flops, hold                0.2386  u_reg_table.background[1]$_DFFE_PN0P_/Q -> u_reg_table.background[2]$_DFFE_PN0P_/SCD
  into added flops, hold                0.2386  u_reg_table.background[1]$_DFFE_PN0P_/Q -> u_reg_table.background[2]$_DFFE_PN0P_/SCD

The worst setup through the change is the copied last stage of lane 1's divider into its output register
(+1.085 ns), 0.075 ns above the block's worst. BACKGROUND's own paths have 7.8 ns of setup slack at least, and
their worst hold is the scan path between two new flops (+0.239 ns at ff).

Own checks on the changed layout
--------------------------------

- Scan shift (``make check-scan-shift``): pass. Nine chains, chain 5 at 879 flops, every bit out as shifted in;
  7,122 scan flops, 2 flops outside the chains (the reset synchronizers' first stages).
- Four-state reset run (``make check-xprop``, patched bench): pass, with BACKGROUND read known after each reset.
- Clock report (``make check-clocks``): fail on the spread, 1.203 ns against 0.5 ns (``signoff/pending``,
  clock_spread). Every other bound met, the crossing at ff included (0.089 ns).
- Layer capacitance (``make check-layer-rc``): fail, 80.1% within 15% and met4's median -9.1% (``signoff/pending``,
  layer_rc). The check holds the changed layout to the estimate of release 1.3's global routes, which the change
  left in place.
- Views loaded alone (``make check-views``): pass. 262 LEF and Liberty pins, the netlist's worst setup and every
  port group's within 1.5 ps of sign-off's, every GDS label on its pin.

Hand-off views
--------------

The views in ``build/background/views`` carry this insertion delay, read from their clock-tree path tables at a
0.1 ns input slew, rising, against release 1.3's (*Integration*, Clocks):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, min to max (ns)
     - ``axi_clk``, min to max (ns)
     - release 1.3, ``clk``
   * - ss_100C_1v60
     - 1.816 to 2.959
     - 3.058 to 3.102
     - 1.816 to 2.912
   * - tt_025C_1v80
     - 1.014 to 1.723
     - 1.676 to 1.701
     - 1.014 to 1.694
   * - ff_n40C_1v95
     - 0.680 to 1.172
     - 1.113 to 1.130
     - 0.680 to 1.154

Only the latest ``clk`` arrival moved, by the branch wire that the router moved. ``axi_clk`` is unchanged.

Release 1.3's testbench on the patched RTL
------------------------------------------

``make eco-locked-bench`` at commit ``821b207`` on this run's build ran the testbench and model as locked, on the
RTL with ``rtl.patch`` alone, through sign-off's bench check. Eight runs pass. Four fail, each first at an ID read
that returns REVISION 1, which is where the interface changed:

.. list-table::
   :header-rows: 1

   * - run
     - first failure
   * - regs
     - 1,407.2 ns: read of 0x018 after reset returned ``0000125c``, expected ``0000025c``
   * - core_reset
     - 59,432.2 ns: read of 0x018 after a core reset returned ``0000125c``
   * - axi_reset
     - 133,357.2 ns: read of 0x018 after an AXI reset returned ``0000125c``
   * - both_resets
     - 16,957.2 ns: ID read in the first cycle after both resets returned ``0000125c``

The bench stops a run at its first failure, so this run does not show the 0x01C accesses that ``regs`` reaches
later. *Verification plan*, section Background change, gives them from an earlier run.

Mutants of the new logic
------------------------

Sign-off's draw of 30 mutants on the patched RTL put none on the new lines. Its one survivor is the AXI slave's
held write data, as in release 1.3 (*Verification plan*). ``make eco-mutants`` at commit ``14af9b5`` on this
run's build put thirteen mutants of the new logic (``tests/cases/background_mutants``) each through sign-off's
bench check, and the patched testbench caught all 13:

.. list-table::
   :header-rows: 1

   * - mutant
     - runs failing
     - first
   * - 01, BACKGROUND's address never decoded
     - 9 of 12
     - regs: 0x01C answered SLVERR
   * - 02, reset value 0x01
     - 4
     - regs: 0x01C after reset read 1
   * - 03, a write taken while BUSY
     - 3
     - frames: a voxel at the new value mid-frame
   * - 04, no TABLE_REFUSED for BACKGROUND
     - 3
     - frames: refused write ended OKAY
   * - 05, byte strobe ignored
     - 1
     - regs: write with strobes 0000 changed the value
   * - 06, read bit 0 at 0
     - 1
     - regs: read-back after strobe 0001
   * - 07, REVISION 0
     - 4
     - regs: ID read
   * - 08, 0x01C on the unmapped list
     - 9
     - regs: SLVERR
   * - 09, no core reset of BACKGROUND
     - 2
     - core_reset: read in the first cycle after the reset
   * - 10, weight sum 0 gives 0
     - 6
     - backpressure: voxel beat
   * - 11, weight-sum-0 flag one stage early
     - 7
     - backpressure: voxel beat
   * - 12, lane 1 gets 0
     - 6
     - backpressure: voxel beat
   * - 13, read bit 8 set
     - 6
     - regs: read after reset

CI
--

``.ci/run`` on a fresh clone of ``504e506`` (the record commit) with an empty ``HOME`` passed in 512 s
(``ci: 8 passed, 0 failed``), the change's ``lock,design,bench`` on its patched copy among the steps (lock not
applicable there, since a fresh clone has no locked folder beside it). It had also passed on the release commit
``5931214`` in 562 s.

Not run
-------

``signoff run --release`` was not run, because three own items stay open in ``signoff/pending``: the layer
capacitance target, the SRAM input slew and the clock tree's spread.

# clock trees
# Each level is {name master size span load}: a driver for each group of at most size loads within span um
# (half perimeter) and load pF (pins and estimated wire), from the leaves up. The root, top, quad and branch
# levels are inverters and the mid and leaf levels buffers, so every register and every clock gate sees the
# clock uninverted. A span or load of 100000 or 10 bounds nothing.
set clock_root_buffer sky130_fd_sc_hd__clkinv_16
set clock_axi_root_buffer sky130_fd_sc_hd__clkbuf_16
# The root stands clock_root_offset um above the clk pin (pin) or above the top edge of the south macro row
# (band), at the pin's x. At the band end of the channel, the port's driver took 510 um of wire up the channel
# and 0.31 ns of every register's arrival (release 1.4).
set clock_root_from pin
set clock_root_offset 15.0
set clock_core_levels {
  {leaf sky130_fd_sc_hd__clkbuf_8 24 250 0.12}
  {mid sky130_fd_sc_hd__clkbuf_16 6 500 10}
  {branch sky130_fd_sc_hd__clkinv_8 4 1200 10}
  {quad sky130_fd_sc_hd__clkinv_16 4 100000 10}
  {top sky130_fd_sc_hd__clkinv_16 8 100000 10}
}
set clock_axi_levels {
  {leaf sky130_fd_sc_hd__clkbuf_8 24 400 10}
}
# A gate of 200 registers or more is driven by the top inverter, beside the quad inverters, and drives one
# buffer beside it, which drives mid buffers over the gate's leaves. Its registers are spread over up to
# 470 x 1,000 um, so its leaves may span 300 um. A smaller gate is driven by a branch inverter and drives its
# leaves. Every leaf is also bounded to 0.12 pF on the estimates: the first release run's leaves of 24
# registers within 400 and 600 um reached 271 ps at typical on extraction, over sign-off's 150 ps.
set clock_gate_classes {
  {200 top {{leaf sky130_fd_sc_hd__clkbuf_8 24 300 0.12} {mid sky130_fd_sc_hd__clkbuf_16 6 100000 10} {branch sky130_fd_sc_hd__clkbuf_16 100 100000 10}}}
  {0 branch {{leaf sky130_fd_sc_hd__clkbuf_8 24 250 0.12}}}
}
set clock_gate_masters {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_4}
# Leaves and mid buffers take the smallest size of the ladder that keeps their slew at ss within their
# level's bound on the estimates. The leaves' 0.20 ns kept every register under 0.143 ns at typical on
# extraction (record release-1.3).
set clock_size_ladder {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_sized_levels {leaf 0.20 mid 0.30}
# Groups of these levels keep off the macros: a group whose box overlaps a macro or its halo is cut along the
# macro's edge first. Drivers of every level stand off the macros and their halos.
set clock_keepout_levels {leaf mid}
set clock_keepout_halo 10.0
# levels whose nets keep the spacing rule
set clock_rule_levels {leaf mid branch quad top root}

# drives one SRAM clock pin from beside it
set clock_sram_buffer sky130_fd_sc_hd__clkbuf_8
set clock_balance_buffer sky130_fd_sc_hd__clkbuf_2
set clock_balance_limit 40
# sizes that the first delay buffer may take to trim the offset of the trees on extracted wires
set clock_trim_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
# Balancing after the tree (flow/lib/clock_balance.tcl): the ladders that cells over the latest registers step
# up, for cells within reach ns of the latest (a clkbuf_16 takes about 2 uW more than a clkbuf_8 at typical,
# and only the subtrees of the latest registers move the spread); the window below the latest register that every subtree is
# brought into; the most delay buffers on the way to a register, so that no register is more than ten cells
# from the pin; the delay buffer is the AXI root's, and the trim sizes the same ladder as there
set clock_upsize_ladders {
  {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
}
set clock_late_reach 0.05
# Bounds of the step-down for power, at ss: the slew at register and clock gate clock pins, and at other tree
# cells' inputs. In the clock stage they are the sizing's bounds of leaves and mid buffers on the estimates.
set clock_recover_slew {0.20 0.30}
set clock_balance_window 0.40
set clock_balance_most 4
# Setup margin of the repair after the tree, and the stage's own margin in its report. The repair leaves paths
# between its margin and the route stage's target, which that stage lifts, so the stage reads below the final.
# Its margin is the mean of the stage's slack less the final over two runs of this flow, plus 0.2 ns: run
# signoff-3 (1.548 against 1.752 ns) and a run on the RTL before the AXI and STATUS mend (1.332 against
# 1.727 ns).
set clock_repair_margin 0.35
set clock_setup_margin -0.10

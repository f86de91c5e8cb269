# clock trees
# Each level is {name master size span}: a driver per group of at most size loads within span um (half
# perimeter), from the leaves up. The core tree has inverters at the root, top, quad and branch levels and
# buffers below, so every register and every clock gate sees the clock uninverted.
set clock_root_buffer sky130_fd_sc_hd__clkinv_16
set clock_axi_root_buffer sky130_fd_sc_hd__clkbuf_16
# above the top edge of the south macro row, clear of its 10 um halo
set clock_root_offset 18.0
set clock_core_levels {
  {leaf sky130_fd_sc_hd__clkbuf_8 24 400}
  {mid sky130_fd_sc_hd__clkbuf_16 6 100000}
  {branch sky130_fd_sc_hd__clkinv_16 4 100000}
  {quad sky130_fd_sc_hd__clkinv_16 9 100000}
  {top sky130_fd_sc_hd__clkinv_16 16 100000}
}
set clock_axi_levels {
  {leaf sky130_fd_sc_hd__clkbuf_8 24 400}
}
# A gate of 200 registers or more is driven by the top inverter, beside the quad inverters, and drives one
# buffer beside it, which drives the gate's leaves. A smaller gate is driven by a branch inverter and drives
# its leaves. A gated register is then about as far in delay from the pin as the others, and every gate sees
# the clock uninverted.
set clock_gate_classes {
  {200 top {{leaf sky130_fd_sc_hd__clkbuf_16 24 600} {mid sky130_fd_sc_hd__clkbuf_16 100 100000}}}
  {0 branch {{leaf sky130_fd_sc_hd__clkbuf_8 24 400}}}
}
set clock_gate_masters {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_4}
# leaves whose slew at ss passes this take the larger buffer
set clock_leaf_slew 0.25
set clock_leaf_large {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
# levels whose nets keep the spacing rule
set clock_rule_levels {leaf mid branch quad top root}

# drives one SRAM clock pin from beside it
set clock_sram_buffer sky130_fd_sc_hd__clkbuf_8
set clock_balance_buffer sky130_fd_sc_hd__clkbuf_2
set clock_balance_limit 40
# sizes that the first delay buffer may take to trim the offset of the trees on extracted wires
set clock_trim_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
# setup margin, for repair after the tree and its report
set clock_setup_margin 0.35

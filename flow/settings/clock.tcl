# clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
# drives one SRAM clock pin from beside it
set clock_sram_buffer sky130_fd_sc_hd__clkbuf_8
# Leaf clusters of about ten registers made the core tree 12 to 16 levels deep, and half of its insertion
# delay went into levels that carry the clock less than 300 um. Larger clusters take out two to four levels.
# They also load some leaf buffers more, so the register slew is bounded at ss to keep sign-off's 150 ps at
# typical.
set clock_sink_cluster_size 40
set clock_sink_cluster_diameter 120
set clock_sink_max_slew 0.22
set clock_balance_buffer sky130_fd_sc_hd__clkbuf_2
set clock_balance_limit 40
# sizes that the first delay buffer may take to trim the offset of the trees on extracted wires
set clock_trim_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
# setup margin, for repair after the tree and its report
set clock_setup_margin 0.35

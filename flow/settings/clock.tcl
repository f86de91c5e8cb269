# clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_balance_buffer sky130_fd_sc_hd__clkbuf_2
set clock_balance_limit 40
# setup margin, for repair after the tree and its report
set clock_setup_margin 0.4

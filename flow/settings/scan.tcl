# scan
set scan_core_clock clk
set scan_core_chains 8
set scan_axi_clock axi_clk
set scan_axi_chain 8
# first stages of the reset synchronizers stay out of the chains
set scan_plain_flops {*reset_sync.meta_n*}
set scan_strip_height 30.0
set scan_enable_port scan_en
set test_ports {scan_en test_mode}
set scan_enable_buffer sky130_fd_sc_hd__buf_4
set scan_enable_fanout 24
set scan_out_gate sky130_fd_sc_hd__and2_1
set scan_out_enable test_mode

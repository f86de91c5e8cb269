set design compounder
set thread_count 4

# kit
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $cell_dir/lef/sky130_fd_sc_hd.lef
set slow_lib $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set cell_gds $cell_dir/gds/sky130_fd_sc_hd.gds
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_master.lef
set sram_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram_master.gds
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.%s.calibre
set supply_power VPWR
set supply_ground VGND

# technology set-up, run-time copies
set tech_sram_lef $sram_master.lef
set tech_sram_lib ${sram_master}_TT_1p8V_25C.lib
set tech_dont_use dont_use.txt
set tech_layer_rc layer_rc.tcl
set tech_layer_rc_corners layer_rc_corners.tcl
set tech_clock_cells clock_cells.txt
set tech_hold_cells hold_cells.txt
set tech_antenna_cells antenna_cells.txt

# floorplan
set utilization 44
set die_aspect 1.5
set core_margin 10.0
set site unithd
set source_bank_pattern *src_bank*
set accum_bank_pattern *acc_bank*
set macro_edge_space 60.0
set macro_channel 60.0
set macro_halo 10.0
set accum_east_space 150.0
# sram top edges sit 0.8 um above a multiple of 6.9 um, where their pins route cleanly
set macro_top_pitch 6.9
set macro_top_offset 0.8
set min_row_width 14.0
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0

# pins
set pin_hor_layer met3
set pin_ver_layer met2
set pin_groups {
  source west {src_*}
  voxel east {vox_*}
  axi north_east {axi_clk axi_rst_n s_axil_*}
  control south_centre {clk rst_n scan_en test_mode scan_in* scan_out*}
}

# power grid
set rail_layer met1
set rail_width 0.48
set logic_strap_layer met4
set logic_strap_width 1.6
set logic_strap_pitch 27.14
set logic_strap_offset 13.57
set die_strap_layer met5
set die_strap_width 1.6
set die_strap_pitch 27.2
set die_strap_offset 13.6
set supply_pin_length 3.2

# routing
set signal_layers met1-met4
set clock_layers met3-met4
set route_bottom_layer met1
set route_top_layer met4
# global routing keeps room on the lower layers for pin access, which detailed routing needs beside the sram pins
set route_layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
# The sign-off antenna check reads four to eight times the met4 side-area ratio that the router's own check
# gives, the most on sram inputs. Repair therefore keeps its own figure under a tenth of the limit.
set antenna_ratio_margin 90
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_skew 0.15
set clock_balance_buffer sky130_fd_sc_hd__clkbuf_2
set clock_balance_limit 40

# timing repair
set setup_margin 0.0
set hold_margin 0.1

# hand-off views, with the extraction rules of each corner
set view_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# scan
set scan_core_clock clk
set scan_core_chains 8
set scan_axi_clock axi_clk
set scan_axi_chain 8
set scan_plain_flops {*reset_sync*}
set scan_strip_height 30.0
set scan_enable_port scan_en
set test_ports {scan_en test_mode}
set scan_enable_buffer sky130_fd_sc_hd__buf_4
set scan_enable_fanout 24

# placement
set bank_fetch_pattern *bank_fetch%d.*
set bank_region_depth 50.0
set bank_region_span {120.0 40.0}
set lane_patterns {*corner_select* *interp_lane*}
set lane_region_aspect 1.5
set region_density 0.5
# The band has several times the room its cells need. At 0.6 they packed into a core whose register
# table overflowed global routing, and 0.45 spreads them without a loss of slack.
set place_density 0.45
set tie_master sky130_fd_sc_hd__conb_1
set tie_padding 1
set placed_utilization_max 54

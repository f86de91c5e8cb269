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
  axi north_east {axi_* s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}
  control south_centre {clk rst_n scan_en test_mode scan_in* scan_out*}
}
# These groups are placed in order, northwards on the west and east edges and eastwards on the north edge.
# Ports follow the patterns in turn, and within a pattern the single-bit ports come first in name order,
# then each bus from bit 0.
set ordered_pin_groups {source voxel axi}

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

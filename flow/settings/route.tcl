# routing
set route_bottom_layer met1
set route_top_layer met4
# global routing keeps room on the lower layers for pin access, which detailed routing needs beside the sram pins
set route_layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set antenna_ratio_margin 20
set antenna_rounds 4
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
# setup margin, for repair on global routes and its report
set route_setup_margin 0.25

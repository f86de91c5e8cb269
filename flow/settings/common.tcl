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
set tech_cell_lef sky130_fd_sc_hd.lef
set tech_sram_lef $sram_master.lef
set tech_sram_lib ${sram_master}_TT_1p8V_25C.lib
set tech_dont_use dont_use.txt
set tech_layer_rc layer_rc.tcl
set tech_layer_rc_corners layer_rc_corners.tcl
set tech_clock_cells clock_cells.txt
set tech_hold_cells hold_cells.txt
set tech_antenna_cells antenna_cells.txt

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# tie cells kept apart from their neighbours at every legalisation
set tie_master sky130_fd_sc_hd__conb_1
set tie_padding 1

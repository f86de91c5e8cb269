set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach part {common route views} {
  source $flow_dir/settings/$part.tcl
}
set tech_dir $::env(TECH_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count $thread_count

# one corner a session, so that each view holds its own delays
set view $::env(VIEW)
if {$view eq "abstract"} {
  set library $slow_lib
} elseif {[dict exists $view_rules $view]} {
  set library $cell_dir/lib/sky130_fd_sc_hd__$view.lib
} else {
  error "views: no corner $view"
}
read_liberty $library
read_liberty $tech_dir/$tech_sram_lib
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
  write_verilog -remove_cells $fill_cells $stage_dir/$design.v
  write_sdc $stage_dir/$design.sdc
} else {
  source $tech_dir/cut_resistance.tcl
  extract_parasitics -ext_model_file [format $extraction_rules [dict get $view_rules $view]]
  write_spef $stage_dir/${design}_$view.spef
  read_spef $stage_dir/${design}_$view.spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  write_timing_model -library_name ${design}_$view -cell_name $design $stage_dir/${design}_$view.lib
}

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach part {common route views} {
  source $flow_dir/settings/$part.tcl
}
set tech_dir $::env(TECH_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count $thread_count

# one corner or mode a session, so that each view holds its own delays or constraints
set view $::env(VIEW)
if {$view eq "abstract"} {
  set library $slow_lib
} elseif {$view in $view_modes} {
  if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne $view} {
    error "views: the constraints of $view need SIGNOFF_MODE=$view"
  }
  set library $cell_dir/lib/sky130_fd_sc_hd__$view_mode_corner.lib
} elseif {[dict exists $view_rules $view]} {
  set library $cell_dir/lib/sky130_fd_sc_hd__$view.lib
} else {
  error "views: no corner or mode $view"
}
read_liberty $library
read_liberty $tech_dir/$tech_sram_lib
read_db $::env(START_DB)
set ::clock_tree_built 1
if {$view in $view_modes} {
  # the port delays count from the mean clock arrival on the slow corner's extraction
  read_spef $stage_dir/${design}_$view_mode_corner.spef
}
read_sdc $::env(SDC)

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
  write_verilog -remove_cells $fill_cells $stage_dir/$design.v
} elseif {$view in $view_modes} {
  write_sdc $stage_dir/${design}_$view.sdc
} else {
  source $flow_dir/lib/extraction.tcl
  write_def $stage_dir/${design}_$view.def
  extract_routed $stage_dir/${design}_$view.def [list [dict get $view_rules $view] $stage_dir/${design}_$view.spef]
  file delete $stage_dir/${design}_$view.def
  read_spef $stage_dir/${design}_$view.spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  write_timing_model -library_name ${design}_$view -cell_name $design $stage_dir/${design}_$view.lib
}

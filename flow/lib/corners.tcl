set tech_dir $::env(TECH_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count $thread_count
source $flow_dir/lib/hooks.tcl

# cell names from a list of the technology set-up
proc cell_list {name} {
  global tech_dir
  set stream [open $tech_dir/$name]
  set cells {}
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend cells {*}$line
    }
  }
  close $stream
  return $cells
}

# setup at the slow corner, hold at both
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach corner {slow fast} {
  read_liberty -corner $corner $tech_dir/$tech_sram_lib
}

read_db $::env(START_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

read_sdc $::env(SDC)
source $tech_dir/$tech_layer_rc_corners
set_dont_use [cell_list $tech_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding

proc report_stage {stage {margin 0.0}} {
  global test_ports
  report_design_area
  puts "$stage: setup wns [format %.3f [sta::worst_slack -max -corner slow]]\
    tns [format %.3f [sta::total_negative_slack -max -corner slow]] at slow"
  foreach corner {slow fast} {
    puts "$stage: hold wns [format %.3f [sta::worst_slack -min -corner $corner]]\
      tns [format %.3f [sta::total_negative_slack -min -corner $corner]] at $corner"
  }

  # functional view, with the test pins held as sign-off holds them
  set_case_analysis 0 [get_ports $test_ports]
  set slack [sta::worst_slack -max -corner slow]
  puts [format "%s: func setup wns %.3f at slow, %.3f after a margin of %.3f" $stage $slack [expr {$slack - $margin}] $margin]
  # reading the constraints again restores their own hold on test_mode
  unset_case_analysis [get_ports $test_ports]
  read_sdc $::env(SDC)
}

# detailed route, then antenna repair and route again while the check finds any
proc route_details {rounds} {
  global stage_dir route_bottom_layer route_top_layer tech_antenna_cells antenna_ratio_margin
  detailed_route -output_drc $stage_dir/drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
  set antenna_cells [cell_list $tech_antenna_cells]
  set violations [check_antennas]
  for {set round 0} {$round < $rounds && $violations > 0} {incr round} {
    unset_dont_use $antenna_cells
    repair_antennas [lindex $antenna_cells 0] -ratio_margin $antenna_ratio_margin
    set_dont_use $antenna_cells
    detailed_route -output_drc $stage_dir/drc.rpt \
      -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
    set violations [check_antennas]
  }
  puts "antennas: $violations nets over the limit after $round repairs"
  return $violations
}

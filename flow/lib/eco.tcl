set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/lib/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# routed parasitics, max rules at the slow corner and min rules at the fast one
proc extract_corners {} {
  global stage_dir extraction_rules
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file [format $extraction_rules $rules]
    write_spef $stage_dir/$corner.spef
    read_spef -corner $corner $stage_dir/$corner.spef
  }
}

proc slew_violations {} {
  global stage_dir
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
  set stream [open $stage_dir/electrical.rpt]
  set count [regexp -all -line {\(VIOLATED\)} [read $stream]]
  close $stream
  return $count
}

proc route_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

extract_corners
report_stage eco_start
set setup_slack [sta::worst_slack -max -corner slow]
set hold_slack [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
set slews [slew_violations]
puts "eco: $slews slew, capacitance or fanout violations"

if {$setup_slack < 0 || $hold_slack < 0 || $slews > 0} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # repair on the extracted wires
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  set hold_cells [cell_list $tech_hold_cells]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells

  # only new and resized cells move
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: $changed cells new or resized"
  global_route -end_incremental

  # route the patch, again where antennas break
  detailed_route -output_drc $stage_dir/drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
  set antenna_cells [cell_list $tech_antenna_cells]
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    unset_dont_use $antenna_cells
    repair_antennas [lindex $antenna_cells 0] -ratio_margin $antenna_ratio_margin
    set_dont_use $antenna_cells
    detailed_route -output_drc $stage_dir/drc.rpt \
      -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  puts "eco: [route_violations $stage_dir/drc.rpt] violations after detailed route"
}

check_antennas -report_file $stage_dir/antenna.rpt
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells $fill_cells $stage_dir/$design.v

# report
extract_corners
report_stage eco
puts "eco: [slew_violations] slew, capacitance or fanout violations"
report_clock_skew -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout capacitance slew} > $stage_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -fields {fanout capacitance slew} > $stage_dir/hold_paths.rpt

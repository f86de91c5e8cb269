set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach part {common floorplan scan place} {
  source $flow_dir/settings/$part.tcl
}
source $flow_dir/lib/setup.tcl
source $flow_dir/lib/scan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

proc members {patterns} {
  global block
  set insts {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend insts $inst
        break
      }
    }
  }
  if {$insts eq ""} {
    error "place: no cell matches $patterns"
  }
  return $insts
}

proc area {insts} {
  global dbu
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc region {name left bottom right top insts} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "place: region %s of %d cells at %.1f %.1f %.1f %.1f" \
    $name [llength $insts] $left $bottom $right $top]
}

# source banks in name order, as the floorplan placed them
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [string match $source_bank_pattern [$inst getName]]} {
    lappend named [list [$inst getName] $inst]
  }
}
set source_banks [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]

# bank-side registers beside each bank's read pins, reaching into the channel to its east
lassign $bank_region_span span_west span_east
set read_x 0.0
set read_y 0.0
set read_pins 0
foreach inst $source_banks index {0 1 2 3 4 5 6 7} {
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu) + $span_west}]
  set right [expr {[$box xMax] / double($dbu) + $span_east}]
  set insts [members [list [format $bank_fetch_pattern $index]]]
  set depth [expr {max($bank_region_depth, [area $insts] / $region_density / ($right - $left))}]
  if {[$inst getOrient] eq "R0"} {
    set bottom [expr {[$box yMax] / double($dbu) + $macro_halo}]
    set top [expr {$bottom + $depth}]
  } else {
    set top [expr {[$box yMin] / double($dbu) - $macro_halo}]
    set bottom [expr {$top - $depth}]
  }
  region bank$index $left $bottom $right $top $insts
  foreach iterm [$inst getITerms] {
    if {[string match dout1* [[$iterm getMTerm] getName]]} {
      set pin [$iterm getBBox]
      set read_x [expr {$read_x + ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
      set read_y [expr {$read_y + ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
      incr read_pins
    }
  }
}

# lanes at the centroid of the read pins
set read_x [expr {$read_x / $read_pins}]
set read_y [expr {$read_y / $read_pins}]
set insts [members $lane_patterns]
set lane_height [expr {sqrt([area $insts] / $region_density / $lane_region_aspect)}]
set lane_width [expr {$lane_region_aspect * $lane_height}]
region lanes [expr {$read_x - $lane_width / 2.0}] [expr {$read_y - $lane_height / 2.0}] \
  [expr {$read_x + $lane_width / 2.0}] [expr {$read_y + $lane_height / 2.0}] $insts

# first placement, for the chain order
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
global_placement -density $place_density
stitch_scan_chains
global_connect

# timing-driven placement and repair
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_repair_margin
global_connect
detailed_placement
check_placement

# report
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} > $stage_dir/setup_paths.rpt

# functional view, with the test pins held as sign-off holds them
set_case_analysis 0 [get_ports $test_ports]
report_worst_slack -max -digits 3
set slack [sta::worst_slack -max]
puts [format "place: func setup wns %.3f at slow, %.3f after a margin of %.3f" \
  $slack [expr {$slack - $place_setup_margin}] $place_setup_margin]
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} > $stage_dir/setup_paths_func.rpt
unset_case_analysis [get_ports $test_ports]
report_congestion $stage_dir/congestion.rpt

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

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
estimate_from_rules [format $extraction_rules max]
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

# registers on either side of the paths between the two clocks, by clock
proc crossing_clock_pins {} {
  global crossing_pins
  if {[info exists crossing_pins]} {
    return $crossing_pins
  }
  set owner_clock [dict create]
  foreach clock {core_clk axi_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set owner_clock [get_full_name [get_cells -of_objects $pin]] [list $clock [get_full_name $pin]]
    }
  }
  set crossing_pins [dict create core_clk {} axi_clk {}]
  foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    set ends {}
    foreach end [get_fanout -from [all_registers -clock $from -output_pins] -endpoints_only -flat] {
      set cell [get_full_name [get_cells -of_objects $end]]
      if {[dict exists $owner_clock $cell] && [lindex [dict get $owner_clock $cell] 0] eq $to} {
        lappend ends $end
        dict lappend crossing_pins $to [lindex [dict get $owner_clock $cell] 1]
      }
    }
    foreach start [get_fanin -to $ends -startpoints_only -flat] {
      set cell [get_full_name [get_cells -of_objects $start]]
      if {[dict exists $owner_clock $cell] && [lindex [dict get $owner_clock $cell] 0] eq $from} {
        dict lappend crossing_pins $from [lindex [dict get $owner_clock $cell] 1]
      }
    }
  }
  foreach clock {core_clk axi_clk} {
    dict set crossing_pins $clock [lsort -unique [dict get $crossing_pins $clock]]
    if {[dict get $crossing_pins $clock] eq ""} {
      error "no $clock register on a path between the clocks"
    }
  }
  return $crossing_pins
}

# Mean clock arrival at the crossing registers of one clock. The latest arrival over the corners is the
# slow one, the earliest the fast one.
proc crossing_clock_arrival {clock corner} {
  set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
  set pins [dict get [crossing_clock_pins] $clock]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

# a clock buffer between a clock port and all that it drives
proc delay_clock_root {port master} {
  global block
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set index 0
  while {[$block findInst ${port}_delay_buffer_$index] ne "NULL" || [$block findNet ${port}_delay_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_delay_buffer_$index]
  set output [odb::dbNet_create $block ${port}_delay_$index]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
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

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach part {common scan clock repair route eco} {
  source $flow_dir/settings/$part.tcl
}
source $flow_dir/lib/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# routed parasitics, max rules at the slow corner and min rules at the fast one
source $flow_dir/lib/extraction.tcl
proc extract_corners {} {
  global stage_dir design
  write_def $stage_dir/extract.def
  extract_routed $stage_dir/extract.def [list max $stage_dir/slow.spef min $stage_dir/fast.spef]
  read_spef -corner slow $stage_dir/slow.spef
  read_spef -corner fast $stage_dir/fast.spef
}

# Sign-off judges slew on the nets that the test pins hold constant, which the timer here leaves out
# under the case analysis of the constraints. Electrical checks and repair lift it while they run.
proc with_test_ports_free {script} {
  global test_ports
  unset_case_analysis [get_ports $test_ports]
  set result [uplevel 1 $script]
  read_sdc $::env(SDC)
  return $result
}

proc slew_violations {} {
  global stage_dir
  with_test_ports_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
  }
  set stream [open $stage_dir/electrical.rpt]
  set count [regexp -all -line {\(VIOLATED\)} [read $stream]]
  close $stream
  return $count
}

# The tree step balanced the two clocks on placement estimates. On extracted wires the trees can stand
# apart at the crossing, so delay buffers come off the axi_clk root, or go on, by the delay of one buffer.
proc root_delay_buffers {port} {
  global block
  set buffers {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match "${port}_delay_buffer_*" [$inst getName]] && [$iterm isInputSignal]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      break
    }
    lappend buffers $next
    set net [[$next findITerm X] getNet]
  }
  return $buffers
}

proc remove_root_buffer {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set buffer [lindex [root_delay_buffers $port] 0]
  set output [[$buffer findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $buffer ? [continue] : $iterm}}]
  [$buffer findITerm A] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc clock_offset {} {
  expr {[crossing_clock_arrival axi_clk slow] - [crossing_clock_arrival core_clk slow]}
}

proc clock_offset_fast {} {
  expr {[crossing_clock_arrival axi_clk fast] - [crossing_clock_arrival core_clk fast]}
}

# the larger of the two corners' offsets
proc crossing_gap {} {
  expr {max(abs([clock_offset]), abs([clock_offset_fast]))}
}

proc balance_clock_roots {limit} {
  global clock_balance_buffer clock_trim_buffers
  set offset [clock_offset]
  if {abs($offset) <= $limit} {
    return 0
  }
  set buffers [root_delay_buffers axi_clk]
  if {$buffers eq ""} {
    error "eco: the trees stand [format %.3f $offset] ns apart and axi_clk has no delay buffer to measure"
  }
  set first [lindex $buffers 0]
  set name [get_full_name [get_cells [$first getName]]]
  set step [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  set count [expr {int(round($offset / $step))}]
  if {$count > [llength $buffers]} {
    set count [llength $buffers]
  }
  if {$count != 0} {
    for {set index 0} {$index < $count} {incr index} {
      remove_root_buffer axi_clk
    }
    for {set index 0} {$index < -$count} {incr index} {
      delay_clock_root axi_clk $clock_balance_buffer
    }
    puts [format "eco: trees %.3f ns apart at slow, %d buffers of %.3f ns off the axi_clk root" $offset $count $step]
    return $count
  }

  # Less than half a buffer apart: the first buffer takes the size that brings the trees closest at ss and ff
  # together, since the chain of small buffers and the core tree scale apart between the corners. Its wires
  # stay, so the extracted parasitics still hold.
  set best [list [crossing_gap] [[$first getMaster] getName]]
  foreach master $clock_trim_buffers {
    $first swapMaster [[ord::get_db] findMaster $master]
    set trial [crossing_gap]
    if {$trial < [lindex $best 0]} {
      set best [list $trial $master]
    }
  }
  $first swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  set ::clock_trimmed 1
  puts [format "eco: trees %.3f ns apart at slow, first axi_clk root buffer now %s, %.3f ns apart at slow and %.3f at fast" \
    $offset [lindex $best 1] [clock_offset] [clock_offset_fast]]
  return 0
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
set antennas [check_antennas]
set clock_offset [clock_offset]
puts "eco: $slews slew, capacitance or fanout violations, $antennas antenna violations"
puts [format "eco: axi_clk stands %.3f ns after core_clk at slow" $clock_offset]
source $flow_dir/lib/clock_tree.tcl
source $flow_dir/lib/clock_balance.tcl
source $flow_dir/lib/clock_split.tcl
set core_pins [core_register_pins]
lassign [core_arrival_summary $core_pins] early mean late
set core_spread [expr {$late - $early}]
set split_leaves [slow_leaves $core_pins $clock_leaf_slew_limit]
puts [format "eco: core registers at %.3f to %.3f ns, mean %.3f, on extraction, %d leaves over %.3f ns at a register" \
  $early $late $mean [llength $split_leaves] $clock_leaf_slew_limit]
report_extreme_branches $core_pins eco

# only new and resized cells move; the rest stay locked while the new ones are legalised
proc legalise_changed {masters} {
  global block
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
  return $changed
}

# Antenna repair adds diodes, repeaters and load gates to routed nets, whose slew is then repaired
# on the new wires. Each round routes again, so the antennas are checked once more.
if {$setup_slack < 0 || $hold_slack < 0 || $slews > 0 || $antennas > 0 || abs($clock_offset) > $clock_offset_limit
    || $core_spread > $clock_balance_window + $clock_balance_tolerance || $split_leaves ne ""} {
  remove_fillers

  # The core tree balanced again on the extracted wires, as the clock stage balanced it on estimates, and
  # routed and extracted after each round. Leaves over the register pins' slew limit are split first. The
  # first round always runs, since the cells' step-down for power is judged on extraction only here.
  for {set round 0} {$round < $clock_balance_rounds && ($round == 0
      || $core_spread > $clock_balance_window + $clock_balance_tolerance || $split_leaves ne "")} {incr round} {
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    foreach leaf $split_leaves {
      split_leaf $leaf
    }
    set resized [speed_late_subtrees $core_pins $clock_upsize_ladders $clock_late_reach]
    lassign [core_arrival_summary $core_pins] early mean late
    set slowed [slow_early_subtrees $core_pins $clock_upsize_ladders $late {*}$eco_recover_slew]
    lassign [balance_subtrees $core_pins $clock_balance_window $late $clock_balance_buffer $clock_trim_buffers \
      $clock_balance_most {}] inserted removed
    set changed [legalise_changed $masters]
    global_route -end_incremental
    puts "eco: balance round $round, [llength $split_leaves] leaves split, $resized cells stepped up, $slowed down, $inserted delay buffers in, $removed out, $changed cells new or resized"
    set antennas [route_details $antenna_rounds]
    extract_corners
    lassign [core_arrival_summary $core_pins] early mean late
    set core_spread [expr {$late - $early}]
    set split_leaves [slow_leaves $core_pins $clock_leaf_slew_limit]
    puts [format "eco: balance round %d, core registers at %.3f to %.3f ns, mean %.3f, on extraction, %d leaves over %.3f ns" \
      $round $early $late $mean [llength $split_leaves] $clock_leaf_slew_limit]
    report_extreme_branches $core_pins eco
  }
  set hold_cells [cell_list $tech_hold_cells]
  for {set round 0} {$round < $eco_rounds} {incr round} {
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # repair on the extracted wires
    global_route -start_incremental
    set clock_trimmed 0
    balance_clock_roots $clock_offset_limit
    with_test_ports_free {
      repair_design
    }
    if {$round == 0 || $setup_slack < 0 || $hold_slack < 0} {
      repair_timing -setup -setup_margin $eco_setup_margin
      unset_dont_use $hold_cells
      repair_timing -hold -hold_margin $hold_margin
      set_dont_use $hold_cells
    }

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
    global_route -end_incremental
    puts "eco: round $round, $changed cells new or resized"

    set antennas [route_details $antenna_rounds]
    extract_corners
    set slews [slew_violations]
    set setup_slack [sta::worst_slack -max -corner slow]
    set hold_slack [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    set clock_offset [clock_offset]
    puts "eco: round $round, $slews slew, capacitance or fanout violations, $antennas antenna violations"
    puts [format "eco: round %d, setup %.3f ns at slow, hold %.3f ns, axi_clk %.3f ns after core_clk" $round $setup_slack $hold_slack $clock_offset]
    # a trimmed offset is the closest that the buffer sizes reach
    if {$slews == 0 && $antennas == 0 && $setup_slack >= 0 && $hold_slack >= 0 \
        && (abs($clock_offset) <= $clock_offset_limit || $clock_trimmed)} {
      break
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  puts "eco: [route_violations $stage_dir/drc.rpt] violations after detailed route"
}

# no cell named as a net, which netlist and parasitics readers take for one object
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set clashes [lmap inst [$block getInsts] {expr {[dict exists $net_names [$inst getName]] ? [$inst getName] : [continue]}}]
if {$clashes ne ""} {
  error "eco: [llength $clashes] cells named as nets, [lrange $clashes 0 4]"
}

set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antennas > 0} {
  error "eco: $antennas nets break an antenna rule, see $stage_dir/antenna.rpt"
}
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

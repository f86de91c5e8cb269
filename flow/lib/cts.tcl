set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach part {common scan clock repair} {
  source $flow_dir/settings/$part.tcl
}
source $flow_dir/lib/corners.tcl

# a buffer at every port
buffer_ports

# SRAM clock pins
# Each pin gets a clock buffer beside it, which the tree then takes for a sink. The tree's own leaf buffers
# stood 25 to 170 um from these pins and left them at up to 0.21 ns at ss, against the view's 0.15 ns. The
# buffer goes onto the pin and legalization moves it to the nearest free site.
set sram_clock_master [[ord::get_db] findMaster $clock_sram_buffer]
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach term {clk0 clk1} {
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $sram_clock_master sram_clock_buffer_$index]
    set output [odb::dbNet_create $block sram_clock_$index]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr index
  }
}
detailed_placement

# clock trees
# The core root stands above the clk pin or at the band end of its channel (clock settings), the AXI root among its
# registers, where the delay buffers that balance the two trees go in later.
source $flow_dir/lib/clock_tree.tcl

# The tree's nets keep a spacing rule, whose capacitance the estimates and the grouping take.
source $tech_dir/clock_rule.tcl
foreach {corner rules} {slow max fast min} {
  lassign [dict get $clock_rule_rc $rules] capacitance resistance
  set_wire_rc -corner $corner -clock -capacitance $capacitance -resistance $resistance
}
set macro_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
  }
}
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $macro_bottom} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set pin_box [[$block findBTerm clk] getBBox]
set core_root_y [expr {$clock_root_from eq "pin" ? ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu \
  : double($macro_top) / $dbu}]
set core_root_at [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
  [expr {$core_root_y + $clock_root_offset}]]
set core_nets [build_clock_tree core_clock clk $clock_core_levels $clock_gate_classes $clock_gate_masters \
  $clock_root_buffer $core_root_at]
set axi_nets [build_clock_tree axi_clock axi_clk $clock_axi_levels {} {} $clock_axi_root_buffer {}]
detailed_placement
foreach tree {core_nets axi_nets} {
  dict for {level names} [set $tree] {
    puts "cts: $tree $level [llength $names] nets"
  }
}

# The repairs took the gated nets for data and buffered them.
foreach inst [$block getInsts] {
  if {[dict exists $clock_gate_masters [[$inst getMaster] getName]] || [[$inst getMaster] getName] in $clock_gate_masters} {
    set_dont_touch [get_nets [[[$inst findITerm GCLK] getNet] getName]]
  }
}

# spacing rule on the tree's nets
create_ndr -name clock_rule -spacing $clock_rule_spacing
foreach tree [list $core_nets $axi_nets] {
  dict for {level names} $tree {
    if {$level ni $clock_rule_levels} continue
    foreach name $names {
      assign_ndr -ndr clock_rule -net $name
    }
  }
}


# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Leaves and mid buffers start at the smallest size of the ladder and step up while their slew at ss passes
# their level's bound, which keeps each cell no larger than its load asks.
set resized [dict create]
foreach {level bound} $clock_sized_levels {
  foreach tree [list $core_nets $axi_nets] {
    if {![dict exists $tree $level]} continue
    foreach name [dict get $tree $level] {
      [$block findInst ${name}_buffer] swapMaster [[ord::get_db] findMaster [lindex $clock_size_ladder 0]]
    }
  }
}
foreach master [lrange $clock_size_ladder 1 end] {
  estimate_parasitics -placement
  set swaps {}
  foreach {level bound} $clock_sized_levels {
    foreach tree [list $core_nets $axi_nets] {
      if {![dict exists $tree $level]} continue
      foreach name [dict get $tree $level] {
        set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
        if {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall]) > $bound} {
          lappend swaps ${name}_buffer
        }
      }
    }
  }
  foreach inst $swaps {
    [$block findInst $inst] swapMaster [[ord::get_db] findMaster $master]
  }
  dict set resized $master [llength $swaps]
}
puts "cts: leaves and mid buffers stepped up: $resized"
estimate_parasitics -placement

# The core tree's subtrees brought into a window below its latest register on the estimates: the cells over
# the latest registers step up, the others step down as far as that latest register and their slew allow,
# and early subtrees get delay buffers ahead of them from the top down. The ECO stage balances them again on
# extraction.
source $flow_dir/lib/clock_balance.tcl
set core_pins [core_register_pins]
lassign [core_arrival_summary $core_pins] early mean late
puts [format "cts: core registers at %.3f to %.3f ns, mean %.3f, before balancing" $early $late $mean]
report_extreme_branches $core_pins cts
set resized [speed_late_subtrees $core_pins $clock_upsize_ladders $clock_late_reach]
estimate_parasitics -placement
lassign [core_arrival_summary $core_pins] early mean late
set slowed [slow_early_subtrees $core_pins $clock_upsize_ladders $late {*}$clock_recover_slew]
estimate_parasitics -placement
lassign [core_arrival_summary $core_pins] early mean late
puts [format "cts: %d cells over the latest registers stepped up, %d others down, core registers at %.3f to %.3f ns, mean %.3f" \
  $resized $slowed $early $late $mean]
lassign [balance_subtrees $core_pins $clock_balance_window $late $clock_balance_buffer $clock_trim_buffers \
  $clock_balance_most {estimate_parasitics -placement}] inserted removed
detailed_placement
estimate_parasitics -placement
lassign [core_arrival_summary $core_pins] early mean late
puts [format "cts: %d delay buffers in, %d out, core registers at %.3f to %.3f ns, mean %.3f" $inserted $removed \
  $early $late $mean]
report_extreme_branches $core_pins cts

# The builder may leave the AXI tree far ahead of the core tree, while every path between them is timed in
# one core period. Clock buffers at the AXI root then bring its registers to the core registers' mean arrival.
set core_arrival [crossing_clock_arrival core_clk slow]
set axi_arrival [crossing_clock_arrival axi_clk slow]
set step 0.0
set inserted 0
while {$core_arrival - $axi_arrival > $step / 2.0} {
  if {$inserted == $clock_balance_limit} {
    error "cts: axi_clk still [format %.3f [expr {$core_arrival - $axi_arrival}]] ns ahead after $inserted buffers"
  }
  delay_clock_root axi_clk $clock_balance_buffer
  incr inserted
  estimate_parasitics -placement
  set arrival [crossing_clock_arrival axi_clk slow]
  set step [expr {$arrival - $axi_arrival}]
  set axi_arrival $arrival
}
puts [format "cts: %d buffers at the axi_clk root, mean arrivals core_clk %.3f and axi_clk %.3f ns at slow, %.3f and %.3f at fast" \
  $inserted $core_arrival $axi_arrival [crossing_clock_arrival core_clk fast] [crossing_clock_arrival axi_clk fast]]
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3

# timing repair
repair_design
repair_timing -setup -setup_margin $clock_repair_margin
set hold_cells [cell_list $tech_hold_cells]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect

# report
estimate_parasitics -placement
report_stage cts $clock_setup_margin
report_clock_skew -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout capacitance slew} > $stage_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -fields {fanout capacitance slew} > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

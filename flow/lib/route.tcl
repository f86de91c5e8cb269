set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach part {common scan clock repair route} {
  source $flow_dir/settings/$part.tcl
}
source $flow_dir/lib/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# long nets off met1
set long_nets {}
set rule_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set pin [$bterm getBBox]
    lappend xs [$pin xCenter]
    lappend ys [$pin yCenter]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span >= $long_net_length * $dbu} {
    lappend long_nets [$net getName]
  }
  if {$span >= $rule_net_length * $dbu} {
    lappend rule_nets [$net getName]
  }
}
keep_nets_on_layers $long_nets $long_net_layers
puts "route: [llength $long_nets] nets of $long_net_length um or more kept to $long_net_layers"

# The tree's nets above the leaves keep to the clock layers, where their wire has a fifth of met1's
# resistance. Left free, a third of their wire ran on met1. The leaves stay free, since with them kept too the
# detailed route ended with 2,140 violations.
set tree_masters [concat [cell_list $tech_clock_cells] [dict values $clock_gate_masters]]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}}]
  if {$loads ne "" && [llength [lmap master $loads {expr {$master in $tree_masters ? [continue] : $master}}]] == 0} {
    lappend clock_nets [$net getName]
  }
}
keep_nets_on_layers $clock_nets $clock_layers
puts "route: [llength $clock_nets] clock nets kept to $clock_layers"

# spacing rule of the technology set-up, on the layers that the settings name
if {$rule_net_layers ne ""} {
  source $tech_dir/long_net_rule.tcl
  set rule_spacing {}
  foreach layer $rule_net_layers {
    lappend rule_spacing $layer [dict get $long_net_rule_spacing $layer]
  }
  create_ndr -name long_net_rule -spacing $rule_spacing
  foreach name $rule_nets {
    assign_ndr -ndr long_net_rule -net $name
  }
  puts "route: [llength $rule_nets] nets of $rule_net_length um or more under long_net_rule ($rule_spacing)"
}

# global route
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[catch {route_globally $stage_dir/congestion.rpt} message]} {
  puts "route: global route overflows, see $stage_dir/congestion.rpt"
  write_db $stage_dir/global.odb
  error "route: $message"
}
estimate_parasitics -global_routing
report_stage global_route

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_repair_margin
set hold_cells [cell_list $tech_hold_cells]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
# the estimate that the layer capacitance check compares with extraction after routing
estimate_parasitics -global_routing -spef_file $stage_dir/estimate.spef
write_guides $stage_dir/estimate.guide
report_stage global_route_repaired $route_setup_margin

# antennas
set antenna_cells [cell_list $tech_antenna_cells]
unset_dont_use $antenna_cells
repair_antennas [lindex $antenna_cells 0] -ratio_margin $antenna_ratio_margin
set_dont_use $antenna_cells
check_antennas -report_file $stage_dir/antenna_global.rpt
global_connect
write_db $stage_dir/global.odb

# detailed route
route_details $antenna_rounds

# fill
filler_placement $fill_cells
global_connect
check_placement

# report
report_design_area
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set stream [open $stage_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "route: $violations violations after detailed route"
check_antennas -report_file $stage_dir/antenna.rpt

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

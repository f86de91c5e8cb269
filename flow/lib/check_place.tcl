set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach part {common} {
  source $flow_dir/settings/$part.tcl
}

set failures 0
proc failure {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

# a query in the constraints that finds nothing is a constraint that matches nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      failure "constraints: QUERY $args matches nothing"
    }
    return $found
  }]
}
source $flow_dir/lib/setup.tcl

# every endpoint constrained
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $stage_dir/check_setup.rpt
set stream [open $stage_dir/check_setup.rpt]
set report [read $stream]
close $stream
foreach line [split $report \n] {
  if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
    failure "constraints: [string trim $line]"
  }
}

# macros legal
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[$inst isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    failure "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    failure "macro [$inst getName] leaves the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    failure "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {[$inst getName] < [$other getName] && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
        && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      failure "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement} message]} {
  failure "placement: $message"
}

# supplies connected
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  failure "grid: $open_supplies supply pins on no net"
}
foreach net_name [list $supply_power $supply_ground] {
  if {[catch {check_power_grid -net $net_name -error_file $stage_dir/$net_name.grid.rpt} message]} {
    failure "grid: $net_name $message"
  }
}

# no cell named as a net, which netlist and parasitics readers take for one object
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set clashes [lmap inst [$block getInsts] {expr {[dict exists $net_names [$inst getName]] ? [$inst getName] : [continue]}}]
if {$clashes ne ""} {
  failure "names: [llength $clashes] cells named as nets, [lrange $clashes 0 4]"
}

puts "check: [llength $macros] macros, $open_supplies open supply pins"
if {$failures > 0} {
  error "check: $failures failures"
}
puts "check: pass"

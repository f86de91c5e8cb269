set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source [file join [file dirname [file normalize [info script]]] clock_tree.tcl]
set tech_dir $::env(TECH_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $tech_dir/$tech_sram_lef
read_liberty $slow_lib
read_liberty $tech_dir/$tech_sram_lib
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_case_analysis 0 [get_ports $test_ports]

proc box {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc centre {object} {
  global dbu
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set stream [open $::env(GEOMETRY) w]
puts $stream "die [box [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    puts $stream "macro [box [$inst getBBox]]"
  }
}
set port [$block findBTerm clk]
if {$port eq "NULL"} {
  puts "clock_tree_picture: no clk pin in $::env(DEF)"
  exit 1
}
puts $stream "pin [box [$port getBBox]]"

lassign [trace clk] cells nets sinks
if {$cells eq ""} {
  puts "clock_tree_picture: no cell of the core tree in $::env(DEF)"
  exit 1
}
foreach item $cells {
  lassign $item cell level
  puts $stream "cell $level [box [[sta::sta_to_db_inst $cell] getBBox]]"
}

# routed wires where the net has them, else a line from the driver to each load
set routed 0
set flown 0
foreach item $nets {
  lassign $item net level driver tree_loads sink_loads
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire ne "NULL"} {
    incr routed
    foreach segment [wire_segments $wire] {
      puts $stream "wire $level [lrange $segment 1 end]"
    }
    continue
  }
  incr flown
  if {$level == 0} {
    set from [centre $port]
  } else {
    set from [centre [sta::sta_to_db_inst [get_cells -of_objects $driver]]]
  }
  foreach load [concat $tree_loads $sink_loads] {
    puts $stream "flight $level $from [centre [sta::sta_to_db_inst [get_cells -of_objects $load]]]"
  }
}
close $stream
puts "clock_tree_picture: [llength $cells] cells and [llength $nets] nets of the core tree, $routed routed and $flown drawn as lines from driver to loads"

# Both trees traced forward from their pins. A load whose every output is a clock is a tree cell (clock
# gates included), any other load is a sink. Each net takes the level of its driver, 0 for the pin.
proc trace {port} {
  set cells {}
  set nets {}
  set sinks {}
  set front {}
  global block
  set term [$block findBTerm $port]
  if {$term ne "NULL" && [$term getNet] ne "NULL"} {
    lappend front [list [get_nets -quiet [[$term getNet] getName]] 0 [get_ports $port]]
  }
  while {$front ne ""} {
    set next {}
    foreach item $front {
      lassign $item net level driver
      set tree_loads {}
      set sink_loads {}
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {$outputs ne "" && [lsearch -exact [lmap pin $outputs {sta::is_clock $pin}] 0] < 0} {
          lappend cells [list $cell [expr {$level + 1}]]
          lappend tree_loads $load
          foreach output $outputs {
            set output_net [get_nets -quiet -of_objects $output]
            if {$output_net ne ""} {
              lappend next [list $output_net [expr {$level + 1}] $output]
            }
          }
        } else {
          lappend sink_loads $load
          lappend sinks [list $load $driver]
        }
      }
      lappend nets [list $net $level $driver $tree_loads $sink_loads]
    }
    set front $next
  }
  return [list $cells $nets $sinks]
}

# routed segments of a net's wire, each as {layer x0 y0 x1 y1} in microns
proc wire_segments {wire} {
  global dbu wire_decoder
  set segments {}
  if {![info exists wire_decoder]} {
    set wire_decoder [odb::dbWireDecoder]
  }
  set decoder $wire_decoder
  $decoder begin $wire
  set previous ""
  while {[set opcode [$decoder next]] != 12} {
    # path, junction, short and virtual wire start a path, a point or extended point continues it
    if {$opcode <= 3} {
      set previous ""
    } elseif {$opcode == 4 || $opcode == 5} {
      lassign [$decoder getPoint] x y
      set point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      if {$previous ne "" && $point ne $previous} {
        lappend segments [list [[$decoder getLayer] getName] {*}$previous {*}$point]
      }
      set previous $point
    }
  }
  return $segments
}

# Leaves whose slowest register clock pin passes $limit ns at the slow corner, as odb instances. The register
# pins' limit at typical is sign-off's, and a leaf over it is split rather than stepped up, since the leaves
# that miss it are already the largest buffer and the slew lies in their wire.
proc slow_leaves {pins limit} {
  global block
  set leaves [dict create]
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set name [get_full_name [get_cells -of_objects $driver]]
    if {[string match "core_clock_leaf_*" $name]} {
      dict set leaves $name 1
    }
  }
  return [lmap name [dict keys $leaves] {$block findInst $name}]
}

# A second buffer of the leaf's size takes the registers on the far side of the median across the longer side
# of their box, from beside them, on the same input net.
proc split_leaf {leaf} {
  global block dbu
  set output ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set input [[$leaf findITerm A] getNet]
  set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? [sink_entry $iterm] : [continue]}}]
  lassign [bounding_box $sinks] left bottom right top
  set axis [expr {$right - $left >= $top - $bottom ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set name [$leaf getName]
  set buffer [odb::dbInst_create $block [$leaf getMaster] ${name}_split]
  set net [odb::dbNet_create $block [$output getName]_split]
  $net setSigType CLOCK
  if {[$output getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$output getNonDefaultRule]
  }
  foreach entry $far {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $net
  }
  set held [$input isDoNotTouch]
  $input setDoNotTouch 0
  [$buffer findITerm A] connect $input
  $input setDoNotTouch $held
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lassign [bounding_box $far] left bottom right top
  $buffer setLocation [expr {round(($left + $right) / 2.0 * $dbu)}] [expr {round(($bottom + $top) / 2.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  foreach wired [list $input $output] {
    if {[$wired getWire] ne "NULL"} {
      odb::dbWire_destroy [$wired getWire]
    }
  }
}

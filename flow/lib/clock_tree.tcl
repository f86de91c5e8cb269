# Clock trees built level by level from where their sinks stand. Each level groups the inputs of the level
# below by recursive bisection and places one driver at the centre of each group's bounding box.

proc pin_centre {iterm} {
  global dbu
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc sink_entry {iterm} {
  return [list $iterm {*}[pin_centre $iterm]]
}

proc bounding_box {entries} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

# Entries {iterm x y} split across the longer side of their box until a group holds at most $size entries
# and its box measures at most $span um in half perimeter. Each cut leaves the first half a whole number of
# full groups, so that groups come out near $size.
proc split_sinks {entries size span} {
  set count [llength $entries]
  lassign [bounding_box $entries] left bottom right top
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  if {$count <= 1 || ($count <= $size && $width + $height <= $span)} {
    return [list $entries]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $entries]
  set groups [expr {max(2, int(ceil(double($count) / $size)))}]
  set cut [expr {max(1, int(round(double($count) * ($groups / 2) / $groups)))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_sinks [lrange $sorted $cut end] $size $span]]
}

# a driver at the centre of the group, its output on a new clock net to the group's pins
proc place_driver {master name group} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach entry $group {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  lassign [bounding_box $group] left bottom right top
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {round(($left + $right) / 2.0 * $dbu - $width / 2.0)}]
  set y [expr {round(($bottom + $top) / 2.0 * $dbu - $height / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $input [expr {double($x + $width / 2.0) / $dbu}] [expr {double($y + $height / 2.0) / $dbu}]]
}

# one level of drivers over the entries, named TREE_LEVEL_N
proc drive_level {tree level master size span entries} {
  global clock_tree_nets
  set drivers {}
  foreach group [split_sinks $entries $size $span] {
    set names [dict get $clock_tree_nets $tree $level]
    set name ${tree}_${level}_[llength $names]
    dict set clock_tree_nets $tree $level [lappend names $name]
    lappend drivers [place_driver $master $name $group]
  }
  return $drivers
}

# the input pins on a net, and the net's port
proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# levels applied in turn to the entries
proc drive_levels {tree levels entries} {
  foreach level $levels {
    lassign $level name master size span
    set entries [drive_level $tree $name $master $size $span $entries]
  }
  return $entries
}

# A tree under a clock port. $levels lists {name master size span} from the leaves up. Registers get the
# leaves, and the SRAM clock buffers stand beside the leaves. Each clock gate gets the levels of the first
# entry of $gate_classes {registers level levels} that it has the registers for, over its own registers, and
# then stands among the loads of the tree's level named there, or of the root. The root at $root_at is the
# port's only load.
proc build_clock_tree {tree port levels gate_classes gate_masters root_master root_at} {
  global block dbu clock_tree_nets
  set names [lmap level $levels {lindex $level 0}]
  foreach name [concat $names root] {
    dict set clock_tree_nets $tree $name {}
  }

  # an even number of inverters on every way to a register or gate
  set paths [list [concat [lmap level $levels {lindex $level 1}] $root_master]]
  foreach class $gate_classes {
    lassign $class - join gated_levels
    set above [lrange $levels [lsearch -exact [concat $names root] $join] end]
    lappend paths [concat [lmap level [concat $gated_levels $above] {lindex $level 1}] $root_master]
    lappend paths [concat [lmap level $above {lindex $level 1}] $root_master]
  }
  foreach path $paths {
    if {[llength [lsearch -all $path *inv*]] % 2} {
      error "clock tree $tree: an odd number of inverters on the way to a register or clock gate"
    }
  }
  set net [[$block findBTerm $port] getNet]

  # sinks by kind
  set registers {}
  set gates {}
  set buffers {}
  foreach iterm [net_loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[dict exists $gate_masters [$master getName]]} {
      lappend gates $iterm
    } elseif {[[$iterm getMTerm] getName] eq "A"} {
      lappend buffers [sink_entry $iterm]
    } else {
      lappend registers [sink_entry $iterm]
    }
  }

  # each gate's own levels, with the gate moved to the centre of its loads
  set joining [dict create]
  foreach iterm $gates {
    set gate [$iterm getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lmap load [net_loads $gated] {sink_entry $load}]
    foreach class $gate_classes {
      lassign $class least join gated_levels
      if {[llength $sinks] >= $least} {
        break
      }
    }
    set loads [drive_levels $tree $gated_levels $sinks]
    foreach load $loads {
      [lindex $load 0] connect $gated
    }
    $gate swapMaster [[ord::get_db] findMaster [dict get $gate_masters [[$gate getMaster] getName]]]
    lassign [bounding_box $loads] left bottom right top
    $gate setLocation [expr {round(($left + $right) / 2.0 * $dbu - [[$gate getMaster] getWidth] / 2.0)}] \
      [expr {round(($bottom + $top) / 2.0 * $dbu - [[$gate getMaster] getHeight] / 2.0)}]
    dict lappend joining $join [sink_entry $iterm]
  }

  # levels upward, the gates joining the loads of theirs
  set entries [concat [drive_levels $tree [lrange $levels 0 0] $registers] $buffers]
  foreach level [lrange $levels 1 end] {
    if {[dict exists $joining [lindex $level 0]]} {
      lappend entries {*}[dict get $joining [lindex $level 0]]
    }
    set entries [drive_levels $tree [list $level] $entries]
  }
  if {[dict exists $joining root]} {
    lappend entries {*}[dict get $joining root]
  }

  # root
  set root [place_driver $root_master ${tree}_root $entries]
  dict set clock_tree_nets $tree root ${tree}_root
  [lindex $root 0] connect $net
  if {$root_at ne ""} {
    set inst [[lindex $root 0] getInst]
    lassign $root_at x y
    $inst setLocation [expr {round($x * $dbu - [[$inst getMaster] getWidth] / 2.0)}] \
      [expr {round($y * $dbu - [[$inst getMaster] getHeight] / 2.0)}]
  }
  return [dict get $clock_tree_nets $tree]
}

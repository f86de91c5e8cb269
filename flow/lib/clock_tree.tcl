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

# an input pin as {iterm x y capacitance}, capacitance in pF at the slow corner
proc sink_entry {iterm} {
  global pin_capacitance
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists pin_capacitance($key)]} {
    set pin_capacitance($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return [list $iterm {*}[pin_centre $iterm] $pin_capacitance($key)]
}

# pins and wire of a group, the wire as a Steiner estimate over its box at the clock rule's capacitance
proc group_load {entries} {
  global clock_rule_rc
  lassign [bounding_box $entries] left bottom right top
  set pins 0.0
  foreach entry $entries {
    set pins [expr {$pins + [lindex $entry 3]}]
  }
  set wire [expr {0.75 * sqrt([llength $entries] * ($right - $left) * ($top - $bottom)) + 0.5 * ($right - $left + $top - $bottom)}]
  return [expr {$pins + $wire * [lindex [dict get $clock_rule_rc max] 0]}]
}

proc bounding_box {entries} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

# the macros' boxes grown by their halo, in um, which groups of the levels that keep off them must not overlap
proc macro_keepouts {} {
  global block dbu clock_keepout_halo
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / $dbu - $clock_keepout_halo}] [expr {[$box yMin] / $dbu - $clock_keepout_halo}] \
        [expr {[$box xMax] / $dbu + $clock_keepout_halo}] [expr {[$box yMax] / $dbu + $clock_keepout_halo}]]
    }
  }
  return $boxes
}

# the keep-out boxes that a box overlaps
proc overlapped_keepouts {left bottom right top} {
  global clock_keepouts
  set boxes {}
  foreach box $clock_keepouts {
    lassign $box x0 y0 x1 y1
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      lappend boxes $box
    }
  }
  return $boxes
}

# The cut along a macro's edge that splits the entries most evenly, as {axis coordinate}, or "" where no edge
# of the overlapped macros parts them.
proc macro_cut {entries boxes} {
  set best ""
  set best_balance -1
  set count [llength $entries]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach {axis at} [list 1 $x0 1 $x1 2 $y0 2 $y1] {
      set below [llength [lmap entry $entries {expr {[lindex $entry $axis] < $at ? 1 : [continue]}}]]
      set balance [expr {min($below, $count - $below)}]
      if {$balance > $best_balance && $balance > 0} {
        set best [list $axis $at]
        set best_balance $balance
      }
    }
  }
  return $best
}

# Entries split across the longer side of their box until a group holds at most $size entries, its box
# measures at most $span um in half perimeter and its load is at most $load pF. Each cut by count leaves the
# first half a whole number of full groups, so that groups come out near $size. With $keep_off, a group whose
# box overlaps a macro's halo is first cut along that macro's edge, so that no group of the level straddles a
# macro.
proc split_sinks {entries size span load {keep_off 0}} {
  set count [llength $entries]
  lassign [bounding_box $entries] left bottom right top
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  set boxes {}
  if {$keep_off && $count > 1} {
    set boxes [overlapped_keepouts $left $bottom $right $top]
  }
  if {$boxes ne ""} {
    set cut [macro_cut $entries $boxes]
    if {$cut ne ""} {
      lassign $cut axis at
      set near [lmap entry $entries {expr {[lindex $entry $axis] < $at ? $entry : [continue]}}]
      set far [lmap entry $entries {expr {[lindex $entry $axis] < $at ? [continue] : $entry}}]
      return [concat [split_sinks $near $size $span $load $keep_off] [split_sinks $far $size $span $load $keep_off]]
    }
  }
  if {$count <= 1 || ($count <= $size && $width + $height <= $span && [group_load $entries] <= $load)} {
    return [list $entries]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $entries]
  set groups [expr {max(2, int(ceil(double($count) / $size)))}]
  set cut [expr {max(1, int(round(double($count) * ($groups / 2) / $groups)))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size $span $load $keep_off] \
    [split_sinks [lrange $sorted $cut end] $size $span $load $keep_off]]
}

# the nearest point to x y outside every keep-out box
proc off_keepouts {x y} {
  global clock_keepouts
  foreach box $clock_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - 1.0}] $y [expr {$x - $x0}]] [list [expr {$x1 + 1.0}] $y [expr {$x1 - $x}]] \
        [list $x [expr {$y0 - 1.0}] [expr {$y - $y0}]] [list $x [expr {$y1 + 1.0}] [expr {$y1 - $y}]]]
      lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
  }
  return [list $x $y]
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
  lassign [off_keepouts [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]] centre_x centre_y
  set x [expr {round($centre_x * $dbu - $width / 2.0)}]
  set y [expr {round($centre_y * $dbu - $height / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [sink_entry $input]
}

# one level of drivers over the entries, named TREE_LEVEL_N
proc drive_level {tree level master size span load entries} {
  global clock_tree_nets clock_keepout_levels
  set drivers {}
  foreach group [split_sinks $entries $size $span $load [expr {$level in $clock_keepout_levels}]] {
    set names [dict get $clock_tree_nets $tree $level]
    set name ${tree}_${level}_[llength $names]
    dict set clock_tree_nets $tree $level [lappend names $name]
    lappend drivers [place_driver $master $name $group]
  }
  return $drivers
}

# Each driver below the root moves to the point of its loads' box nearest its own driver, from the top
# down. The bottom-up grouping leaves a driver at the centre of its loads, which can send the wire from its
# driver across the group and back.
proc pull_toward_drivers {root_inst tree_masters} {
  global dbu
  set queue [list $root_inst]
  while {$queue ne ""} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      continue
    }
    lassign [pin_centre [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]] x y
    foreach load [net_loads $output] {
      set inst [$load getInst]
      if {[[$inst getMaster] getName] ni $tree_masters} {
        continue
      }
      set below {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set below [lmap pin [net_loads [$iterm getNet]] {sink_entry $pin}]
        }
      }
      if {$below eq ""} {
        continue
      }
      lassign [bounding_box $below] left bottom right top
      lassign [off_keepouts [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]] to_x to_y
      $inst setLocation [expr {round($to_x * $dbu - [[$inst getMaster] getWidth] / 2.0)}] \
        [expr {round($to_y * $dbu - [[$inst getMaster] getHeight] / 2.0)}]
      lappend queue $inst
    }
  }
}

# the input pins on a net, and the net's port
proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# levels applied in turn to the entries
proc drive_levels {tree levels entries} {
  foreach level $levels {
    lassign $level name master size span load
    set entries [drive_level $tree $name $master $size $span $load $entries]
  }
  return $entries
}

# A tree under a clock port. $levels lists {name master size span load} from the leaves up. Registers get the
# leaves, and the SRAM clock buffers stand beside the leaves. Each clock gate gets the levels of the first
# entry of $gate_classes {registers level levels} that it has the registers for, over its own registers, and
# then stands among the loads of the tree's level named there, or of the root. The root at $root_at is the
# port's only load.
proc build_clock_tree {tree port levels gate_classes gate_masters root_master root_at} {
  global block dbu clock_tree_nets clock_keepouts
  set clock_keepouts [macro_keepouts]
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
    lassign [off_keepouts [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]] centre_x centre_y
    $gate setLocation [expr {round($centre_x * $dbu - [[$gate getMaster] getWidth] / 2.0)}] \
      [expr {round($centre_y * $dbu - [[$gate getMaster] getHeight] / 2.0)}]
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
  set tree_masters [lsort -unique [concat [lmap level $levels {lindex $level 1}] [dict values $gate_masters] \
    {*}[lmap class $gate_classes {lmap level [lindex $class 2] {lindex $level 1}}]]]
  pull_toward_drivers [[lindex $root 0] getInst] $tree_masters
  return [dict get $clock_tree_nets $tree]
}

# Balancing of the core clock tree after it is built. The tree's levels give every register the same number of
# cells, but not the same delay: a leaf behind short, lightly loaded wires is early and one behind long wires
# round the macros late. The registers under one leaf stand within a few ps of each other, so the spread lies
# between subtrees, and each subtree is brought into a window below the latest register:
# - late: tree buffers and inverters over the latest registers step up their size while that brings the latest
#   register under them earlier;
# - early: from the quad level down, a subtree whose earliest register stands before the window gets clock
#   buffers ahead of its cell, as many as its latest register leaves room for, so that the delay goes in as
#   high in the tree as it can and costs few cells;
# - a subtree whose latest register stands after the window takes a faster first delay buffer, or loses it.
# Arrivals are the timer's, late, at the slow corner, on whatever parasitics the session holds: the estimates
# in the clock stage, the extraction in the ECO stage, where a new buffer stands where the cell's input stood
# and its short new net has no parasitics until the next extraction.

# core register clock pins, without the SRAMs'
proc core_register_pins {} {
  global sram_master
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_master} {
      lappend pins $pin
    }
  }
  return $pins
}

# the cell that drives an instance's clock input, or "" at the clock port
proc clock_parent {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getInst]
        }
      }
      return ""
    }
  }
  return ""
}

# Each register pin's cells from the root down, as odb instances; the trace stops below a cell that has
# no A or CLK input.
proc register_branches {pins} {
  global block
  set branches {}
  foreach pin $pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set driver ""
    set iterm [$inst findITerm CLK]
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    set cells {}
    while {$driver ne ""} {
      set cells [linsert $cells 0 $driver]
      set driver [clock_parent $driver]
    }
    lappend branches $cells
  }
  return $branches
}

# arrival of each register pin, late at the slow corner
proc register_arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

# subtrees: for each cell of the tree, the indices of the registers below it
proc subtrees {branches} {
  set below [dict create]
  set index 0
  foreach cells $branches {
    foreach cell $cells {
      dict lappend below [$cell getName] $index
    }
    incr index
  }
  return $below
}

proc extremes {arrivals indices} {
  set values [lmap index $indices {lindex $arrivals $index}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Late: each tree cell over registers within $reach ns of the latest steps up its ladder while that brings the
# latest register under it earlier by more than 5 ps. Returns the number of cells resized.
proc speed_late_subtrees {pins ladders reach} {
  global block
  set branches [register_branches $pins]
  set below [subtrees $branches]
  set arrivals [register_arrivals $pins]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set resized 0
  dict for {name indices} $below {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set ladder ""
    foreach candidate $ladders {
      if {$master in $candidate} {
        set ladder $candidate
      }
    }
    if {$ladder eq ""} continue
    lassign [extremes $arrivals $indices] - high
    if {$high < $latest - $reach} continue
    set under [lmap index $indices {lindex $pins $index}]
    foreach bigger [lrange $ladder [expr {[lsearch -exact $ladder $master] + 1}] end] {
      set before [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      set trial [tcl::mathfunc::max {*}[register_arrivals $under]]
      if {$trial < $high - 0.005} {
        set high $trial
        incr resized
        foreach index $indices value [register_arrivals $under] {
          lset arrivals $index $value
        }
      } else {
        $inst swapMaster [[ord::get_db] findMaster $before]
        break
      }
    }
  }
  return $resized
}

# the worst slew at a driver's loads, late at the slow corner, and whether any load is a register's or a
# clock gate's clock pin
proc load_slew {inst} {
  set output [sta::find_pin [string map {\\ ""} [$inst getName]]/[expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
  set worst 0.0
  set clock_pins 0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    if {[get_property [get_property $pin liberty_port] is_clock]} {
      set clock_pins 1
    }
  }
  return [list $worst $clock_pins]
}

# Power: from the leaves up, each tree cell steps down its ladder while its latest register stays at or before
# $top and the slew at its loads within $pin_bound where they are clock pins, else $inner_bound. A step-up
# that set no latest register is taken back this way, and an early subtree moves toward the window for free.
# Returns the number of cells resized.
proc slow_early_subtrees {pins ladders top pin_bound inner_bound} {
  global block
  set branches [register_branches $pins]
  set below [subtrees $branches]
  set depth [dict create]
  foreach cells $branches {
    set level 0
    foreach cell $cells {
      incr level
      dict set depth [$cell getName] $level
    }
  }
  set resized 0
  foreach item [lsort -integer -decreasing -index 1 [lmap {name level} $depth {list $name $level}]] {
    set inst [$block findInst [lindex $item 0]]
    set ladder ""
    foreach candidate $ladders {
      if {[[$inst getMaster] getName] in $candidate} {
        set ladder $candidate
      }
    }
    if {$ladder eq ""} continue
    set under [lmap index [dict get $below [$inst getName]] {lindex $pins $index}]
    while {[set at [lsearch -exact $ladder [[$inst getMaster] getName]]] > 0} {
      set before [lindex $ladder $at]
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$at - 1}]]]
      lassign [load_slew $inst] slew clock_pins
      set bound [expr {$clock_pins ? $pin_bound : $inner_bound}]
      if {$slew > $bound || [tcl::mathfunc::max {*}[register_arrivals $under]] > $top} {
        $inst swapMaster [[ord::get_db] findMaster $before]
        break
      }
      incr resized
    }
  }
  return $resized
}

# the mean delay of the delay buffers that this step put in, input to output, late at the slow corner
proc delay_buffer_step {default} {
  set total 0.0
  set count 0
  foreach cell [get_cells -quiet clock_balance_*] {
    set input [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    set output [get_pins -of_objects $cell -filter "lib_pin_name == X"]
    set total [expr {$total + [get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $total / $count : $default}]
}

# delay buffers put ahead of a cell by this step are named after it
proc delay_buffers_of {inst} {
  set buffers {}
  set parent [clock_parent $inst]
  while {$parent ne "" && [string match "clock_balance_*" [$parent getName]]} {
    lappend buffers $parent
    set parent [clock_parent $parent]
  }
  return $buffers
}

# a clock buffer between a cell's clock input and its driver, beside the cell
proc insert_delay_buffer {inst master} {
  global block clock_balance_count
  if {![info exists clock_balance_count]} {
    set clock_balance_count 0
  }
  while {[$block findInst clock_balance_$clock_balance_count] ne "NULL" \
      || [$block findNet clock_balance_${clock_balance_count}_net] ne "NULL"} {
    incr clock_balance_count
  }
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  set net [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_balance_$clock_balance_count]
  set output [odb::dbNet_create $block clock_balance_${clock_balance_count}_net]
  $output setSigType CLOCK
  # a clock gate's output net is dont_touch against the repairs, which also bars this edit
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $input disconnect
  $input connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $net setDoNotTouch $held
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  return $buffer
}

# takes out the delay buffer just ahead of a cell
proc remove_delay_buffer {inst} {
  set buffer [lindex [delay_buffers_of $inst] 0]
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  set output [$input getNet]
  set net [[$buffer findITerm A] getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$buffer findITerm A] disconnect
  $input disconnect
  $input connect $net
  $net setDoNotTouch $held
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# balance buffers on the way from the root to a cell
proc balance_depth {inst} {
  set count 0
  set parent [clock_parent $inst]
  while {$parent ne ""} {
    if {[string match "clock_balance_*" [$parent getName]]} {
      incr count
    }
    set parent [clock_parent $parent]
  }
  return $count
}

# A node whose latest register stands past the top takes a faster first delay buffer, up the ladder, and loses
# it when even the fastest leaves the node late. Returns 1 when a buffer came out.
proc trim_node {inst indices pins top ladder} {
  set under [lmap index $indices {lindex $pins $index}]
  set buffers [delay_buffers_of $inst]
  set first [lindex $buffers 0]
  set master [[$first getMaster] getName]
  foreach bigger [lrange $ladder [expr {[lsearch -exact $ladder $master] + 1}] end] {
    $first swapMaster [[ord::get_db] findMaster $bigger]
    if {[tcl::mathfunc::max {*}[register_arrivals $under]] <= $top} {
      return 0
    }
  }
  $first swapMaster [[ord::get_db] findMaster [lindex $ladder 0]]
  remove_delay_buffer $inst
  return 1
}

# Subtrees brought into the window [top - window, top], level by level from the quads down. At each level a
# node whose earliest register stands before the window takes one delay buffer ahead of it while its latest
# register has room for the gain that the node's last buffer gave; after each round the session's parasitics
# are brought up to date by $refresh and the gains measured. A node past the top is trimmed. No register gets
# more than $most buffers. Returns {inserted removed}.
proc balance_subtrees {pins window top master ladder most refresh} {
  global block
  set low [expr {$top - $window}]
  set branches [register_branches $pins]
  set below [subtrees $branches]
  set depth [dict create]
  foreach cells $branches {
    set level 0
    foreach cell $cells {
      if {![string match "clock_balance_*" [$cell getName]]} {
        incr level
        dict set depth [$cell getName] $level
      }
    }
  }
  set inserted 0
  set removed 0
  set gains [dict create]
  foreach level [lsort -integer -unique [dict values $depth]] {
    if {$level < 3} continue
    set nodes [lmap {name at} $depth {expr {$at == $level ? $name : [continue]}}]
    for {set round 0} {$round <= $most} {incr round} {
      set arrivals [register_arrivals $pins]
      set added [dict create]
      foreach name $nodes {
        set inst [$block findInst $name]
        set indices [dict get $below $name]
        lassign [extremes $arrivals $indices] early late
        if {$late > $top && [delay_buffers_of $inst] ne ""} {
          incr removed [trim_node $inst $indices $pins $top $ladder]
          continue
        }
        set gain [expr {[dict exists $gains $name] ? [dict get $gains $name] : 0.0}]
        if {$early < $low && $late + $gain <= $top && [balance_depth $inst] < $most} {
          insert_delay_buffer $inst $master
          incr inserted
          dict set added $name $early
        }
      }
      if {[dict size $added] == 0} {
        break
      }
      uplevel #0 $refresh
      set arrivals [register_arrivals $pins]
      dict for {name early} $added {
        lassign [extremes $arrivals [dict get $below $name]] now -
        dict set gains $name [expr {max(0.01, $now - $early)}]
      }
    }
    # the level's last round may have left nodes past the top
    set arrivals [register_arrivals $pins]
    foreach name $nodes {
      set inst [$block findInst $name]
      set indices [dict get $below $name]
      lassign [extremes $arrivals $indices] early late
      if {$late > $top && [delay_buffers_of $inst] ne ""} {
        incr removed [trim_node $inst $indices $pins $top $ladder]
      }
    }
    uplevel #0 $refresh
  }
  return [list $inserted $removed]
}

# the core registers' earliest, mean and latest arrival
proc core_arrival_summary {pins} {
  set arrivals [register_arrivals $pins]
  return [list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals]]
}

# the latest and the earliest register's way from the pin: each cell with its master, place, fanout and the
# arrival at its output, late at the slow corner
proc report_extreme_branches {pins label} {
  global block
  set arrivals [register_arrivals $pins]
  set latest 0
  set earliest 0
  set index 0
  foreach arrival $arrivals {
    if {$arrival > [lindex $arrivals $latest]} {
      set latest $index
    }
    if {$arrival < [lindex $arrivals $earliest]} {
      set earliest $index
    }
    incr index
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach kind {latest earliest} index [list $latest $earliest] {
    set pin [lindex $pins $index]
    puts [format "%s: %s register %s at %.3f ns" $label $kind [get_full_name $pin] [lindex $arrivals $index]]
    foreach cell [lindex [register_branches [list $pin]] 0] {
      set fanout 0
      set arrival ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set fanout [llength [lmap other [[$iterm getNet] getITerms] {expr {[$other isInputSignal] ? 1 : [continue]}}]]
          set output [sta::find_pin [string map {\\ ""} [$cell getName]]/[[$iterm getMTerm] getName]]
          if {$output ne "NULL" && $output ne ""} {
            set arrival [format %.3f [tcl::mathfunc::min [get_property $output arrival_max_rise] \
              [get_property $output arrival_max_fall]]]
          }
        }
      }
      set box [$cell getBBox]
      puts [format "%s:   %-44s %-10s %8.1f %8.1f %4d %7s" $label [$cell getName] \
        [string map {sky130_fd_sc_hd__ ""} [[$cell getMaster] getName]] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $fanout $arrival]
    }
  }
}

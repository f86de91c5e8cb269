proc is_plain_flop {name} {
  global scan_plain_flops
  foreach pattern $scan_plain_flops {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc swap_scan_flops {} {
  global block scan_plain_flops scan_enable_port
  set db [ord::get_db]
  set enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set plain 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> library cell]} continue
    if {[is_plain_flop $name]} {
      incr plain
      continue
    }
    set master [$db findMaster ${library}s$cell]
    if {$master eq "NULL"} {
      error "scan: no scan flop for [[$inst getMaster] getName]"
    }

    # a scan flop has more pins, so the cell is made anew and rewired
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    incr swapped
  }
  foreach pattern $scan_plain_flops {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "scan: no flop matches $pattern"
    }
  }
  puts "scan: $swapped scan flops, $plain plain flops"
}

# the port at the root of a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
}

# flops as {inst x y}, split into count groups of equal size by halving the longer side
proc split_flops {flops count} {
  if {$count == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $flops]
  set first_count [expr {$count / 2}]
  set cut [expr {([llength $flops] * $first_count) / $count}]
  return [concat \
    [split_flops [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_flops [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# serpentine order through strips along the longer side
proc order_flops {flops strip} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - $x_min >= [tcl::mathfunc::max {*}$ys] - $y_min}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$wide} {
      set band [expr {int(($y - $y_min) / $strip)}]
      set along [expr {$band % 2 ? -$x : $x}]
    } else {
      set band [expr {int(($x - $x_min) / $strip)}]
      set along [expr {$band % 2 ? -$y : $y}]
    }
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -real -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
}

proc connect_chain {index flops} {
  global block scan_out_gate scan_out_enable
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no port for chain $index"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain${index}_$position]
      $q connect $net
    }
    incr position
  }

  # The port reads the last flop through a gate on the test mode pin, so that it stays at 0 in
  # functional operation as the port of the RTL does. A gate on the scan enable would time a path
  # from that input to every scan output, which no mode of sign-off has.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$index]
  set gated [odb::dbNet_create $block scan_out_gated_$index]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm $scan_out_enable] getNet]
  [$gate findITerm X] connect $gated
  $gate setLocation {*}[[lindex $flops end] getLocation]
  $gate setPlacementStatus PLACED

  # the port leaves its tie cell for the gate
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $gated
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $tied
      foreach tie $drivers {
        set used 0
        foreach iterm [$tie getITerms] {
          if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }
}

# scan enable tree, built bottom up over groups of neighbouring scan flops
proc buffer_scan_enable {chains} {
  global block scan_enable_port scan_enable_buffer scan_enable_fanout
  set root [[$block findBTerm $scan_enable_port] getNet]
  set master [[ord::get_db] findMaster $scan_enable_buffer]
  set loads {}
  foreach chain $chains {
    foreach inst $chain {
      set iterm [$inst findITerm SCE]
      $iterm disconnect
      lappend loads $iterm
    }
  }
  set level 0
  set buffers {}
  while {[llength $loads] > $scan_enable_fanout} {
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first $scan_enable_fanout} {
      set group [lrange $loads $first [expr {$first + $scan_enable_fanout - 1}]]
      set name scan_enable_${level}_[llength $drivers]
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach iterm $group {
        $iterm connect $net
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
      lappend drivers [$buffer findITerm A]
    }
    set loads $drivers
    incr level
  }
  foreach iterm $loads {
    $iterm connect $root
  }
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  puts "scan: scan enable tree of [llength $buffers] buffers in $level levels"
}

proc stitch_scan_chains {} {
  global block scan_core_clock scan_core_chains scan_axi_clock scan_axi_chain scan_strip_height
  set dbu [$block getDbUnitsPerMicron]
  set core_flops {}
  set axi_flops {}
  foreach inst [$block getInsts] {
    if {![string match *__s*df* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set flop [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {$port eq $scan_core_clock} {
      lappend core_flops $flop
    } elseif {$port eq $scan_axi_clock} {
      lappend axi_flops $flop
    } else {
      error "scan: [$inst getName] is clocked from '$port'"
    }
  }

  set chains {}
  foreach group [split_flops $core_flops $scan_core_chains] {
    lappend chains [order_flops $group $scan_strip_height]
  }
  lappend chains [order_flops $axi_flops $scan_strip_height]
  if {[llength $chains] - 1 != $scan_axi_chain} {
    error "scan: the axi chain must follow the core chains"
  }
  set index 0
  foreach chain $chains {
    connect_chain $index $chain
    puts "scan: chain $index of [llength $chain] flops"
    incr index
  }
  buffer_scan_enable $chains
}

# One round of repair on the routed change of held routing. The change's repair before routing works on
# global routes, and held wiring makes some detailed routes longer than those. Here the routed layout is
# extracted as sign-off extracts it, and where a limit or a path is missed, repair works on the change's own
# cells and nets alone. Its new, resized and moved cells are legalised off the clock tree's wiring, and the
# nets on their pins lose their wires, to be routed again among the held wiring.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach part {common scan clock repair route eco} {
  source $flow_dir/settings/$part.tcl
}
source $flow_dir/lib/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/lib/extraction.tcl
set start_time [clock seconds]

# Sign-off judges slew on the nets that the test pins hold constant, which the timer here leaves out
# under the case analysis of the constraints. Checks and repair lift it while they run.
proc with_test_ports_free {script} {
  global test_ports
  unset_case_analysis [get_ports $test_ports]
  set result [uplevel 1 $script]
  read_sdc $::env(SDC)
  return $result
}

proc slew_violations {file} {
  with_test_ports_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  }
  set stream [open $file]
  set count [regexp -all -line {\(VIOLATED\)} [read $stream]]
  close $stream
  return $count
}

# the change as the routing before left it: its cells and nets by name, and the lines of its list
set stream [open $::env(CHANGE)]
set change_lines [split [string trim [read $stream]] \n]
close $stream
set added [dict create]
set changed_nets [dict create]
foreach line $change_lines {
  if {[regexp {^(added|swept|nets) \d+$} $line]} {
    continue
  }
  if {[regexp {^added (\S+)$} $line -> name]} {
    dict set added $name 1
  } elseif {[regexp {^net (\S+)$} $line -> name]} {
    dict set changed_nets $name 1
  }
}
foreach name [dict keys $added] {
  if {[$block findInst $name] eq "NULL"} {
    error "eco repair: added cell $name is not in the database"
  }
}

# routed parasitics, max rules at the slow corner and min rules at the fast one
write_def $stage_dir/extract.def
extract_routed $stage_dir/extract.def [list max $stage_dir/slow.spef min $stage_dir/fast.spef]
read_spef -corner slow $stage_dir/slow.spef
read_spef -corner fast $stage_dir/fast.spef
report_stage eco_repair_start
set slews [slew_violations $stage_dir/electrical_before.rpt]
set setup_slack [sta::worst_slack -max -corner slow]
set hold_slack [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
puts [format "eco repair: %d slew, capacitance or fanout violations, setup %.3f ns, hold %.3f ns" \
  $slews $setup_slack $hold_slack]
set verdict [open $stage_dir/repair.txt w]
if {$slews == 0 && $setup_slack >= 0 && $hold_slack >= 0} {
  puts $verdict clean
  close $verdict
  puts "eco repair: nothing to repair, [expr {[clock seconds] - $start_time}] s"
  exit
}

# Every start cell and every net outside the change stays as it is, and so do the clock nets. Start cells
# are locked, since repair otherwise shifts cells to make room.
remove_fillers
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] || [$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
set start_places [dict create]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  dict set places $name [$inst getLocation]
  if {![dict exists $added $name]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
with_test_ports_free {
  repair_design
}
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold_slack < 0} {
  set hold_cells [cell_list $tech_hold_cells]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
}

# the cells that repair added, resized or moved, legalised off the clock tree's wiring on li1 and met1 with
# every other cell held
set repaired [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    dict set repaired $inst new
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set repaired $inst resized
  } elseif {[dict get $places $name] ne [$inst getLocation]} {
    if {![dict exists $added $name]} {
      error "eco repair: start cell $name moved"
    }
    dict set repaired $inst moved
  }
}
if {[dict size $repaired] == 0} {
  puts $verdict unrepaired
  close $verdict
  puts "eco repair: repair changed no cell, the violations stand"
  exit
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $repaired $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source $::env(CLOCK_KEEPOUT)
set keepouts [lmap box $clock_keepout {odb::dbBlockage_create $block {*}$box}]
detailed_placement
foreach blockage $keepouts {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $added $name] && ![dict exists $repaired $inst] && [dict get $places $name] ne [$inst getLocation]} {
    error "eco repair: start cell $name moved in legalisation"
  }
}
set counts [dict create new 0 resized 0 moved 0]
dict for {inst kind} $repaired {
  dict incr counts $kind
}
puts "eco repair: [dict get $counts new] cells added, [dict get $counts resized] resized and\
  [dict get $counts moved] moved by repair"

# the nets on the pins of those cells route again
set route_nets [dict create]
dict for {inst kind} $repaired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      if {[$net getSigType] eq "CLOCK"} {
        error "eco repair: [$inst getName] is on clock net [$net getName]"
      }
      dict set route_nets [$net getName] $net
    }
  }
}
dict for {name net} $route_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set changed_nets $name 1
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

write_def $stage_dir/placed.def
set stream [open $stage_dir/route_nets.txt w]
puts $stream [join [lsort [dict keys $route_nets]] \n]
close $stream
set stream [open $stage_dir/new_cells.txt w]
puts $stream [join [lsort [lmap inst [dict keys $repaired] {$inst getName}]] \n]
close $stream

# the change's list with repair's cells and nets, for the next sessions
set new_names [lmap {inst kind} $repaired {expr {$kind eq "new" ? [$inst getName] : [continue]}}]
set stream [open $stage_dir/change_placed.txt w]
foreach line $change_lines {
  if {[regexp {^added (\d+)$} $line -> count]} {
    set line "added [expr {$count + [llength $new_names]}]"
  } elseif {[regexp {^nets (\d+)$} $line]} {
    set line "nets [dict size $changed_nets]"
  } elseif {[regexp {^net } $line]} {
    continue
  }
  puts $stream $line
}
foreach name [lsort [dict keys $changed_nets]] {
  puts $stream "net $name"
}
foreach name $new_names {
  puts $stream "added $name"
}
close $stream
puts $verdict changed
close $verdict
puts "eco repair: [dict size $route_nets] nets to route again, [expr {[clock seconds] - $start_time}] s"

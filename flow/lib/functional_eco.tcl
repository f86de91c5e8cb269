set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach part {common scan clock repair route eco} {
  source $flow_dir/settings/$part.tcl
}
source $flow_dir/lib/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(CONES)
set start_time [clock seconds]

# Sign-off judges slew on the nets that the test pins hold constant, which the timer here leaves out
# under the case analysis of the constraints. Repair lifts it while it runs.
proc with_test_ports_free {script} {
  global test_ports
  unset_case_analysis [get_ports $test_ports]
  set result [uplevel 1 $script]
  read_sdc $::env(SDC)
  return $result
}

# The database holds a netlist's names with their brackets escaped, as the reader of the start netlist
# left them. New cells and nets take the same form, or their DEF names differ from the netlist's and
# extraction can't match their pins.
proc db_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  string map {[ \\[ ] \\]} $name
}

proc inst_named {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    error "functional eco: no cell $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "functional eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_[string map {\\ {} . _ [ _ ] _ $ _} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# the start state, for the figures of the change
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

# a start cell that a step moved is named, since the change must leave every one in place
proc report_moved_start_cells {step} {
  global block start_places
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
      incr moved
      puts "functional eco: $step moved start cell $name"
    }
  }
  puts "functional eco: $moved start cells moved after $step"
}

set changed_nets [dict create]
proc touch {net} {
  global changed_nets
  dict set changed_nets [$net getName] 1
}

remove_fillers
global_route -start_incremental

# new registers, as scan flops
set new_insts {}
set new_flops {}
foreach entry $eco_new_registers {
  lassign $entry name master
  regsub {__(e?df)} $master {__s\1} scan_master
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] [db_name $name]]
  lappend new_insts $inst
  lappend new_flops $inst
}

# cone cells and their inner nets
set new_nets [dict create]
foreach name $eco_nets {
  dict set new_nets $name [odb::dbNet_create $block [db_name $name]]
}
foreach entry $eco_cells {
  lassign $entry name master
  lappend new_insts [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
}

proc source_net {kind args} {
  global new_nets block
  switch $kind {
    net {
      return [dict get $new_nets [lindex $args 0]]
    }
    port {
      return [[$block findBTerm [lindex $args 0]] getNet]
    }
    new - pin {
      return [pin_net [inst_named [lindex $args 0]] [lindex $args 1]]
    }
  }
  error "functional eco: unknown source $kind"
}

foreach entry $eco_connections {
  lassign $entry name pin kind
  set net [source_net $kind {*}[lrange $entry 3 end]]
  [[inst_named $name] findITerm $pin] connect $net
  touch $net
}

# data pins of the changed and new registers
set like_pins {}
set old_data_nets {}
foreach entry $eco_register_pins {
  lassign $entry name pin kind
  set iterm [[inst_named $name] findITerm $pin]
  if {$kind eq "like"} {
    lappend like_pins [list $iterm [lrange $entry 3 end]]
    continue
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_data_nets $old
    touch $old
  }
  set net [source_net $kind {*}[lrange $entry 3 end]]
  $iterm connect $net
  touch $net
}

# sweep the cells that the old data pins leave without loads
# An antenna diode is no load. The diodes of a dead net go with it, and the antenna check adds any
# that the new wires need.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set swept {}
set removed_nets {}
set work [lsort -unique [lmap net $old_data_nets {$net getName}]]
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(s?e?df|s?dlclkp|dlx|dlr)} [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    foreach iterm [$net getITerms] {
      if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
        lappend swept [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    foreach input $inputs {
      dict set changed_nets $input 1
      if {[lsearch -exact $work $input] < 0} {
        lappend work $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset changed_nets [$net getName]
    lappend removed_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "functional eco: [llength $swept] cells swept"

# First places: each new cell at the mean of the pins that it connects to, new cells taken again as
# they are placed, so that a cone settles between its inputs and its register.
proc connected_points {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $placed $neighbour] || [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM}} {
        lappend points [centre $neighbour]
      }
    }
  }
  return $points
}

set placed [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_insts {
    set points [connected_points $inst $placed]
    if {![llength $points]} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
foreach inst $new_insts {
  if {![dict exists $placed $inst]} {
    error "functional eco: [$inst getName] connects to no placed cell"
  }
}

# With the other nets held while the change routes, new cells keep off the clock tree's wiring on li1 and
# met1, where the router could reach their pins only by moving the tree's wires.
set held_routing [expr {[info exists ::env(CLOCK_KEEPOUT)]}]
set keepouts {}
if {$held_routing} {
  source $::env(CLOCK_KEEPOUT)
  set keepouts [lmap box $clock_keepout {odb::dbBlockage_create $block {*}$box}]
  puts "functional eco: [llength $keepouts] keep-outs over the clock wiring"
}

# Legalise the new cells beside their loads, every start cell held. A cell that lands far from its
# first place is named, since its wires then cost time.
proc legalise_new_cells {} {
  global block start_masters dbu
  set held {}
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    } else {
      dict set before $inst [$inst getLocation]
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set far 0
  dict for {inst location} $before {
    set span [expr {double([distance $location [$inst getLocation]]) / $dbu}]
    if {$span > 50.0} {
      incr far
      puts [format "functional eco: %s moved %.1f um in legalisation" [$inst getName] $span]
    }
  }
  puts "functional eco: [dict size $before] new cells legalised, $far moved over 50 um"
  report_moved_start_cells legalisation
}
legalise_new_cells

# clock and reset of the new flops from the nearest register that shares them
set clock_siblings {}
foreach entry $like_pins {
  lassign $entry iterm siblings
  set here [centre [$iterm getInst]]
  set best ""
  foreach name $siblings {
    set sibling [inst_named $name]
    set span [distance $here [centre $sibling]]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $sibling]
    }
  }
  set net [[[lindex $best 1] findITerm [[$iterm getMTerm] getName]] getNet]
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    set clock_siblings $siblings
  }
  $iterm connect $net
  touch $net
  puts "functional eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName],\
    beside [[lindex $best 1] getName]"
}

# The new flops go into the chain of the nearest scan flop on their clock, ahead of it, and take its
# scan enable.
set chained {}
foreach name $clock_siblings {
  set inst [inst_named $name]
  set scd [$inst findITerm SCD]
  if {$scd ne "NULL" && [$scd getNet] ne "NULL"} {
    lappend chained $inst
  }
}
set group_x 0
set group_y 0
foreach inst $new_flops {
  lassign [centre $inst] x y
  incr group_x $x
  incr group_y $y
}
set group [list [expr {$group_x / [llength $new_flops]}] [expr {$group_y / [llength $new_flops]}]]
set best ""
foreach inst $chained {
  set span [distance $group [centre $inst]]
  if {$best eq "" || $span < [lindex $best 0]} {
    set best [list $span $inst]
  }
}
set next [lindex $best 1]
set scan_input [[$next findITerm SCD] getNet]
set enable [[$next findITerm SCE] getNet]
touch $scan_input
touch $enable
[$next findITerm SCD] disconnect
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  [$inst findITerm SCD] connect $scan_input
  [$inst findITerm SCE] connect $enable
  set scan_input [pin_net $inst Q]
  touch $scan_input
}
[$next findITerm SCD] connect $scan_input
puts "functional eco: [llength $new_flops] new flops stitched ahead of [$next getName]"

# Repair touches the new cells and the nets that the change gave new pins alone. Every start cell and
# every other net is held, and so are the clock nets.
proc new_cells {} {
  global block start_masters fill_cells
  lmap inst [$block getInsts] {
    expr {[dict exists $start_masters [$inst getName]] || [[$inst getMaster] getName] in $fill_cells ? [continue] : $inst}
  }
}

proc repair_new_paths {estimate margin} {
  global block changed_nets start_masters hold_margin tech_hold_cells
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $changed_nets [$net getName]] || [$net getSigType] eq "CLOCK"} {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
      }
    }
  }
  # repair otherwise shifts start cells to make room, dont_touch or not
  set held_insts {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]]} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  estimate_parasitics $estimate
  with_test_ports_free {
    repair_design
  }
  repair_timing -setup -setup_margin $margin
  set hold_cells [cell_list $tech_hold_cells]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  report_moved_start_cells repair
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [new_cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        touch [$iterm getNet]
      }
    }
  }
  legalise_new_cells
}

# only the new and changed nets lose their wires and route again
proc route_changed_nets {} {
  global block changed_nets
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict unset changed_nets $name
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  global_route -end_incremental
}

report_stage eco_placed
repair_new_paths -placement $setup_margin
report_stage eco_repaired
route_changed_nets

# The global routes of the new nets run round congestion, so the new paths are repaired once more on
# them, with the margin of the routing stage.
estimate_parasitics -global_routing
report_stage eco_routed
global_route -start_incremental
repair_new_paths -global_routing $route_setup_margin
route_changed_nets
estimate_parasitics -global_routing
report_stage eco_routed_repaired $route_setup_margin
set new_names [lmap inst [new_cells] {$inst getName}]
puts "functional eco: [llength $new_names] cells added, [dict size $changed_nets] nets to route"
# one name at a time, since the timer takes a list of escaped names as one name
set new_sta_cells [lmap name $new_names {get_cells $name}]
report_checks -path_delay max -corner slow -through [get_pins -of_objects $new_sta_cells] \
  -fields {fanout capacitance slew} > $stage_dir/new_setup_paths.rpt
report_checks -path_delay min -corner fast -through [get_pins -of_objects $new_sta_cells] \
  -fields {fanout capacitance slew} > $stage_dir/new_hold_paths.rpt
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5

if {$held_routing} {
  # Detailed routing and antenna repair run in sessions of their own, on a DEF in which every other net is
  # held as special wiring, since the router otherwise moves neighbouring wires, clock nets included, to make
  # way for the changed nets. The placed DEF keeps the start wiring of every unchanged net.
  foreach blockage $keepouts {
    odb::dbBlockage_destroy $blockage
  }
  write_def $stage_dir/placed.def
  set stream [open $stage_dir/route_nets.txt w]
  puts $stream [join [lsort [dict keys $changed_nets]] \n]
  close $stream
  set stream [open $stage_dir/removed_nets.txt w]
  puts $stream [join [lsort $removed_nets] \n]
  close $stream
  set change_file $stage_dir/change_placed.txt
} else {
  # The router moves neighbouring wires to make way for the changed nets, and dont_touch does not keep them in
  # place. Start cells stay put while antenna repair places its diodes.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set antennas [route_details $antenna_rounds]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  report_moved_start_cells routing
  filler_placement $fill_cells
  global_connect
  check_placement

  set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
  if {$antennas > 0} {
    error "functional eco: $antennas nets break an antenna rule, see $stage_dir/antenna.rpt"
  }
  write_db $stage_dir/$design.odb
  write_def $stage_dir/$design.def
  write_verilog -remove_cells $fill_cells $stage_dir/$design.v
  set change_file $stage_dir/change.txt
}

set stream [open $change_file w]
puts $stream "added [llength [new_cells]]"
puts $stream "swept [llength $swept]"
puts $stream "nets [dict size $changed_nets]"
foreach name $swept {
  puts $stream "swept $name"
}
foreach name [lsort [dict keys $changed_nets]] {
  puts $stream "net $name"
}
foreach name [lmap inst [new_cells] {$inst getName}] {
  puts $stream "added $name"
}
close $stream
puts "functional eco: [expr {[clock seconds] - $start_time}] s from the start database to the [expr {$held_routing ? {placed} : {routed}}] change"

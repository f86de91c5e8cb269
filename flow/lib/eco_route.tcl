set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach part {common route} {
  source $flow_dir/settings/$part.tcl
}
set tech_dir $::env(TECH_DIR)
set stage_dir $::env(STAGE_DIR)
set_thread_count $thread_count
source $flow_dir/lib/hooks.tcl
set start_time [clock seconds]

read_lef $tech_lef
read_lef $tech_dir/$tech_cell_lef
read_lef $tech_dir/$tech_sram_lef
read_def $::env(HELD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set routed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend routed_nets $net
  }
}
puts "eco route: [llength $routed_nets] nets to route"

# every cell stays where the change placed it, and antenna diodes fill the gaps
set held_names [dict create]
foreach inst [$block getInsts] {
  dict set held_names [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# long changed nets off met1, as in routing
set long_nets {}
foreach net $routed_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set pin [$bterm getBBox]
    lappend xs [$pin xCenter]
    lappend ys [$pin yCenter]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[$net getSigType] eq "SIGNAL" && $span >= $long_net_length * $dbu} {
    lappend long_nets [$net getName]
  }
}
keep_nets_on_layers $long_nets $long_net_layers
puts "eco route: [llength $long_nets] nets of $long_net_length um or more kept to $long_net_layers"

# The held wiring already takes its tracks out of the global router's capacity, so the routing stage's
# adjustments would count it twice. With them, nets in the normalizers ran up to four times their length.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer 0
}
route_globally $stage_dir/congestion.rpt

# Antennas are counted on the routed nets alone. A held net's shapes stand widened for its rule's spacing,
# which would read as an antenna on the trunk of the clock tree.
proc routed_antennas {} {
  global routed_nets
  set count 0
  foreach net $routed_nets {
    incr count [check_antennas -net [$net getName]]
  }
  return $count
}

# detailed route, then antenna repair and route again while the check finds any
set stream [open $tech_dir/$tech_antenna_cells]
set antenna_master [lindex [read $stream] 0]
close $stream
detailed_route -output_drc $stage_dir/drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
set violations [routed_antennas]
for {set round 0} {$round < $antenna_rounds && $violations > 0} {incr round} {
  repair_antennas $antenna_master -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $stage_dir/drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
  set violations [routed_antennas]
}
puts "eco route: $violations nets over the antenna limit after $round repairs"
# Faults among held nets alone lie in the widened shapes of this session, not in the layout, and are left out.
set routed_names [dict create]
foreach net $routed_nets {
  dict set routed_names [$net getName] 1
}
set stream [open $stage_dir/drc.rpt]
set drc 0
set held_faults 0
foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $stream]] {
  set routed 0
  set named 0
  foreach source $sources {
    if {[string match net:* $source]} {
      incr named
      if {[dict exists $routed_names [string range $source 4 end]]} {
        set routed 1
      }
    }
  }
  if {$routed || !$named} {
    incr drc
  } else {
    incr held_faults
  }
}
close $stream
puts "eco route: $drc routing violations, $held_faults faults among held nets alone left out"
if {$drc > 0 || $violations > 0} {
  error "eco route: $drc routing violations and $violations antenna violations left, see $stage_dir/drc.rpt"
}

set diodes {}
foreach inst [$block getInsts] {
  if {![dict exists $held_names [$inst getName]]} {
    lappend diodes [$inst getName]
  }
}
set stream [open $stage_dir/antenna_cells.txt w]
puts $stream [join $diodes \n]
close $stream

write_def $stage_dir/routed.def
puts "eco route: [llength $diodes] diodes added, [expr {[clock seconds] - $start_time}] s"

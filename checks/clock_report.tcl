set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source [file join [file dirname [file normalize [info script]]] clock_tree.tcl]
set tech_dir $::env(TECH_DIR)

# bounds, at the slow corner but for power, and the crossing offset at ff too
set core_mean_limit 3.0
set core_spread_limit 0.5
set core_level_limit 10
set core_level_mean_limit 9.0
# Balanced trees stand no further apart at the crossing than the two clock pins may, which is the
# offset that the uncertainty between the clocks already holds.
set offset_limit 0.1
# the technology set-up's limit on every SRAM input
set sram_clock_slew_limit 0.15
# clock network power on the workload at 80 MHz, typical corner, in mW
set clock_power_limit [expr {[info exists ::env(CLOCK_POWER_LIMIT)] ? $::env(CLOCK_POWER_LIMIT) : 10.4}]
# The split sums the capacitances, activities and cell powers that report_power takes, so the two totals
# differ only by rounding unless report_power counts a cell that the traces miss. At 0.1% one tree cell
# (about 9 uW of a tree's 11.6 mW) is seen.
set clock_power_tolerance 0.001

set typical_lib $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set typical_voltage 1.80

set failures {}
proc failure {message} {
  global failures
  lappend failures $message
}

proc given {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

# layout and libraries, timing at ss, the crossing at ff too and power at tt
# The ff corner is timed only on sign-off's fast extraction. The SRAM has a typical view only, which every
# corner takes.
set corners [list ss $slow_lib tt $typical_lib]
if {[given FAST_SPEF]} {
  lappend corners ff $fast_lib
}
define_corners {*}[dict keys $corners]
read_lef $tech_lef
read_lef $cell_lef
read_lef $tech_dir/$tech_sram_lef
dict for {corner library} $corners {
  read_liberty -corner $corner $library
  read_liberty -corner $corner $tech_dir/$tech_sram_lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
set typical [sta::find_scene tt]

# propagated clocks in functional operation
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_case_analysis 0 [get_ports $test_ports]
source $tech_dir/$tech_layer_rc
# the tree's nets keep the clock rule, whose capacitance the estimates take at both corners
source $tech_dir/clock_rule.tcl
lassign [dict get $clock_rule_rc max] capacitance resistance
set_wire_rc -clock -capacitance $capacitance -resistance $resistance
if {![given SPEF] || ![given POWER_SPEF]} {
  estimate_parasitics -placement
}
if {[given SPEF]} {
  read_spef -corner ss $::env(SPEF)
  set parasitics "extracted"
} else {
  set parasitics "estimated from placement"
}
if {[given POWER_SPEF]} {
  read_spef -corner tt $::env(POWER_SPEF)
  set power_parasitics "extracted ([file tail $::env(POWER_SPEF)])"
} else {
  set power_parasitics "estimated from placement"
}
if {[given FAST_SPEF]} {
  read_spef -corner ff $::env(FAST_SPEF)
}

# a built tree has clock buffers
set stream [open $tech_dir/clock_cells.txt]
set clock_masters [split [string trim [read $stream]] \n]
close $stream
set tree_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_masters} {
    incr tree_cells
  }
}
if {$tree_cells == 0} {
  failure "no clock buffer or inverter in the layout: the tree is not built"
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc summary {pins {property arrival_max_rise}} {
  set values [lsort -real [lmap pin $pins {get_property $pin $property}]]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set count [llength $values]
  return [list $count [lindex $values 0] [expr {$total / $count}] [lindex $values end]]
}

# sinks by clock, flops apart from the SRAMs
set sram_names {}
set sram_cells [get_cells -quiet -filter "ref_name == $sram_master" *]
if {$sram_cells ne ""} {
  set sram_names [lmap pin [get_pins -of_objects $sram_cells -filter "direction == input && name =~ clk*"] {get_full_name $pin}]
}
puts [format "%-9s %-6s %6s %8s %8s %8s %8s" clock kind count min mean max skew]
foreach clock {core_clk axi_clk} {
  set flops {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name $pin] in $sram_names} {
      lappend srams $pin
    } else {
      lappend flops $pin
    }
  }
  set sinks($clock) $flops
  foreach kind {flops srams all} pins [list $flops $srams [concat $flops $srams]] {
    if {$pins eq ""} continue
    lassign [summary $pins] count low mean high
    puts [format "%-9s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind $count $low $mean $high [expr {$high - $low}]]
  }
  if {$flops eq ""} {
    failure "$clock reaches no register"
  }
}
if {$sinks(core_clk) ne ""} {
  lassign [summary $sinks(core_clk)] - low mean high
  if {$mean > $core_mean_limit} {
    failure [format "core flops' mean clock arrival is %.3f ns, beyond %.3f ns" $mean $core_mean_limit]
  }
  if {$high - $low > $core_spread_limit} {
    failure [format "core flops' arrivals spread over %.3f ns, beyond %.3f ns" [expr {$high - $low}] $core_spread_limit]
  }
}

# registers on either side of a path between the clocks
proc owner {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

foreach clock {core_clk axi_clk} {
  foreach pin $sinks($clock) {
    set clock_of([owner $pin]) [list $clock $pin]
  }
}
set sides {}
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  set ends {}
  set capture {}
  foreach end [get_fanout -from [all_registers -clock $from -output_pins] -endpoints_only -flat] {
    set cell [owner $end]
    if {[info exists clock_of($cell)] && [lindex $clock_of($cell) 0] eq $to} {
      lappend ends $end
      dict set capture $cell [lindex $clock_of($cell) 1]
    }
  }
  set launch {}
  if {$ends ne ""} {
    foreach start [get_fanin -to $ends -startpoints_only -flat] {
      set cell [owner $start]
      if {[info exists clock_of($cell)] && [lindex $clock_of($cell) 0] eq $from} {
        dict set launch $cell [lindex $clock_of($cell) 1]
      }
    }
  }
  dict set sides $from $to launch [dict values $launch]
  dict set sides $from $to capture [dict values $capture]
}

# offset of the mean arrivals, core side less AXI side
# Hold across the crossing is at risk at ff, so ff takes the earliest arrivals. The arrival properties give
# the extremes over all corners, the latest being ss's and the earliest ff's.
set crossing_corners {ss max}
if {[given FAST_SPEF]} {
  lappend crossing_corners ff min
}
puts ""
puts [format "%-20s %-7s %9s %9s %9s %9s %9s" crossing arrival "core regs" "core mean" "axi regs" "axi mean" offset]
foreach {corner extreme} $crossing_corners {
  set property arrival_${extreme}_rise
  set label "$corner $extreme"
  set core_all {}
  set axi_all {}
  foreach {from to core_role axi_role} {core_clk axi_clk launch capture axi_clk core_clk capture launch} {
    set core_pins [dict get $sides $from $to $core_role]
    set axi_pins [dict get $sides $from $to $axi_role]
    if {$core_pins eq "" || $axi_pins eq ""} {
      if {$corner eq "ss"} {
        failure "no register path from $from to $to"
      }
      continue
    }
    lassign [summary $core_pins $property] core_count - core_mean -
    lassign [summary $axi_pins $property] axi_count - axi_mean -
    puts [format "%-20s %-7s %9d %9.3f %9d %9.3f %9.3f" "$from to $to" $label $core_count $core_mean $axi_count \
      $axi_mean [expr {$core_mean - $axi_mean}]]
    lappend core_all {*}$core_pins
    lappend axi_all {*}$axi_pins
  }
  if {$core_all ne "" && $axi_all ne ""} {
    set core_all [lsort -unique $core_all]
    set axi_all [lsort -unique $axi_all]
    lassign [summary $core_all $property] core_count - core_mean -
    lassign [summary $axi_all $property] axi_count - axi_mean -
    set offset [expr {$core_mean - $axi_mean}]
    puts [format "%-20s %-7s %9d %9.3f %9d %9.3f %9.3f" "both ways" $label $core_count $core_mean $axi_count $axi_mean \
      $offset]
    if {abs($offset) > $offset_limit} {
      failure [format "the trees stand %.3f ns apart at the crossing at %s, beyond %.3f ns" $offset $corner $offset_limit]
    }
  }
}
if {![given FAST_SPEF]} {
  puts [format "%-20s %-7s %s" "both ways" "ff min" "not measured, because sign-off's fast-corner extraction was not given (FAST_SPEF)"]
}

# worst SRAM input slew, clock pins bounded and the others a figure
if {$sram_cells eq ""} {
  failure "no $sram_master in the layout, so no SRAM clock pin slew"
} else {
  puts ""
  puts [format "%-12s %6s %8s  %s" "sram inputs" count slew pin]
  set inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
  foreach kind {clock other} {
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach pin $inputs {
      if {([get_full_name $pin] in $sram_names) != ($kind eq "clock")} {
        continue
      }
      incr count
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "%-12s %6d %8.3f  %s" $kind $count $worst $worst_pin]
    if {$kind eq "clock" && $worst > $sram_clock_slew_limit} {
      failure [format "SRAM clock pin slew is %.3f ns at %s, beyond %.3f ns" $worst $worst_pin $sram_clock_slew_limit]
    }
  }
}

# core tree from the clk pin, printed only
proc centre {cell} {
  global block
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc short_master {cell} {
  return [string map {sky130_fd_sc_hd__ ""} [get_property $cell ref_name]]
}

proc clock_input {cell} {
  foreach name {A CLK} {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

# Cells from the clk pin down to the one that drives a pin, each as {cell input output}. The walk stops at a
# cell with no A or CLK input, such as a clock mux, so a branch behind one starts there.
proc branch {pin} {
  global branches
  set name [get_full_name $pin]
  if {[info exists branches($name)]} {
    return $branches($name)
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set stages {}
  if {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    set input [clock_input $cell]
    if {$input ne ""} {
      set stages [concat [branch $input] [list [list $cell $input $driver]]]
    }
  }
  set branches($name) $stages
  return $stages
}

# arrival at each stage's input and output, for the edge that reaches the flop rising
proc stage_arrivals {stages} {
  set inverting 0
  foreach stage $stages {
    if {[get_property [get_property [lindex $stage 0] liberty_cell] is_inverter]} {
      incr inverting
    }
  }
  set edge [expr {$inverting % 2 ? "fall" : "rise"}]
  set arrivals {}
  foreach stage $stages {
    lassign $stage cell input output
    set in_arrival [get_property $input arrival_max_$edge]
    if {[get_property [get_property $cell liberty_cell] is_inverter]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    lappend arrivals [list $in_arrival [get_property $output arrival_max_$edge]]
  }
  return $arrivals
}

# one flop's branch, stage by stage: where each cell stands, the wire from the stage before, its fanout, the
# wire's and the cell's delay and the arrival at its output
proc print_branch {kind pin parts trunk_length port_at} {
  set stages [branch $pin]
  puts ""
  puts [format "%-12s %s at %.3f ns, %d stages" "$kind flop" [get_full_name $pin] [arrival $pin] [llength $stages]]
  puts [format "%-5s %-8s %-40s %-10s %8s %8s %7s %6s %6s %6s %7s" stage part cell master x y step fanout wire delay arrival]
  set previous $port_at
  set previous_arrival 0.0
  set index 0
  foreach stage $stages times [stage_arrivals $stages] {
    lassign $stage cell input output
    lassign $times in_arrival out_arrival
    set at [centre $cell]
    set part [lindex $parts [expr {$index < $trunk_length ? 0 : ($index < [llength $stages] - 1 ? 1 : 2)}]]
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    incr index
    puts [format "%-5d %-8s %-40s %-10s %8.2f %8.2f %7.1f %6d %6.3f %6.3f %7.3f" $index $part [get_full_name $cell] \
      [short_master $cell] {*}$at [distance $previous $at] $fanout [expr {$in_arrival - $previous_arrival}] \
      [expr {$out_arrival - $in_arrival}] $out_arrival]
    set previous $at
    set previous_arrival $out_arrival
  }
  set flop [get_cells -of_objects $pin]
  set at [centre $flop]
  puts [format "%-5s %-8s %-40s %-10s %8.2f %8.2f %7.1f %6s %6.3f %6s %7.3f" flop "" [get_full_name $flop] \
    [short_master $flop] {*}$at [distance $previous $at] "" [expr {[arrival $pin] - $previous_arrival}] "" \
    [arrival $pin]]
}

set core_flops $sinks(core_clk)
set paths [lmap pin $core_flops {branch $pin}]
set clock_port [$block findBTerm clk]
if {$core_flops ne "" && $clock_port ne "NULL" && [lsearch -exact [lmap stages $paths {llength $stages}] 0] < 0} {
  set dbu [$block getDbUnitsPerMicron]
  set box [$clock_port getBBox]
  set port_at [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]

  # trunk, the stages that every core flop shares, short of its leaf
  set trunk [lindex $paths 0]
  foreach stages [lrange $paths 1 end] {
    set shared 0
    while {$shared < [llength $trunk] && [lindex $trunk $shared 2] eq [lindex $stages $shared 2]} {
      incr shared
    }
    set trunk [lrange $trunk 0 [expr {$shared - 1}]]
  }
  set shortest [tcl::mathfunc::min {*}[lmap stages $paths {llength $stages}]]
  set trunk [lrange $trunk 0 [expr {min([llength $trunk], $shortest - 1) - 1}]]
  set trunk_length [llength $trunk]

  # pin, root and the span of the flops
  puts ""
  puts [format "core tree    clk pin at %.2f %.2f" {*}$port_at]
  set port_loads [dict create]
  foreach stages $paths {
    dict set port_loads [get_full_name [lindex $stages 0 0]] [lindex $stages 0 0]
  }
  foreach cell [dict values $port_loads] {
    set at [centre $cell]
    puts [format "pin drives   %s (%s) at %.2f %.2f, %.1f um from the pin" [get_full_name $cell] [short_master $cell] \
      {*}$at [distance $port_at $at]]
  }
  set first_path [lindex $paths 0]
  set root_index [lsearch -exact [lmap stage $first_path {get_property [lindex $stage 0] ref_name}] $clock_root_buffer]
  if {$root_index < 0} {
    puts "root buffer  no $clock_root_buffer on the way to the flops"
  } else {
    set root [lindex $first_path $root_index 0]
    set at [centre $root]
    puts [format "root buffer  %s (%s) at %.2f %.2f, %.1f um from the pin, stage %d" [get_full_name $root] \
      [short_master $root] {*}$at [distance $port_at $at] [expr {$root_index + 1}]]
  }
  if {$trunk_length} {
    set branching [llength [get_pins -of_objects [get_nets -of_objects [lindex $trunk end 2]] -filter "direction == input"]]
  } else {
    set branching [dict size $port_loads]
  }
  puts [format "trunk        %d stage(s) shared by every flop, the last driving %d" $trunk_length $branching]
  set places {}
  foreach pin $core_flops {
    set flop [get_cells -of_objects $pin]
    lappend places [list $flop {*}[centre $flop]]
  }
  set places [lsort -real -index 1 $places]
  set heights [lsort -real -index 2 $places]
  puts [format "flops span   x %.2f to %.2f um (%.1f um), y %.2f to %.2f um (%.1f um)" \
    [lindex $places 0 1] [lindex $places end 1] [expr {[lindex $places end 1] - [lindex $places 0 1]}] \
    [lindex $heights 0 2] [lindex $heights end 2] [expr {[lindex $heights end 2] - [lindex $heights 0 2]}]]
  foreach side {westmost eastmost southmost northmost} place [list [lindex $places 0] [lindex $places end] \
      [lindex $heights 0] [lindex $heights end]] {
    puts [format "%-12s %s at %.2f %.2f" $side [get_full_name [lindex $place 0]] [lindex $place 1] [lindex $place 2]]
  }

  # levels, the cells between the pin and a flop, clock gates included
  set levels [dict create]
  set level_total 0
  foreach stages $paths {
    dict incr levels [llength $stages]
    incr level_total [llength $stages]
  }
  set counts [lmap level [lsort -integer [dict keys $levels]] {format "%d:%d" $level [dict get $levels $level]}]
  set level_mean [expr {double($level_total) / [llength $paths]}]
  set level_max [tcl::mathfunc::max {*}[dict keys $levels]]
  puts [format "levels       %s, mean %.2f" [join $counts " "] $level_mean]
  if {$level_max > $core_level_limit} {
    failure [format "core tree reaches %d levels at a flop, beyond %d" $level_max $core_level_limit]
  }
  if {$level_mean > $core_level_mean_limit} {
    failure [format "core tree levels average %.2f at the flops, beyond %.2f" $level_mean $core_level_mean_limit]
  }

  # mean latency of the flops, split at the end of the trunk and at the input of the leaf
  set parts {trunk branches leaf}
  foreach part $parts {
    set delay($part) 0.0
    set cells($part) 0
    set wire($part) 0.0
  }
  foreach stages $paths pin $core_flops {
    set arrivals [stage_arrivals $stages]
    set trunk_end [expr {$trunk_length ? [lindex $arrivals [expr {$trunk_length - 1}] 1] : 0.0}]
    set leaf_start [lindex $arrivals end 0]
    set delay(trunk) [expr {$delay(trunk) + $trunk_end}]
    set delay(branches) [expr {$delay(branches) + $leaf_start - $trunk_end}]
    set delay(leaf) [expr {$delay(leaf) + [arrival $pin] - $leaf_start}]
    set previous $port_at
    set index 0
    foreach stage $stages {
      set at [centre [lindex $stage 0]]
      set part [lindex $parts [expr {$index < $trunk_length ? 0 : ($index < [llength $stages] - 1 ? 1 : 2)}]]
      incr cells($part)
      set wire($part) [expr {$wire($part) + [distance $previous $at]}]
      set previous $at
      incr index
    }
    set wire(leaf) [expr {$wire(leaf) + [distance $previous [centre [get_cells -of_objects $pin]]]}]
  }
  set count [llength $paths]
  puts [format "%-12s %9s %7s %9s" "mean split" "delay ns" cells "wire um"]
  foreach part $parts {
    puts [format "%-12s %9.3f %7.2f %9.1f" $part [expr {$delay($part) / $count}] [expr {double($cells($part)) / $count}] \
      [expr {$wire($part) / $count}]]
  }

  # the latest and the earliest flop's branch, stage by stage
  set latest [lindex $core_flops 0]
  set earliest $latest
  foreach pin $core_flops {
    if {[arrival $pin] > [arrival $latest]} {
      set latest $pin
    }
    if {[arrival $pin] < [arrival $earliest]} {
      set earliest $pin
    }
  }
  foreach kind {latest earliest} pin [list $latest $earliest] {
    print_branch $kind $pin $parts $trunk_length $port_at
  }

  # With LEAVES given, one line for each cell that drives core flops: its flops' arrivals and the cells above it,
  # for reading the tree leaf by leaf
  if {[given LEAVES]} {
    set leaves [dict create]
    foreach stages $paths pin $core_flops {
      dict lappend leaves [get_full_name [lindex $stages end 0]] [list [arrival $pin] $stages]
    }
    set stream [open $::env(LEAVES) w]
    puts $stream "# leaf master x y flops min mean max input_arrival cells_above"
    dict for {name entries} $leaves {
      set times [lmap entry $entries {lindex $entry 0}]
      set stages [lindex $entries 0 1]
      set cell [get_cells $name]
      puts $stream [format "%s %s %.2f %.2f %d %.4f %.4f %.4f %.4f %s" $name [short_master $cell] {*}[centre $cell] \
        [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times] [lindex [stage_arrivals $stages] end 0] \
        [join [lmap stage [lrange $stages 0 end-1] {get_full_name [lindex $stage 0]}] ,]]
    }
    close $stream
    puts "leaves       [dict size $leaves] leaf cells written to $::env(LEAVES)"
  }

  # the flops under each cell of the stage after the trunk
  set subtrees [dict create]
  foreach stages $paths pin $core_flops {
    set head [lindex $stages $trunk_length 0]
    dict lappend subtrees [get_full_name $head] [arrival $pin]
  }
  puts ""
  puts [format "%-40s %-10s %8s %8s %6s %7s %7s %7s" "subtree at stage [expr {$trunk_length + 1}]" master x y flops \
    min mean max]
  foreach name [lsort [dict keys $subtrees]] {
    set times [dict get $subtrees $name]
    set cell [get_cells $name]
    puts [format "%-40s %-10s %8.2f %8.2f %6d %7.3f %7.3f %7.3f" $name [short_master $cell] {*}[centre $cell] \
      [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times]]
  }
} else {
  puts ""
  puts "core tree    not traced: a core flop has no cell between it and the clk pin"
  failure "core tree levels not counted, because the tree is not traced"
}

set dbu [$block getDbUnitsPerMicron]
foreach tree {core axi} port {clk axi_clk} {
  lassign [trace $port] traced_cells($tree) traced_nets($tree) traced_sinks($tree)
}

# clock wire, routed where the DEF has wires, else the Steiner trees of the placement estimate
if {![given POWER_SPEF]} {
  set estimate_scene $typical
} elseif {![given SPEF]} {
  set estimate_scene [sta::find_scene ss]
} else {
  set estimate_scene ""
}
proc half_perimeter {net} {
  global block dbu
  set xs {}
  set ys {}
  foreach term [[sta::sta_to_db_net $net] getITerms] {
    set box [[$term getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  foreach term [[sta::sta_to_db_net $net] getBTerms] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
}
set routed 0
set unrouted 0
foreach tree {core axi} {
  foreach item $traced_nets($tree) {
    if {[[sta::sta_to_db_net [lindex $item 0]] getWire] eq "NULL"} {
      incr unrouted
    } else {
      incr routed
    }
  }
}
if {$routed && $unrouted} {
  failure "$unrouted clock nets have no wire in a layout whose other $routed clock nets are routed"
}
if {$routed} {
  set wire_basis "routed in the DEF"
} elseif {$estimate_scene ne ""} {
  set wire_basis "Steiner trees of the placement estimate"
  set wire_unit_cap [est::wire_clk_capacitance $estimate_scene]
} else {
  set wire_basis "half-perimeter of each net's cells, no estimate being made"
}
proc wire_length {net} {
  global dbu routed estimate_scene wire_unit_cap
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire ne "NULL"} {
    set length 0.0
    foreach segment [wire_segments $wire] {
      lassign $segment - x0 y0 x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
  }
  if {$routed} {
    return 0.0
  }
  if {$estimate_scene ne ""} {
    return [expr {[$net wire_capacitance $estimate_scene max] / $wire_unit_cap * 1e6}]
  }
  return [half_perimeter $net]
}

# core tree by level, from the pin down
puts ""
puts "core tree by level, wire $wire_basis"
puts [format "%-5s %6s %9s  %s" level cells "wire um" masters]
set level_cells [dict create]
foreach item $traced_cells(core) {
  lassign $item cell level
  dict update level_cells $level masters {
    dict incr masters [short_master $cell]
  }
}
set level_wire [dict create]
foreach tree {core axi} {
  set wire_total($tree) 0.0
  foreach item $traced_nets($tree) {
    set length [wire_length [lindex $item 0]]
    set wire_total($tree) [expr {$wire_total($tree) + $length}]
    if {$tree eq "core"} {
      set level [lindex $item 1]
      dict set level_wire $level [expr {([dict exists $level_wire $level] ? [dict get $level_wire $level] : 0.0) + $length}]
    }
  }
}
foreach level [lsort -integer [dict keys $level_wire]] {
  set masters [expr {[dict exists $level_cells $level] ? [dict get $level_cells $level] : {}}]
  set count [tcl::mathop::+ 0 {*}[dict values $masters]]
  set names [lmap {master number} [lsort -stride 2 -index 1 -integer -decreasing $masters] {format "%s:%d" $master $number}]
  puts [format "%-5d %6s %9.1f  %s" $level [expr {$level ? $count : "pin"}] [dict get $level_wire $level] [join $names " "]]
}
puts [format "clock wire   core %.1f um in %d nets, axi %.1f um in %d nets, %s" $wire_total(core) \
  [llength $traced_nets(core)] $wire_total(axi) [llength $traced_nets(axi)] $wire_basis]

# leaf fanout, the core flops that each last cell before a flop drives
foreach pin $sinks(core_clk) {
  set core_flop([get_full_name $pin]) 1
}
set leaf_loads [dict create]
foreach item $traced_sinks(core) {
  lassign $item load driver
  if {[info exists core_flop([get_full_name $load])]} {
    dict incr leaf_loads [get_full_name $driver]
  }
}
if {[dict size $leaf_loads] == 0} {
  puts "leaf fanout  no core flop reached from the clk pin"
} else {
  set fanouts [dict values $leaf_loads]
  set bins {}
  foreach {low high} {1 1 2 4 5 9 10 19 20 29 30 39 40 1000000} {
    set count [llength [lmap fanout $fanouts {expr {$fanout >= $low && $fanout <= $high ? 1 : [continue]}}]]
    lappend bins [format "%s:%d" [expr {$low == $high ? $low : ($high > 1000 ? "$low+" : "$low-$high")}] $count]
  }
  puts [format "leaf fanout  %d leaf cells, %s, min %d mean %.1f max %d" [llength $fanouts] [join $bins " "] \
    [tcl::mathfunc::min {*}$fanouts] [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}] \
    [tcl::mathfunc::max {*}$fanouts]]
}

# clock power at tt on the workload's activity, or on the clocks' own with every gate enabled
if {[given ACTIVITY]} {
  # Sign-off's activity file keeps its figures in a namespace of its own, which must exist before it runs.
  set stream [open $::env(ACTIVITY)]
  set text [read $stream]
  close $stream
  foreach name [lsort -unique [regexp -all -inline {::[A-Za-z_]\w*::} $text]] {
    namespace eval [string range $name 0 end-2] {}
  }
  source $::env(ACTIVITY)
  set activity_basis "the workload's, from [file tail $::env(ACTIVITY)]"
} else {
  foreach tree {core axi} clock {core_clk axi_clk} {
    set pins {}
    foreach item $traced_nets($tree) {
      lassign $item net level driver tree_loads sink_loads
      if {$level} {
        lappend pins $driver
      }
      lappend pins {*}$tree_loads {*}$sink_loads
    }
    if {$pins ne ""} {
      set_power_activity -pins $pins -density [expr {2.0 / [get_property [get_clocks $clock] period]}] -duty 0.5
    }
  }
  set activity_basis "the clocks' own on every tree pin with every clock gate enabled, an upper bound"
}

# Activities first, then the cells' own power and report_power's groups, because each kind of query
# recomputes the power of the whole block after the other.
set switching_factor [expr {0.5 * $typical_voltage * $typical_voltage}]
set origins [dict create]
set tree_pins 0
foreach tree {core axi} {
  foreach part {register wire cells} {
    set power($tree,$part) 0.0
  }
  foreach item $traced_nets($tree) {
    lassign $item net level driver tree_loads sink_loads
    if {$level == 0} {
      continue
    }
    lassign [get_property $driver activity] density - origin
    dict incr origins $origin
    incr tree_pins
    set rate [expr {$switching_factor * $density}]
    foreach part {register cells} loads [list $sink_loads $tree_loads] {
      foreach load $loads {
        set capacitance [[$load liberty_port] capacitance $typical max]
        set power($tree,$part) [expr {$power($tree,$part) + $rate * $capacitance}]
      }
    }
    set power($tree,wire) [expr {$power($tree,wire) + $rate * [$net wire_capacitance $typical max]}]
  }
}
foreach tree {core axi} {
  foreach item $traced_cells($tree) {
    lassign [sta::instance_power [lindex $item 0] $typical] internal - leakage
    set power($tree,cells) [expr {$power($tree,cells) + $internal + $leakage}]
  }
}
# report_power's own clock group: design_power lists the total, then the sequential, combinational, clock,
# macro and pad groups, four figures each
set group [lindex [sta::design_power $typical] 15]
set annotated [expr {[dict exists $origins user] ? [dict get $origins user] : 0}]
if {[given ACTIVITY] && $annotated == 0} {
  failure "the activity file sets no clock tree driver, so the clock power has no workload basis"
}

puts ""
puts "clock power  typical corner, [format %.2f $typical_voltage] V, parasitics $power_parasitics"
puts "activity     $activity_basis"
if {[given ACTIVITY]} {
  set others [lmap {origin count} $origins {expr {$origin eq "user" ? [continue] : "$count $origin"}}]
  puts "             $annotated of $tree_pins tree drivers set by the file, [join $others {, }]"
}
puts [format "%-14s %9s %9s %9s" "mW" core axi both]
set total 0.0
foreach part {register wire cells} label {"register pins" wire "tree cells"} {
  puts [format "%-14s %9.3f %9.3f %9.3f" $label [expr {$power(core,$part) * 1e3}] [expr {$power(axi,$part) * 1e3}] \
    [expr {($power(core,$part) + $power(axi,$part)) * 1e3}]]
  set total [expr {$total + $power(core,$part) + $power(axi,$part)}]
}
set core_total [expr {$power(core,register) + $power(core,wire) + $power(core,cells)}]
set axi_total [expr {$power(axi,register) + $power(axi,wire) + $power(axi,cells)}]
puts [format "%-14s %9.3f %9.3f %9.3f" total [expr {$core_total * 1e3}] [expr {$axi_total * 1e3}] [expr {$total * 1e3}]]

set difference [expr {$group > 0.0 ? abs($total - $group) / $group : 1.0}]
puts [format "report_power clock group %.3f mW, the split's total %.3f mW, %.3f%% apart" [expr {$group * 1e3}] \
  [expr {$total * 1e3}] [expr {$difference * 100}]]
if {$difference > $clock_power_tolerance} {
  failure [format "the split's clock power, %.3f mW, is %.2f%% from report_power's clock group, %.3f mW, beyond %.2f%%" \
    [expr {$total * 1e3}] [expr {$difference * 100}] [expr {$group * 1e3}] [expr {$clock_power_tolerance * 100}]]
}
if {$total * 1e3 > $clock_power_limit} {
  failure [format "clock power is %.3f mW at tt %s, beyond %.3f mW" [expr {$total * 1e3}] \
    [expr {[given ACTIVITY] ? "on the workload" : "as an upper bound"}] $clock_power_limit]
}
puts ""
puts "clock_report: $tree_cells clock buffers and inverters, slow corner, parasitics $parasitics"
if {[given FAST_SPEF]} {
  puts "clock_report: crossing also at the fast corner, parasitics extracted ([file tail $::env(FAST_SPEF)])"
} else {
  puts "clock_report: crossing not measured at the fast corner, which has no extraction before sign-off"
}
foreach message $failures {
  puts "clock_report: FAIL $message"
}
if {$failures ne ""} {
  exit 1
}
puts "clock_report: pass"

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach part {common floorplan scan} {
  source $flow_dir/settings/$part.tcl
}
source $flow_dir/lib/setup.tcl

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value grid {rounding round}} {
  return [expr {[tcl::mathfunc::$rounding [expr {double($value) / $grid}]] * $grid}]
}

# sram top edges keep to the pitch rule, rounded up or down to the next legal edge
proc macro_top {top rounding} {
  global macro_top_pitch macro_top_offset
  return [expr {[snap [expr {$top - $macro_top_offset}] $macro_top_pitch $rounding] + $macro_top_offset}]
}

# outline from the synthesized area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_target [expr {$cell_area * 100.0 / $utilization}]

# the die is aspect times as wide as tall, and the core is inset by the margin on every side:
# (aspect h - 2 margin) (h - 2 margin) = core area, solved for the die height h
set linear [expr {-2.0 * $core_margin * ($die_aspect + 1.0)}]
set constant [expr {4.0 * $core_margin * $core_margin - $core_target}]
set root [expr {(-$linear + sqrt($linear * $linear - 4.0 * $die_aspect * $constant)) / (2.0 * $die_aspect)}]
set grid [microns [$tech getManufacturingGrid]]
set die_height [snap $root [expr {2.0 * $grid}]]
set die_width [snap [expr {$die_aspect * $die_height}] $grid]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# macros by master, in name order
set source_banks {}
set accum_banks {}
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend named [list [$inst getName] $inst]
  }
}
foreach entry [lsort -dictionary -index 0 $named] {
  lassign $entry name inst
  if {[string match $source_bank_pattern $name]} {
    lappend source_banks $inst
  } elseif {[string match $accum_bank_pattern $name]} {
    lappend accum_banks $inst
  } else {
    error "floorplan: $name is neither a source nor an accumulation bank"
  }
}
if {[llength $source_banks] != 8 || [llength $accum_banks] != 2} {
  error "floorplan: found [llength $source_banks] source and [llength $accum_banks] accumulation banks"
}
set sram [[lindex $source_banks 0] getMaster]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]

# source banks, two rows of four with their read pins facing the band
set bottom_top [macro_top [expr {$core_bottom + $macro_edge_space + $macro_height}] ceil]
set top_top [macro_top [expr {$core_top - $macro_edge_space}] floor]
set bottom_y [expr {$bottom_top - $macro_height}]
set top_y [expr {$top_top - $macro_height}]
set columns {}
set x [expr {$core_left + $macro_edge_space}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_left + [snap [expr {$x - $core_left}] $site_width ceil]}]
  lappend columns $x
  set x [expr {$x + $macro_width + $macro_channel}]
}
foreach inst [lrange $source_banks 0 3] x $columns {
  place_macro -macro_name [$inst getName] -location [list $x $bottom_y] -orientation R0 -exact
}
foreach inst [lrange $source_banks 4 7] x $columns {
  place_macro -macro_name [$inst getName] -location [list $x $top_y] -orientation MX -exact
}

# accumulation banks at the east end of the band, read pins facing each other
set accum_x [expr {$core_right - $accum_east_space - $macro_width}]
set accum_x [expr {$core_left + [snap [expr {$accum_x - $core_left}] $site_width]}]
set band_middle [expr {($bottom_top + $top_y) / 2.0}]
set low_top [macro_top [expr {$band_middle - $macro_channel / 2.0}] floor]
set high_top [macro_top [expr {$low_top + $macro_channel + $macro_height}] ceil]
set accum_low_y [expr {$low_top - $macro_height}]
set accum_high_y [expr {$high_top - $macro_height}]
place_macro -macro_name [[lindex $accum_banks 0] getName] -location [list $accum_x $accum_high_y] -orientation MX -exact
place_macro -macro_name [[lindex $accum_banks 1] getName] -location [list $accum_x $accum_low_y] -orientation R0 -exact
foreach inst [concat $source_banks $accum_banks] {
  $inst setPlacementStatus LOCKED
}

# soft blockages over the channels between macros
proc soft_blockage {left bottom right top} {
  global block dbu
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}
foreach left [lrange $columns 0 2] right [lrange $columns 1 3] {
  soft_blockage [expr {$left + $macro_width}] $bottom_y $right $bottom_top
  soft_blockage [expr {$left + $macro_width}] $top_y $right $top_top
}
soft_blockage $accum_x $low_top [expr {$accum_x + $macro_width}] $accum_high_y

# rows cut around the halos, and taps
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# pins by port group
proc port_order {names} {
  set single {}
  set bits {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
      lappend bits [list $bus $index $name]
    } else {
      lappend single $name
    }
  }
  set bits [lsort -index 0 [lsort -integer -index 1 $bits]]
  return [concat [lsort $single] [lmap bit $bits {lindex $bit 2}]]
}

set east_of_top_row [expr {[lindex $columns 3] + $macro_width + $macro_halo}]
set centre_gap_left [expr {[lindex $columns 1] + $macro_width + $macro_halo}]
set centre_gap_right [expr {[lindex $columns 2] - $macro_halo}]
set band_bottom [expr {$bottom_top + $macro_halo}]
set band_top [expr {$top_y - $macro_halo}]
set placed_ports {}
foreach {group side patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        lappend matched $name
      }
    }
    lappend names {*}[port_order $matched]
  }
  if {$names eq ""} {
    error "floorplan: the $group pin group matches no port"
  }
  switch $side {
    west { set region left:$band_bottom-$band_top }
    east { set region right:$band_bottom-$band_top }
    north_east { set region top:$east_of_top_row-$core_right }
    south_centre { set region bottom:$centre_gap_left-$centre_gap_right }
    default { error "floorplan: no pin region for side $side" }
  }
  set_io_pin_constraint -pin_names $names -region $region
  if {$group in $ordered_pin_groups} {
    set_io_pin_constraint -pin_names $names -group -order
  }
  lappend placed_ports {*}$names
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed_ports && [$bterm getSigType] ni {POWER GROUND}} {
    error "floorplan: port [$bterm getName] is in no pin group"
  }
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

source $flow_dir/lib/pdn.tcl

# scan flops in place of plain ones, at the synthesized outline
source $flow_dir/lib/scan.tcl
swap_scan_flops
global_connect

# report
report_design_area
puts [format "floorplan: die %.2f x %.2f um, core %.2f %.2f %.2f %.2f um" \
  $die_width $die_height $core_left $core_bottom $core_right $core_top]
puts [format "floorplan: start utilization %.2f%%" \
  [expr {100.0 * $cell_area / (($core_right - $core_left) * ($core_top - $core_bottom))}]]
foreach inst [concat $source_banks $accum_banks] {
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
check_power_grid -net $supply_power -floorplanning
check_power_grid -net $supply_ground -floorplanning

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# supply nets
add_global_connection -net $supply_power -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $supply_ground -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_power -ground $supply_ground

# rails, upright straps over the logic, straps across the die
define_pdn_grid -name logic -starts_with POWER
add_pdn_stripe -grid logic -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid logic -layer $logic_strap_layer -width $logic_strap_width \
  -pitch $logic_strap_pitch -offset $logic_strap_offset
add_pdn_stripe -grid logic -layer $die_strap_layer -width $die_strap_width \
  -pitch $die_strap_pitch -offset $die_strap_offset -extend_to_boundary
add_pdn_connect -grid logic -layers [list $rail_layer $logic_strap_layer]
add_pdn_connect -grid logic -layers [list $logic_strap_layer $die_strap_layer]

# sram rings joined to the die straps
define_pdn_grid -name sram -macro -cells $sram_master -starts_with POWER \
  -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers [list $logic_strap_layer $die_strap_layer]

pdngen -dont_add_pins

# the block is fed only at the ends of its die straps, on the west and east edges
set die [$block getDieArea]
set die_strap [$tech findLayer $die_strap_layer]
set pin_length [expr {round($supply_pin_length * $dbu)}]
foreach net_name [list $supply_power $supply_ground] {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $die_strap} continue
      foreach {edge left right} [list \
          [$die xMin] [$die xMin] [expr {[$die xMin] + $pin_length}] \
          [$die xMax] [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        if {[$wire xMin] == $edge || [$wire xMax] == $edge} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $die_strap $left [$wire yMin] $right [$wire yMax]
          $pin setPlacementStatus FIRM
          incr ends
        }
      }
    }
  }
  if {$ends == 0} {
    error "pdn: $net_name has no $die_strap_layer strap at the west or east edge"
  }
}

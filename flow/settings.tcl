set settings_dir [file join [file dirname [file normalize [info script]]] settings]
foreach part {common floorplan scan place clock repair route eco views} {
  source [file join $settings_dir $part.tcl]
}

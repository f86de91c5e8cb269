set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach part {common floorplan} {
  source $flow_dir/settings/$part.tcl
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(TECH_DIR)/$tech_sram_lef
read_def $::env(DEF)

save_image -width 1800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Rows/$site false] \
  -display_option {Tracks/Pref false} \
  -display_option [list "Tracks/Non Pref" false] \
  -display_option [list "Instances/Physical/Welltap" false] \
  $::env(IMAGE)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach part {common route} {
  source $flow_dir/settings/$part.tcl
}
set tech_dir $::env(TECH_DIR)
set stage_dir $::env(STAGE_DIR)
set_thread_count $thread_count

read_lef $tech_lef
read_lef $tech_dir/$tech_cell_lef
read_lef $tech_dir/$tech_sram_lef
read_liberty $slow_lib
read_liberty $tech_dir/$tech_sram_lib
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]

# fill, and the supplies of the cells that the DEF does not connect
add_global_connection -net $supply_power -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $supply_ground -pin_pattern {^(VGND|VNB|vssd1)$} -ground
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

# the change's figures, with the antenna diodes among the added cells
set stream [open $stage_dir/change_placed.txt]
set lines [split [string trim [read $stream]] \n]
close $stream
set stream [open $stage_dir/antenna_cells.txt]
set diodes [split [string trim [read $stream]] \n]
close $stream
set diodes [lmap name $diodes {expr {$name eq "" ? [continue] : $name}}]
set stream [open $stage_dir/change.txt w]
foreach line $lines {
  if {[regexp {^added (\d+)$} $line -> count]} {
    set line "added [expr {$count + [llength $diodes]}]"
  }
  puts $stream $line
}
foreach name $diodes {
  puts $stream "added $name"
}
close $stream
puts "functional eco: [llength $diodes] antenna diodes among the added cells"

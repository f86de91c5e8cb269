set tech_dir $::env(TECH_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count $thread_count
source $flow_dir/lib/hooks.tcl

# libraries
read_liberty $slow_lib
read_liberty $tech_dir/$tech_sram_lib

# design
if {[info exists ::env(START_DB)]} {
  read_db $::env(START_DB)
} else {
  read_lef $tech_lef
  read_lef $tech_dir/$tech_cell_lef
  read_lef $tech_dir/$tech_sram_lef
  read_verilog $::env(NETLIST)
  link_design $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# constraints
read_sdc $::env(SDC)

# layer rc, and estimates from the kit's max extraction rules where the router can make them
source $tech_dir/$tech_layer_rc
estimate_from_rules [format $extraction_rules max]

# cells barred from the layout steps
set stream [open $tech_dir/$tech_dont_use]
set dont_use {}
foreach line [split [read $stream] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend dont_use {*}$line
  }
}
close $stream
set_dont_use $dont_use

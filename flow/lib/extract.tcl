# extraction of a routed DEF, as sign-off extracts it
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings/common.tcl
set tech_dir $::env(TECH_DIR)

read_lef $tech_lef
read_lef $tech_dir/$tech_cell_lef
read_lef $tech_dir/$tech_sram_lef
read_def $::env(DEF)
source $tech_dir/cut_resistance.tcl
define_process_corner -ext_model_index 0 $::env(RULES)
extract_parasitics -ext_model_file [format $extraction_rules $::env(RULES)]
write_spef $::env(SPEF)

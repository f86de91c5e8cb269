source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

# a test layout's placement estimate at ff, in place of sign-off's fast-corner extraction
read_lef $tech_lef
read_lef $cell_lef
read_liberty $fast_lib
read_def $::env(DEF)
read_sdc $::env(SDC)
source $::env(TECH_DIR)/$tech_layer_rc
estimate_parasitics -placement -spef_file $::env(SPEF)

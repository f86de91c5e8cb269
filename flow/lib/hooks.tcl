proc route_globally {report} {
  global_route -congestion_report_file $report -verbose
}

# a trial global route of the placed block, for its congestion report
proc report_congestion {report} {
  global_route -allow_congestion -congestion_report_file $report
}

# OpenROAD's router takes no layer range per net, so every net may use all signal layers.
proc keep_nets_on_layers {nets layers} {
}

# Estimates before routing keep the layer RC of the technology set-up.
proc estimate_from_rules {rules} {
}

if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc route_globally {report} {
  global_route -congestion_report_file $report -verbose
}

proc build_clock_trees {buffers root} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root
}

# a trial global route of the placed block, for its congestion report
proc report_congestion {report} {
  global_route -allow_congestion -congestion_report_file $report
}

if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

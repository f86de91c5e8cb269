# Global routing keeps to the tracks, so any overflow stops the stage instead of crowding upper layers.
proc route_globally {report} {
  global_route -keep_to_tracks -congestion_report_file $report -verbose
}

# The tree builder spends skew on timing unless a limit bounds it.
set clock_max_skew 0.15

proc build_clock_trees {buffers root} {
  global clock_max_skew
  clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $clock_max_skew
}

proc report_congestion {report} {
  check_routability -allow_congestion -report_file $report
}

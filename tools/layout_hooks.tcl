# Global routing keeps to the tracks, so any overflow stops the stage instead of crowding upper layers.
proc route_globally {report} {
  global_route -keep_to_tracks -congestion_report_file $report -verbose
}

proc report_congestion {report} {
  check_routability -allow_congestion -report_file $report
}

# The router's estimates foretell extraction from the kit's rules, with the extraction engine whose results lie
# nearest sign-off's extraction on this block. The flow's own scripts may set layer RC after this, which must
# not end it.
proc estimate_from_rules {rules} {
  set_extraction_version e6c046fa
  set_extraction_rules_file -flow $rules
}

# Both routers and the repairs keep these nets to the given layers, except for the ways into their pins.
proc keep_nets_on_layers {nets layers} {
  if {$nets ne ""} {
    set_net_routing -layers $layers [get_nets $nets]
  }
}

# The router's own extraction reads long clock and signal wires up to a fifth lower than sign-off's
# extraction does, and short ones higher, although both take the kit's rules. Routed parasitics therefore
# come from the extractor that sign-off runs, one process a rule set, on the DEF of the layout at hand.
proc extract_routed {def jobs} {
  global flow_dir
  set commands {}
  foreach {rules spef} $jobs {
    file delete -force $spef
    lappend commands "env DEF=[file normalize $def] RULES=$rules SPEF=[file normalize $spef]\
      openroad -no_splash -no_init -threads 2 -exit $flow_dir/lib/extract.tcl > [file normalize $spef].log 2>&1 &"
  }
  lappend commands "wait"
  exec sh -c [join $commands \n]
  foreach {rules spef} $jobs {
    if {![file exists $spef]} {
      error "extraction with the $rules rules wrote no $spef, see $spef.log"
    }
  }
}

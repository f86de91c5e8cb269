# The timing of the paths through the cells that a functional change added, on sign-off's extraction: setup
# at ss or hold at ff, in functional operation, with the constraints' derates. It prints the whole block's
# worst slacks beside them, which must equal sign-off's figures for the same layout and extraction. It is a
# report with no bound of its own; it fails only when it cannot run: a missing file, a listed cell that the
# layout lacks, or no path at all.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set tech_dir $::env(TECH_DIR)

proc readable {path} {
  if {![file readable $path]} {
    puts "new_paths: cannot read $path"
    exit 1
  }
  return $path
}

# One corner a session, as sign-off times them: the port delays count from the clock's mean arrival in the
# session, which a second corner would shift.
set corner $::env(CORNER)
if {$corner eq "ss"} {
  set library $slow_lib
  set delay max
  set check setup
} elseif {$corner eq "ff"} {
  set library $fast_lib
  set delay min
  set check hold
} else {
  puts "new_paths: no corner $corner, only ss and ff"
  exit 1
}
define_corners $corner
read_liberty [readable $library]
read_liberty [readable $tech_dir/$tech_sram_lib]
read_lef [readable $tech_lef]
read_lef [readable $cell_lef]
read_lef [readable $tech_dir/$tech_sram_lef]
read_def [readable $::env(DEF)]
read_spef [readable $::env(SPEF)]

# functional operation, with the constraints read after the extraction, since they measure the clocks'
# arrivals
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [readable $::env(SDC)]

# the added cells, as the change's stage listed them; a name is taken alone, since the timer reads a list
# of escaped names as one name
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set added {}
set flops {}
set stream [open [readable $::env(CHANGE)]]
foreach line [split [read $stream] \n] {
  # the first such line gives the count
  if {![regexp {^added (\S+)$} $line - name] || [string is digit $name]} {
    continue
  }
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    puts "new_paths: the change lists $name, which the layout lacks"
    exit 1
  }
  lappend added $cell
  if {[dict exists $registers [get_full_name $cell]]} {
    lappend flops $cell
  }
}
close $stream
if {![llength $added]} {
  puts "new_paths: $::env(CHANGE) lists no added cell"
  exit 1
}
puts "new_paths: [llength $added] added cells, [llength $flops] of them flops"

# The timer gives the worst path of each path group; the worst of them stands.
proc summary {label paths} {
  set path ""
  foreach candidate $paths {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    puts "new_paths: no path for $label"
    exit 1
  }
  puts [format "%-34s %9.4f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set pins [get_pins -of_objects $added]
set flop_pins [get_pins -of_objects $flops -filter "direction == output"]
puts "paths, $corner                         slack ns  start -> end"
summary "block $check" [find_timing_paths -path_delay $delay]
summary "through added cells, $check" [find_timing_paths -path_delay $delay -through $pins]
summary "from added flops, $check" [find_timing_paths -path_delay $delay -from $flop_pins]
summary "into added flops, $check" [find_timing_paths -path_delay $delay -to $flops]

report_checks -path_delay $delay -through $pins -fields {fanout capacitance slew} -digits 4
puts "new_paths: done"

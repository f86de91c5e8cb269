lassign $argv out_dir file_list
if {$out_dir eq ""} {
  set out_dir build/synth
}
file mkdir $out_dir
file delete -force $out_dir/compounder.v $out_dir/units.txt

set pdk $::env(PDK_ROOT)/sky130A
set tech_dir build/tech
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# the strings of a top-level list in design.json, where the bench has keys of the same names
proc design_list {path key} {
  set text [read [set channel [open $path]]]
  close $channel
  set depth 0
  set quoted 0
  set start -1
  for {set index 0} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$quoted} {
      if {$char eq "\\"} {
        incr index
      } elseif {$char eq "\""} {
        set quoted 0
        set word [string range $text $start [expr {$index - 1}]]
        if {$depth == 1 && $word eq $key} {
          if {[regexp {^"\s*:\s*\[([^\]]*)\]} [string range $text $index end] -> body]} {
            return [regexp -all -inline {[^",\s]+} $body]
          }
        }
      }
    } elseif {$char eq "\""} {
      set quoted 1
      set start [expr {$index + 1}]
    } elseif {$char in {"\{" "\["}} {
      incr depth
    } elseif {$char in {"\}" "\]"}} {
      incr depth -1
    }
  }
  return {}
}

if {$file_list ne ""} {
  set sources [regexp -all -inline {\S+} [read [set channel [open $file_list]]]]
  close $channel
  set includes {}
} else {
  set sources [design_list design.json files]
  set includes [design_list design.json inc]
}
if {![llength $sources]} {
  error "synth: no sources found"
}

# libraries, slow corner first, macro view last
read_liberty $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $tech_dir/${sram}_TT_1p8V_25C.lib
read_lef $pdk/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $tech_dir/$sram.lef
flow_source $tech_dir/rc_max.tcl

set channel [open $tech_dir/dont_use.txt]
set_dont_use [regexp -all -inline {\S+} [read $channel]]
close $channel

set_thread_count 4
set_reset_inputs {rst_n axi_rst_n}

# registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart in the names, logic still crosses them
set_keep_hierarchy -all -across

set options [list -top compounder]
foreach folder $includes {
  lappend options -include $folder
}
read_rtl {*}$options {*}$sources
link_design

# instantiated clock gates stay, enabled or not
set gates [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1" *u_cell]
if {[llength $gates]} {
  set_dont_touch $gates
  puts "synth: [llength $gates] clock gates kept"
}

# reset bypass muxes stay single cells
set bypasses [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__mux2_1" *u_cell]
if {[llength $bypasses] != 3} {
  error "synth: expected 3 reset bypass muxes, found [llength $bypasses]"
}
set_dont_touch $bypasses

read_sdc -read_dir /opt/signoff flow/compounder.sdc

# Aim at 90% of the period, so that the slow-corner paths keep a tenth of the clock for what placement,
# the tree and routing add beyond the estimate of the layout.
set_layout_estimate -figures {aim 0.9}
synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $out_dir/compounder.v
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
write_register_record -flat $out_dir/registers.tsv

# cells by top-level unit, from the instance names of the netlist
set channel [open $out_dir/compounder.v]
set netlist [read $channel]
close $channel
array set cells {}
array set area {}
array set registers {}
foreach {line cell name} [regexp -all -inline -line {^\s*(sky130_\w+)\s+\\?(\S+)\s*\($} $netlist] {
  set unit ""
  foreach part [lrange [split $name .] 0 end-1] {
    regsub {\[\d+\]$} $part {} part
    lappend unit $part
    if {[string match u_* $part]} {
      break
    }
  }
  set unit [expr {[llength $unit] ? [join $unit .] : "(between units)"}]
  if {![info exists cells($unit)]} {
    set cells($unit) 0
    set registers($unit) 0
    set area($unit) 0.0
  }
  incr cells($unit)
  if {[regexp {^sky130_fd_sc_hd__(df|edf|sdf|sedf)} $cell]} {
    incr registers($unit)
  }
  set area($unit) [expr {$area($unit) + [get_property [get_lib_cells */$cell] area]}]
}
set channel [open $out_dir/units.txt w]
puts $channel [format "%-28s %8s %10s %12s" unit cells registers area_um2]
set total 0
set total_registers 0
set total_area 0.0
foreach unit [lsort [array names cells]] {
  puts $channel [format "%-28s %8d %10d %12.1f" $unit $cells($unit) $registers($unit) $area($unit)]
  incr total $cells($unit)
  incr total_registers $registers($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $channel [format "%-28s %8d %10d %12.1f" total $total $total_registers $total_area]
close $channel

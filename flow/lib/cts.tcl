set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach part {common scan clock repair} {
  source $flow_dir/settings/$part.tcl
}
source $flow_dir/lib/corners.tcl

# a buffer at every port
buffer_ports

# SRAM clock pins
# Each pin gets a clock buffer beside it, which the tree then takes for a sink. The tree's own leaf buffers
# stood 25 to 170 um from these pins and left them at up to 0.21 ns at ss, against the view's 0.15 ns. The
# buffer goes onto the pin and legalization moves it to the nearest free site. Without set_dont_touch the
# builder took the buffers into its own tree, which then came out 0.2 ns later.
set sram_clock_master [[ord::get_db] findMaster $clock_sram_buffer]
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach term {clk0 clk1} {
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $sram_clock_master sram_clock_buffer_$index]
    set output [odb::dbNet_create $block sram_clock_$index]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells sram_clock_buffer_$index]
    incr index
  }
}
detailed_placement

# clock trees
set clock_cells [cell_list $tech_clock_cells]
unset_dont_use $clock_cells
estimate_parasitics -placement
build_clock_trees $clock_cells $clock_root_buffer
set_dont_use $clock_cells

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# The builder may leave the AXI tree far ahead of the core tree, while every path between them is timed in
# one core period. Clock buffers at the AXI root then bring its registers to the core registers' mean arrival.
set core_arrival [crossing_clock_arrival core_clk slow]
set axi_arrival [crossing_clock_arrival axi_clk slow]
set step 0.0
set inserted 0
while {$core_arrival - $axi_arrival > $step / 2.0} {
  if {$inserted == $clock_balance_limit} {
    error "cts: axi_clk still [format %.3f [expr {$core_arrival - $axi_arrival}]] ns ahead after $inserted buffers"
  }
  delay_clock_root axi_clk $clock_balance_buffer
  incr inserted
  estimate_parasitics -placement
  set arrival [crossing_clock_arrival axi_clk slow]
  set step [expr {$arrival - $axi_arrival}]
  set axi_arrival $arrival
}
puts [format "cts: %d buffers at the axi_clk root, mean arrivals core_clk %.3f and axi_clk %.3f ns at slow, %.3f and %.3f at fast" \
  $inserted $core_arrival $axi_arrival [crossing_clock_arrival core_clk fast] [crossing_clock_arrival axi_clk fast]]
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3

# timing repair
repair_design
repair_timing -setup -setup_margin $clock_setup_margin
set hold_cells [cell_list $tech_hold_cells]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect

# report
estimate_parasitics -placement
report_stage cts $clock_setup_margin
report_clock_skew -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout capacitance slew} > $stage_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -fields {fanout capacitance slew} > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

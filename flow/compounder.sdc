set signoff_mode ""
if {[info exists ::env(SIGNOFF_MODE)]} {
  set signoff_mode $::env(SIGNOFF_MODE)
}

if {$signoff_mode eq "shift"} {
  set core_period 40.0
  set axi_period 40.0
} else {
  set core_period 12.5
  set axi_period 25.0
}

# clocks
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clock pins may arrive up to 100 ps apart at the block's boundary, which comes on top of
# the uncertainty of either clock on every path between them.
set_clock_uncertainty -from core_clk -to axi_clk -setup 0.475
set_clock_uncertainty -from axi_clk -to core_clk -setup 0.475
set_clock_uncertainty -from core_clk -to axi_clk -hold 0.15
set_clock_uncertainty -from axi_clk -to core_clk -hold 0.15

# test pins
# Sign-off holds both test pins in each mode. The flow leaves scan_en free, so that shift paths get
# hold repair too, but holds test_mode at 0: it is static in every mode, and left free it made the
# placer and repair time a 5 ns input path through the reset bypass into every reset pin.
if {$signoff_mode eq ""} {
  set_case_analysis 0 [get_ports test_mode]
} elseif {$signoff_mode eq "func"} {
  # functional operation: no scan shift, reset synchronizers and macros in use
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$signoff_mode eq "shift"} {
  # scan shift: chains shifting, resets from the ports, macros deselected
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk axi_clk}]
set_load 0.020 [all_outputs]

# derates
set derate 0.05
set_timing_derate -early -cell_delay [expr {1 - $derate}]
set_timing_derate -late -cell_delay [expr {1 + $derate}]
set_timing_derate -early -net_delay [expr {1 - $derate}]
set_timing_derate -late -net_delay [expr {1 + $derate}]

# The SRAM has a typical view only, so its delays carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# slew
# The design limit is half the cell library's own. The SRAM view limits its address and mask pins to
# 0.04 ns, which no cell drives. The technology set-up's copy of the view holds every SRAM input, the clocks
# included, to 0.15 ns instead, which a strong buffer near the pin meets with room for repair (flow/tech/setup.py,
# SRAM_PIN_SLEW). The limit lives in the view because set_max_transition takes no pins, only ports and the design.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# port references
# Every port delay counts from the clock pin of the register nearest its clock's mean arrival. At an
# output the timer takes that pin's late arrival for setup and its early arrival for hold, each the
# derate's share of the mean away from it (0.22 ns at ss), so the output delays give that share back.
# With both layout corners loaded, setup takes the slow corner's share and hold the fast corner's.
# All is measured before the first port delay, because a timing update between an output's -max and
# -min would find the new -max beside the -min of an earlier reading.
# A session names its corners slow and fast (the flow), ss and tt (the clock report) or has one (sign-off).
proc corner_mean {clock corners} {
  foreach corner $corners {
    if {![catch {mean_clock_arrival $clock $corner} mean]} {
      return $mean
    }
  }
  error "no corner of $corners in this session: $mean"
}
foreach clock {core_clk axi_clk} {
  set port_reference($clock) [at_mean_arrival $clock]
  set setup_share($clock) [expr {$derate * [corner_mean $clock {slow ss}]}]
  set hold_share($clock) [expr {$derate * [corner_mean $clock {fast ff tt}]}]
}

proc set_output_budget {clock budget ports} {
  global port_reference setup_share hold_share
  set_output_delay {*}$port_reference($clock) -max [expr {$budget + $setup_share($clock)}] $ports
  set_output_delay {*}$port_reference($clock) -min [expr {0.0 - $hold_share($clock)}] $ports
}

# source port
set source_inputs [get_ports -filter "direction == input" src_*]
set source_outputs [get_ports -filter "direction == output" src_*]
if {$signoff_mode eq "shift"} {
  set source_budget [expr {0.4 * $core_period}]
} else {
  set source_budget 8.1
}
set_input_delay {*}$port_reference(core_clk) -max $source_budget $source_inputs
set_input_delay {*}$port_reference(core_clk) -min 0.0 $source_inputs
set_output_budget core_clk $source_budget $source_outputs

# voxel port
set voxel_inputs [get_ports -filter "direction == input" vox_*]
set voxel_outputs [get_ports -filter "direction == output" vox_*]
if {$signoff_mode eq "shift"} {
  set voxel_budget [expr {0.4 * $core_period}]
} else {
  set voxel_budget 5.6
}
set_input_delay {*}$port_reference(core_clk) -max $voxel_budget $voxel_inputs
set_input_delay {*}$port_reference(core_clk) -min 0.0 $voxel_inputs
set_output_budget core_clk $voxel_budget $voxel_outputs

# axi4-lite port
set axi_inputs [get_ports -filter "direction == input" s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
if {$signoff_mode eq "shift"} {
  set axi_budget [expr {0.4 * $axi_period}]
} else {
  set axi_budget 12.5
}
set_input_delay {*}$port_reference(axi_clk) -max $axi_budget $axi_inputs
set_input_delay {*}$port_reference(axi_clk) -min 0.0 $axi_inputs
set_output_budget axi_clk $axi_budget $axi_outputs

# scan ports
# Chains 0 to 7 shift on the core clock and chain 8 on the AXI clock.
set core_scan_inputs [lmap chain {0 1 2 3 4 5 6 7} { get_ports "scan_in\[$chain\]" }]
set core_scan_outputs [lmap chain {0 1 2 3 4 5 6 7} { get_ports "scan_out\[$chain\]" }]
set axi_scan_inputs [get_ports {scan_in[8]}]
set axi_scan_outputs [get_ports {scan_out[8]}]
set_input_delay {*}$port_reference(core_clk) -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$port_reference(core_clk) -min 0.0 $core_scan_inputs
set_output_budget core_clk [expr {0.4 * $core_period}] $core_scan_outputs
set_input_delay {*}$port_reference(axi_clk) -max [expr {0.4 * $axi_period}] $axi_scan_inputs
set_input_delay {*}$port_reference(axi_clk) -min 0.0 $axi_scan_inputs
set_output_budget axi_clk [expr {0.4 * $axi_period}] $axi_scan_outputs

# Scan enable and test mode come from the tester with the core clock. They are held by case analysis
# in sign-off, and the delay only makes the flow buffer them against the clock.
set_input_delay {*}$port_reference(core_clk) -max [expr {0.4 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$port_reference(core_clk) -min 0.0 [get_ports {scan_en test_mode}]

# resets
# Both resets are asynchronous. In functional operation each reaches only the first stage of its
# synchronizer, and in scan test the reset pins of its domain, which the tester holds during shift.
# Each is bounded to one core period, so that a reset reaches every register in a cycle, and its hold
# check is cut because the edge may come at any time. The input delay only anchors the bound to the clock.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_input_delay -clock axi_clk 0.0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n axi_rst_n}]
# asynchronous reset inputs: no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

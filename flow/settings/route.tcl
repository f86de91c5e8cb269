# routing
set route_bottom_layer met1
set route_top_layer met4
# global routing keeps room on the lower layers for pin access, which detailed routing needs beside the sram pins
set route_layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
# Nets whose pins span 100 um or more keep off met1, so that their horizontal runs lie on met3 in both the
# global and the detailed route. Detailed routing otherwise moved many of them from met3 down to met1, where
# the estimate before routing reads them least well.
set long_net_length 100.0
set long_net_layers met2-met4
# Nets whose pins span this far take the spacing rule of the technology set-up on the layers named here. The
# list is empty: detailed routing gave the rule up on met2 and met3 in the logic band, and on met4 alone it moved
# the long vertical runs to met2, which read extraction less well than without the rule.
set rule_net_length 100.0
set rule_net_layers {}
set antenna_ratio_margin 20
set antenna_rounds 4
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
# Setup margin of the repair on global routes, and the stage's own margin in its report. The repair aims at
# the ECO stage's first-round margin, since repair_design's buffers on the reset nets left the recovery paths
# at +0.715 ns here while the rest stood at +1.233 ns. The report's margin is set as the tree stage's, from
# the same two runs: 1.701 against 1.752 ns, and 1.708 against 1.727 ns.
set route_repair_margin 1.2
set route_setup_margin 0.17

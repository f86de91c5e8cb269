# placement
set bank_fetch_pattern *bank_fetch%d.*
set bank_region_depth 50.0
set bank_region_span {120.0 40.0}
set lane_patterns {*corner_select* *interp_lane*}
set lane_region_aspect 1.5
set region_density 0.5
# The band has several times the room its cells need. At 0.6 they packed into a core whose register
# table overflowed global routing, and 0.45 spreads them without a loss of slack.
set place_density 0.45
set placed_utilization_max 54
# Placement repairs setup to the target of the route and ECO stages, so that its worst path is one that the
# later repairs leave, as the final's is, rather than logic at synthesis sizes.
set place_repair_margin 1.2
# Setup margin, taken off the placement's slack in its report. Placement times ideal clocks, so its margin
# stands for the skew and derate of the tree to come. It is the stage's slack less the final slack plus
# 0.2 ns in a run of this flow on the RTL before the AXI and STATUS mend (placement 1.905 ns, final 1.727 ns
# on the ECO stage's extraction).
set place_setup_margin 0.38

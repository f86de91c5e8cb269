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
# Setup margin, taken off the placement's slack in its report. Placement repairs no setup, so its worst path
# is the accumulator's write data or a lane's interpolation at synthesis sizes, which later repairs size up,
# while the final's worst is the source port's input path. The margin is the stage's slack less the final
# slack plus 0.2 ns: with release 1.5's tree placement reads 0.715 ns and a trial's final was 1.752 ns.
set place_setup_margin -0.85

# eco rounds of repair and routing
set eco_rounds 3
# largest lag of the AXI tree behind the core tree, in ns, before buffers come off its root
set clock_offset_limit 0.05
# rounds of the core tree's balancing on extraction, while the core registers spread over more than the clock
# settings' window and this tolerance, in ns
set clock_balance_rounds 2
set clock_balance_tolerance 0.05
# Setup margin of the first round's repair. The tree's balance on extraction moves clock arrivals after the
# route stage's repair, and release 1.5's first trial ended with the register table's read path at +0.834 ns,
# six endpoints under 1.2 ns and every other over it.
set eco_setup_margin 1.2

# eco rounds of repair and routing
set eco_rounds 3
# largest lag of the AXI tree behind the core tree, in ns, before buffers come off its root
set clock_offset_limit 0.05
# rounds of the core tree's balancing on extraction, while the core registers spread over more than the clock
# settings' window and this tolerance, in ns
set clock_balance_rounds 2
set clock_balance_tolerance 0.05
# A leaf whose register clock pins pass this slew at the slow corner on extraction is split in two. Sign-off
# holds register clock pins to 0.15 ns at typical. Release 1.5's first whole run left 23 pins of three leaves
# over it (up to 0.164 ns, 0.263 ns at ss), and every leaf over 0.14 ns at typical passed 0.22 ns at ss.
set clock_leaf_slew_limit 0.23
# The tree cells' step-down for power keeps clock pins within 0.22 ns at ss on extraction, which no leaf over
# 0.14 ns at typical met, and other tree inputs within the mid buffers' 0.30 ns.
set eco_recover_slew {0.22 0.30}
# Setup margin of the first round's repair. The tree's balance on extraction moves clock arrivals after the
# route stage's repair, and release 1.5's first trial ended with the register table's read path at +0.834 ns,
# six endpoints under 1.2 ns and every other over it.
set eco_setup_margin 1.2

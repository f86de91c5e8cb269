# eco rounds of repair and routing
set eco_rounds 3
# largest lag of the AXI tree behind the core tree, in ns, before buffers come off its root
set clock_offset_limit 0.05

create_clock -name core_clk -period 12.5 [get_ports clk]
create_clock -name axi_clk -period 25.0 [get_ports axi_clk]
create_clock -name stray_clk -period 12.5 [get_ports spare_clk]
set_propagated_clock [all_clocks]

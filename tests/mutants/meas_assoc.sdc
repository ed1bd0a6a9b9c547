create_clock -name clk -period 8.333 [get_ports clk]

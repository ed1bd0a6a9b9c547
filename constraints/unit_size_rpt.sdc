# As unit_size.sdc, for the report port, whose port clock is the core clock passed by its gate.
set core_period 8.333
create_clock -name clk_core -period $core_period [get_ports clk]
create_clock -name clk_rpt -period $core_period [get_ports clk_rpt]
set_clock_uncertainty -setup 0.25 [all_clocks]

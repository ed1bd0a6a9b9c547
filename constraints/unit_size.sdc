# Synthesis of one unit alone, for the size tables of the unit notes: the core clock on clk, and on clk_rpt
# where the unit has it, so that every register is timed at the core period.
set core_period 8.333
create_clock -name clk_core -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]

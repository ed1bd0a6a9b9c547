set period 40.0
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# shifting: every scan flop takes its scan input and the clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drive and load
# the timing views are written without a driving cell, because it would be counted into every arc
if {![info exists ::lane_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.01 [all_outputs]

# ports at the tester's 16 ns
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set lane_inputs [get_ports {smp_in[*] tpl_in[*] ctl_in[*] clk_en scan_in rst_n}]
set_input_delay {*}$outside -max 16.0 $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set lane_outputs [get_ports {smp_out[*] tpl_out[*] ctl_out[*] res_out[*] res_valid scan_out}]
set_output_delay {*}$outside -max 16.0 $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs

set shift_period 40.0

# the tester's clock; the test multiplexers put it on every clock of the core
create_clock -name clk_core -period $shift_period [get_ports clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# shift mode: clocks through the test multiplexers, synchronisers bypassed, clock gates open
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: the tester holds rst_n high while the chains shift
set_case_analysis 1 [get_ports rst_n]

# the top bit of each lane's template field is a constant 0, which the lane's timing view leaves out
set_case_analysis 0 [get_pins {u_core.g_lane*.u_lane/tpl_out[9]}]

# board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# every port at the tester's 16 ns, against clk at its pad
set tester_inputs [get_ports {cnv_clk cnv_data[*] cnv_chan[*] cnv_iq cnv_frame cnv_ping rst_n spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock clk_core -max 16.0 $tester_inputs
set_input_delay -clock clk_core -min 0.0 $tester_inputs
set tester_outputs [get_ports {rpt_data[*] rpt_valid spi_miso irq}]
set_output_delay -clock clk_core -max 16.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs

# rpt_clk carries no scan data, and its falling-edge register launches half a period late, so it is only bounded
# to one shift period
set_max_delay $shift_period -to [get_ports rpt_clk]
# the tester does not sample rpt_clk
set_false_path -hold -to [get_ports rpt_clk]

# Synthesis reads these in place of chip_func.sdc. It keeps the multiplexer of every enable that is untimed or
# whose path carries an exception, and of every enable of a register whose asynchronous reset is untimed. So
# here no path has an exception, the reset and the test inputs that select it are timed to the core clock, and
# the converter and SPI clocks run at 15 and 12 core periods, in phase with it, so that the held words that
# cross into the core are timed to the next core edge. The layout and sign-off read chip_func.sdc.
set core_period 8.333

# clocks
create_clock -name clk_core -period $core_period [get_ports clk]
create_clock -name clk_cnv -period [expr {15 * $core_period}] [get_ports cnv_clk]
create_clock -name clk_spi -period [expr {12 * $core_period}] [get_ports spi_sclk]
create_generated_clock -name clk_rpt -source [get_ports clk] -edges {1 2 5} [get_pins u_core.u_clk_rst.u_gate_rpt.u_cell/GCLK]
create_generated_clock -name clk_rpt_out -source [get_ports clk] -edges {4 6 8} [get_ports rpt_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]

# functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# converter port
set_input_delay -clock clk_cnv 75.0 [get_ports {cnv_data[*] cnv_chan[*] cnv_iq cnv_frame cnv_ping}]

# SPI
set_input_delay -clock clk_spi 45.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock clk_spi 45.0 [get_ports spi_miso]

# report port
set_output_delay -clock clk_rpt_out 7.5 [get_ports {rpt_data[*] rpt_valid}]

# reset, test inputs and interrupt, at the core clock
set_input_delay -clock clk_core 1.0 [get_ports {rst_n test_mode scan_en}]
set_output_delay -clock clk_core 1.0 [get_ports irq]

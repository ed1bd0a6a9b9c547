set core_period 8.333

# core clock
create_clock -name clk_core -period $core_period [get_ports clk]

# converter and SPI clocks, asynchronous to the core
create_clock -name clk_cnv -period 125.0 [get_ports cnv_clk]
create_clock -name clk_spi -period 100.0 [get_ports spi_sclk]

# report clock: the core clock gated on every other cycle, high for the first half of each cycle that it passes;
# its source is the clock port, because the timer does not finish with the source on the gate's own clock pin
create_generated_clock -name clk_rpt -source [get_ports clk] -edges {1 2 5} [get_pins u_core.u_clk_rst.u_gate_rpt.u_cell/GCLK]

# forwarded report clock at its pad: the falling-edge register rises 1.5 core periods after clk_rpt
create_generated_clock -name clk_rpt_out -source [get_ports clk] -edges {4 6 8} [get_ports rpt_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# functional mode: the test multiplexers pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# functional mode: every scan flop takes its functional input and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# the top bit of each lane's template field is a constant 0, which the lane's timing view leaves out
set_case_analysis 0 [get_pins {u_core.g_lane*.u_lane/tpl_out[9]}]

# board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# converter port, against cnv_clk at its pad: 50 ns of setup at the pads leaves 75 ns of the period to the board
set converter_inputs [get_ports {cnv_data[*] cnv_chan[*] cnv_iq cnv_frame cnv_ping}]
set_input_delay -clock clk_cnv -max 75.0 $converter_inputs
set_input_delay -clock clk_cnv -min 2.0 $converter_inputs

# SPI, against spi_sclk at its pad
set_input_delay -clock clk_spi -max 45.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock clk_spi -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock clk_spi -max 45.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# report port, against the forwarded clock at its pad
set report_outputs [get_ports {rpt_data[*] rpt_valid}]
set_output_delay -clock clk_rpt_out -max 7.5 $report_outputs
set_output_delay -clock clk_rpt_out -min -1.0 $report_outputs

# rst_n is asserted asynchronously and released through the synchronisers, so only its delay is bounded
set_max_delay $core_period -from [get_ports rst_n]
# no hold check for an asynchronous reset
set_false_path -hold -from [get_ports rst_n]

# irq is asynchronous to every clock of the host, so only its delay is bounded
set_max_delay $core_period -to [get_ports irq]
# no hold check for an asynchronous output
set_false_path -hold -to [get_ports irq]

# converter to core: the held sample word is read two core edges after its toggle has passed the two-register
# synchroniser, so it has two core periods to settle; scan links between the domains take the same bound
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_clocks clk_cnv] -to [get_clocks {clk_core clk_rpt}]
# hold across the asynchronous converter crossing is left to the synchroniser
set_false_path -hold -from [get_clocks clk_cnv] -to [get_clocks {clk_core clk_rpt}]

# core to converter: block reset into the converter domain's reset synchroniser, and scan links
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {clk_core clk_rpt}] -to [get_clocks clk_cnv]
# hold across the asynchronous converter crossing is left to the synchroniser
set_false_path -hold -from [get_clocks {clk_core clk_rpt}] -to [get_clocks clk_cnv]

# SPI to core: the held command is read two core edges after its request has passed the two-register
# synchroniser, so it has two core periods to settle; scan links between the domains take the same bound
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks {clk_core clk_rpt}]
# hold across the asynchronous SPI crossing is left to the synchroniser
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks {clk_core clk_rpt}]

# chip select into the core's synchroniser that arms the SPI reset: asynchronous, and the input delay against
# clk_spi is part of the path, so the bound is one core period beyond it
set_max_delay [expr {45.0 + $core_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]

# core to SPI: the held read data, taken by SPI edges of the turnaround byte, and scan links
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {clk_core clk_rpt}] -to [get_clocks clk_spi]
# hold across the asynchronous SPI crossing is left to the turnaround byte
set_false_path -hold -from [get_clocks {clk_core clk_rpt}] -to [get_clocks clk_spi]

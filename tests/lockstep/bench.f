tb/spi_master.sv
tb/converter_driver.sv
tb/report_monitor.sv
tb/correlator_model.sv
build/bench/merano_tb.sv
tests/lockstep/lockstep_pair.vlt
tests/lockstep/lockstep_pair.sv
tests/lockstep/lockstep_main.cpp

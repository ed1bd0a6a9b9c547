-f tests/models/models.f
-f rtl/files.f
tb/spi_master.sv
tb/converter_driver.sv
tests/lockstep/lockstep_tb.sv
tests/unit/gates/gate_check.sv
tests/unit/gates/tb_det.sv

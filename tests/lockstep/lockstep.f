-f tests/models/models.f
-f rtl/files.f
tb/spi_master.sv
tb/converter_driver.sv
tests/lockstep/lockstep_tb.sv

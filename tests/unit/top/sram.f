-f tests/models/models.f
rtl/sram_1p.v
tests/unit/top/tb_sram.v

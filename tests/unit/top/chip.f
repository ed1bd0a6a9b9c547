-f tests/models/models.f
-f rtl/files.f
tests/unit/top/tb_chip.v

rtl/sync_bit.v
rtl/cnv_port.v
tests/unit/front/tb_cnv_port.sv

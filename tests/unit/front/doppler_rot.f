rtl/doppler_table.v
rtl/doppler_rot.v
tests/unit/front/tb_doppler_rot.sv

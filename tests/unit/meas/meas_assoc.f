rtl/cordic_vector.v
rtl/serial_mult.v
rtl/isqrt.v
rtl/meas_assoc.v
tests/unit/meas/tb_meas_assoc.sv

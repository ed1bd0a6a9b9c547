-f tests/models/models.f
rtl/sram_1p.v
rtl/det_cross_code.v
rtl/det_meas_queue.v
rtl/detector.v
rtl/rpt_port.v
rtl/cordic_vector.v
rtl/serial_mult.v
rtl/isqrt.v
rtl/meas_assoc.v
tests/unit/detect/tb_detector.sv

rtl/rpt_port.v
tests/unit/detect/tb_rpt_port.sv

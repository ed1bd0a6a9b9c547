rtl/trk_program.v
rtl/trk_norm.v
rtl/trk_exp2.v
rtl/mac_engine.v
rtl/trk_engine.v
rtl/trk_sequencer.v
rtl/imm_tracker.v
tests/unit/track/tb_imm_tracker.sv

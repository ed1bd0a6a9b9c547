include = "signoff/chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/chip/synth.v"
def = "build/chip/final.def"
gds = "build/chip/final.gds"

# the platform's views read the pad ring and bond pads of the layout
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[mode]]
name = "func"
sdc = ["constraints/chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chip_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "corr_lane"
lef = "build/lane/views/corr_lane.lef"
gds = "build/lane_mended/final.gds"
lib = { slow_1p08V_125C = "build/lane/views/corr_lane_slow_1p08V_125C.lib", typ_1p20V_25C = "build/lane/views/corr_lane_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/lane/views/corr_lane_fast_1p32V_m40C.lib" }
report = "build/signoff/lane_mended/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_core.g_lane*.u_lane/scan_in" = 0 }
ports = []
stage = "layout"
reason = "scan chains are stitched after placement, through the lanes' scan_in, which a lane ignores while scan_en is 0; the chains are checked in shift mode by the scan shift simulation"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "spi_cs_n", "u_core.u_clk_rst.spi_armed_q"]
to = ["u_core.u_spi_regs.u_slave.*"]
modes = ["func"]
reason = "the SPI slave is cleared by rst_n and released only by spi_cs_n falling, which the host does at least half an sclk period before the first edge; spi_armed_q is cleared by the core reset and set once spi_cs_n has been seen high, so it changes only while rst_n or spi_cs_n holds the slave in reset, and rst_n rising never releases it"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_clk_rst.u_sync_select.*"]
modes = ["func"]
reason = "chip select, sampled by the core to set spi_armed_q; the host holds it high for at least 50 ns, six core cycles, after rst_n and between frames"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, released through the core's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clk_rst.blk_rst_n_q", "u_core.u_clk_rst.u_sync_core.sync_q2"]
to = ["u_core.u_clk_rst.u_sync_cnv.*"]
modes = ["func"]
reason = "the converter block reset, released through the converter domain's reset synchroniser"

[[crossing]]
scheme = "other"
from = ["u_core.u_clk_rst.u_sync_core.sync_q2"]
to = ["u_core.u_spi_regs.u_slave.clock_seen_q"]
modes = ["func"]
reason = "the core reset clears the SPI slave's first-edge flag, whose input is 1; the frame logic stays in reset until spi_cs_n has been seen high after the core reset and falls, and its first edge takes the same step whether or not it sees the flag, so a release close to an SPI edge changes nothing"

[[crossing]]
scheme = "reset"
from = ["u_core.u_spi_regs.u_slave.clock_seen_q"]
reason = "set once by the first SPI edge after the core reset, and read only at the SPI request synchroniser"

# converter to core
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cnv_port.toggle"]
reason = "sample toggle, one change for each held sample"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cnv_port.held_word", "u_core.u_cnv_port.held_ping", "u_core.u_cnv_port.held_error"]
reason = "held sample, taken two core edges after its toggle has passed the synchroniser"

# SPI to core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.u_slave.cmd_req_q", "u_core.u_spi_regs.answer_toggle_q"]
reason = "request and answer toggles of the SPI handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.u_slave.cmd_addr_q", "u_core.u_spi_regs.u_slave.cmd_read_q", "u_core.u_spi_regs.u_slave.cmd_wdata_q"]
reason = "held command, read once its request has passed the synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.answer_data_q"]
reason = "held read data, loaded into the SPI shift register only once its answer toggle has passed the synchroniser"

# pad cells' timing at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# output pads into the board's load
[[timing.macro_pin]]
name = ["u_pad_rpt_clk/pad", "u_pad_rpt_data_*/pad", "u_pad_rpt_valid/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the board's 10 pF lies above the output pads' Liberty limit of 2.10 to 6.50 pF (sg13g2_IOPadOut16mA, slow to fast corner), inside the 1 to 15 pF range of their delay tables"

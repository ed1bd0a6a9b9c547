include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane_mended/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched after placement"

# port budgets of the lane inside the chip: the chain runs lane to lane through
# two register stages, so a third of the period is left on each side of a port
[[timing.port]]
name = ["smp_in*", "tpl_in*", "ctl_in*", "clk_en", "scan_en", "scan_in", "rst_n", "test_mode"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["smp_out*", "tpl_out*", "ctl_out*", "res_out*", "res_valid", "scan_out"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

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

[[allow]]
what = "constant_output"
names = ["tpl_out[9]"]
reason = "the template field shifts down by one lane, so a zero enters its top bit"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every level keeps the chip's test ports; the lane's clock gate takes its test enable from scan_en"

# the locked main bench never ends a pass that a reset cut without a new first, and an extra bench does not count at a release
[[extra_bench]]
top = "lane_reset_tb"
files = ["tests/lane/lane_reset_tb.sv"]
plusargs = ["+test=cut_pass"]

include = "signoff/fbc_lane10.limits.toml"
design = "designs/fbc_lane10.json"

[files]
synth = "build/fbc_lane10/1_synth.v"
def = "build/fbc_lane10/final.def"
gds = "build/fbc_lane10/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The lane is tested where it stands, so its bench builds the whole
# 10 MHz profile chip, with the chip's other SRAMs and its pads.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"

# Power of lane 0 on the workload run
[power]
workload = "test=workload"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/fbc_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fbc_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/fbc_lane.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the lane's scan chain is stitched after placement"

# Port budgets of the lane, 60% of the period outside (see constraints/fbc_lane.sdc)
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The SRAM's Liberty gives each read data pin a limit of 6.4e-14 pF, far
# below the input of any cell. Each pin drives one register at its edge.
[[timing.macro_pin]]
name = ["u_coef_sram.u_macro/A_DOUT*"]
reason = "the SRAM's read data pins carry a capacitance limit of 6.4e-14 pF that no cell input meets, and each drives one register beside the macro"

# test_mode is a lane port so that every level carries the same test straps.
# The lane has no clock multiplexer or reset bypass, so nothing inside reads it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no clock multiplexer or reset bypass, so its test_mode strap reaches no cell"

include = "signoff/fbc_lane.limits.toml"
design = "designs/fbc_lane.json"

[files]
synth = "build/fbc_lane/1_synth.v"
def = "build/fbc_lane/final.def"
gds = "build/fbc_lane/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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

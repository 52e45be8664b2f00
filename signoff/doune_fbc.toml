include = "signoff/doune_fbc.limits.toml"
design = "designs/doune_fbc.json"
patience = 3

[files]
synth = "build/doune_fbc/1_synth.v"
def = "build/doune_fbc/final.def"
gds = "build/doune_fbc/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "fbc_lane"
lef = "build/fbc_lane/views/fbc_lane.lef"
gds = "build/fbc_lane/final.gds"
lib = { slow = "build/fbc_lane/views/fbc_lane_slow.lib", typical = "build/fbc_lane/views/fbc_lane_typ.lib", fast = "build/fbc_lane/views/fbc_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/doune_fbc.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/doune_fbc.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/doune_fbc.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[inserted]]
hold = { SCAN_EN = 0, TEST_MODE = 0 }
ports = []
stage = "layout"
reason = "the four scan chains are stitched after placement, entering on RX_D[3:0] and leaving on TX_D[3:0] behind the test-mode multiplexer"

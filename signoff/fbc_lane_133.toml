include = "signoff/fbc_lane_133.limits.toml"
design = "designs/fbc_lane_133.json"

[files]
synth = "build/fbc_lane_133/1_synth.v"
def = "build/fbc_lane_133/final.def"
gds = "build/fbc_lane_133/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The lane is tested where it stands, so its bench builds the whole
# four-lane chip of the speed grade, with the chip's other SRAMs and its pads.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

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
vars = { SIGNOFF_MODE = "func", CLK_PERIOD_NS = "7.5" }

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

# Tap updates whose writes meet a shift in a lane, which the locked bench's
# fixed 170 ns timing never gives (the packed write's second slot), on the
# four-lane copy of the slow workload bench
[[extra_bench]]
top = "slow_workload_tb"
files = [
  "build/fbc4_133/src/rtl/fbc_sram_64x64.sv",
  "build/fbc4_133/src/rtl/fbc_sram_256x48.sv",
  "build/fbc4_133/src/rtl/fbc_sram_512x32.sv",
  "build/fbc4_133/src/rtl/fbc_clock_mux.sv",
  "build/fbc4_133/src/rtl/fbc_clock_inv.sv",
  "build/fbc4_133/src/rtl/fbc_sync.sv",
  "build/fbc4_133/src/rtl/fbc_reset_sync.sv",
  "build/fbc4_133/src/rtl/fbc_delay.sv",
  "build/fbc4_133/src/rtl/fbc_pad_in.sv",
  "build/fbc4_133/src/rtl/fbc_pad_out.sv",
  "build/fbc4_133/src/rtl/fbc_pad_supply.sv",
  "build/fbc4_133/src/rtl/fbc_rx_if.sv",
  "build/fbc4_133/src/rtl/fbc_rx_fifo.sv",
  "build/fbc4_133/src/rtl/fbc_cancel.sv",
  "build/fbc4_133/src/rtl/fbc_tx_fifo.sv",
  "build/fbc4_133/src/rtl/fbc_tx_if.sv",
  "build/fbc4_133/src/rtl/fbc_symsync.sv",
  "build/fbc4_133/src/rtl/fbc_estimator.sv",
  "build/fbc4_133/src/rtl/fbc_spi.sv",
  "build/fbc4_133/src/rtl/fbc_regs.sv",
  "build/fbc4_133/src/rtl/fbc_restart.sv",
  "build/fbc4_133/src/rtl/fbc_core.sv",
  "build/fbc4_133/src/rtl/doune_fbc.sv",
  "build/fbc4/bench/slow_workload_tb.sv",
]
plusargs = ["+rx_period_ns=188 +readback_lead=-8"]

# The chip's bench again, every run at the 8.50 ns clock of doune_fbc4's
# boards. The simulator takes the first +period_ns it is given, so these runs
# keep 8.5 although the sign-off command adds the lane's 7.5 after them.
[[extra_bench]]
top = "fbc_tb"
files = [
  "build/fbc4_133/src/rtl/fbc_sram_64x64.sv",
  "build/fbc4_133/src/rtl/fbc_sram_256x48.sv",
  "build/fbc4_133/src/rtl/fbc_sram_512x32.sv",
  "build/fbc4_133/src/rtl/fbc_clock_mux.sv",
  "build/fbc4_133/src/rtl/fbc_clock_inv.sv",
  "build/fbc4_133/src/rtl/fbc_sync.sv",
  "build/fbc4_133/src/rtl/fbc_reset_sync.sv",
  "build/fbc4_133/src/rtl/fbc_delay.sv",
  "build/fbc4_133/src/rtl/fbc_pad_in.sv",
  "build/fbc4_133/src/rtl/fbc_pad_out.sv",
  "build/fbc4_133/src/rtl/fbc_pad_supply.sv",
  "build/fbc4_133/src/rtl/fbc_rx_if.sv",
  "build/fbc4_133/src/rtl/fbc_rx_fifo.sv",
  "build/fbc4_133/src/rtl/fbc_cancel.sv",
  "build/fbc4_133/src/rtl/fbc_tx_fifo.sv",
  "build/fbc4_133/src/rtl/fbc_tx_if.sv",
  "build/fbc4_133/src/rtl/fbc_symsync.sv",
  "build/fbc4_133/src/rtl/fbc_estimator.sv",
  "build/fbc4_133/src/rtl/fbc_spi.sv",
  "build/fbc4_133/src/rtl/fbc_regs.sv",
  "build/fbc4_133/src/rtl/fbc_restart.sv",
  "build/fbc4_133/src/rtl/fbc_core.sv",
  "build/fbc4_133/src/rtl/doune_fbc.sv",
  "build/fbc4_133/src/tb/fbc_tb.sv",
]
plusargs = [
  "+test=workload +period_ns=8.5",
  "+test=slow +period_ns=8.5",
  "+test=phase +period_ns=8.5",
  "+test=rst +period_ns=8.5",
  "+test=dp_reset +period_ns=8.5",
  "+test=spi +period_ns=8.5",
  "+test=symsync +period_ns=8.5",
  "+test=fullscale +period_ns=8.5",
  "+test=drift +period_ns=8.5",
  "+test=silence +period_ns=8.5",
  "+test=underrun +period_ns=8.5",
  "+test=overrun +period_ns=8.5",
]

# Speed grade doune_fbc4_133 (release 1.15), release 1.7's function with the
# SPI access handshake, built in full from its RTL
include = "signoff/doune_fbc4_133.common.toml"
name = "doune_fbc4_133"
design = "designs/doune_fbc4_133.json"
patience = 3

# The kit's extra DRC rules run on their own through
# signoff/doune_fbc4_133_extra.toml, as for doune_fbc4.
[decks]
extra_rules = false

[files]
synth = "build/doune_fbc4_133/1_synth.v"
def = "build/doune_fbc4_133/final.def"
gds = "build/doune_fbc4_133/final.gds"

# Power on the workload run at 7.50 ns, not its repeat at 8.50 ns below
[power]
workload = "test=workload"

# Tap updates whose writes meet a shift in a lane, at the slowest RX_CLK,
# as for doune_fbc4
[[extra_bench]]
top = "slow_workload_tb"
files = ["build/fbc4/bench/slow_workload_tb.sv"]
plusargs = ["+rx_period_ns=188 +readback_lead=-8"]

# The main bench again, every run at the 8.50 ns clock of doune_fbc4's
# boards. The simulator takes the first +period_ns it is given, so these runs
# keep 8.5 although the sign-off command adds the design's 7.5 after them.
# At 8.50 ns a sample has 20 cycles, which the schedules are built for, and
# test=rst then catches a read pacing counter that wraps instead of holding
# at 31, which the longer sample period hides at 7.50 ns.
[[extra_bench]]
top = "fbc_tb"
files = ["build/fbc4_133/src/tb/fbc_tb.sv"]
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

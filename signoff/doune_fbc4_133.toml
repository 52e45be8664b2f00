# Speed grade doune_fbc4_133 (release 1.7), built in full from its RTL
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

# Tap updates whose writes meet a shift in a lane, at the slowest RX_CLK,
# as for doune_fbc4
[[extra_bench]]
top = "slow_workload_tb"
files = ["build/fbc4/bench/slow_workload_tb.sv"]
plusargs = ["+rx_period_ns=188 +readback_lead=-8"]

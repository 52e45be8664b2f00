# Three-lane part doune_fbc3 (release 1.16): release 1.5's function with the
# SPI access handshake, with the low-power lane and spare cells, built in full
include = "signoff/doune_fbc3.common.toml"
name = "doune_fbc3"
design = "designs/doune_fbc3.json"
patience = 3

# The kit's extra DRC rules run on their own through
# signoff/doune_fbc3_extra.toml, as for doune_fbc.
[decks]
extra_rules = false

[files]
synth = "build/doune_fbc3/1_synth.v"
def = "build/doune_fbc3/final.def"
gds = "build/doune_fbc3/final.gds"

# Tap updates whose writes meet a shift in a lane, which the locked bench's
# fixed 170 ns timing never gives (the packed write's second slot)
[[extra_bench]]
top = "slow_workload_tb"
files = ["tests/bench13/slow_workload_tb.sv"]
plusargs = ["+rx_period_ns=188 +readback_lead=-8", "+rx_period_ns=188 +readback_lead=0"]

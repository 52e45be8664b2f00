# Four-lane derivative doune_fbc4 (release 1.6), built in full from its RTL
include = "signoff/doune_fbc4.common.toml"
name = "doune_fbc4"
design = "designs/doune_fbc4.json"
patience = 3

# The kit's extra DRC rules run on their own through
# signoff/doune_fbc4_extra.toml, as for doune_fbc3.
[decks]
extra_rules = false

[files]
synth = "build/doune_fbc4/1_synth.v"
def = "build/doune_fbc4/final.def"
gds = "build/doune_fbc4/final.gds"

# Tap updates whose writes meet a shift in a lane, which the main bench's
# fixed 170 ns timing never gives (the packed write's second slot). It is the
# release 1.3 bench on the four-lane cases, patched into a copy by make
# fbc4-sources.
[[extra_bench]]
top = "slow_workload_tb"
files = ["build/fbc4/bench/slow_workload_tb.sv"]
plusargs = ["+rx_period_ns=188 +readback_lead=-8"]

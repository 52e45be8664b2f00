# Four-lane part doune_fbc4 (release 1.14), release 1.8's function with the
# SPI access handshake, built in full from its RTL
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

# Late updates below the update's CLK limit: taps every second symbol and
# UPDATE_LATE at 9.52 ns, readbacks over an update at 9.00 ns, DP_RESET, a
# restart and ADAPT_EN cleared with a swap pending at 9.52 ns, and the band
# of three swaps in five at 9.115 ns
[[extra_bench]]
top = "fbc_tb"
files = ["build/fbc4/src/tb/fbc_tb.sv"]
plusargs = ["+test=late +period_ns=9.52", "+test=late_readback +period_ns=9.0", "+test=late_modes +period_ns=9.52",
  "+test=late_band +period_ns=9.115"]

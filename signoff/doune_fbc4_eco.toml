# Release 1.8: the metal-only ECO on release 1.6's routed doune_fbc4
include = "signoff/doune_fbc4.common.toml"
name = "doune_fbc4_eco"
design = "designs/doune_fbc4_eco.json"
patience = 3

# The kit's extra DRC rules run on their own, as for doune_fbc4.
[decks]
extra_rules = false

[files]
synth = "build/doune_fbc4_eco/1_synth.v"
def = "build/doune_fbc4_eco/final.def"
gds = "build/doune_fbc4_eco/final.gds"

# Tap updates whose writes meet a shift in a lane, as for doune_fbc4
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
files = ["build/eco4/src/tb/fbc_tb.sv"]
plusargs = ["+test=late +period_ns=9.52", "+test=late_readback +period_ns=9.0", "+test=late_modes +period_ns=9.52",
  "+test=late_band +period_ns=9.115"]

# The ECO's start is release 1.6's routed chip. Its wires may change on
# Metal1 to Metal3 and their vias alone, so every layer above is held.
[frozen]
start = "build/doune_fbc4/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Targets of the ECO, from the patch (specification, section Update deadline
# guard as a metal-only ECO on the four-lane part)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

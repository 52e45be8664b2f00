# Release 1.5: the metal-only ECO on release 1.4's routed doune_fbc3
include = "signoff/doune_fbc3.common.toml"
name = "doune_fbc3_eco"
design = "designs/doune_fbc3_eco.json"
patience = 3

# The kit's extra DRC rules run on their own, as for doune_fbc3.
[decks]
extra_rules = false

[files]
synth = "build/doune_fbc3_eco/1_synth.v"
def = "build/doune_fbc3_eco/final.def"
gds = "build/doune_fbc3_eco/final.gds"

# Tap updates whose writes meet a shift in a lane, as for doune_fbc3
[[extra_bench]]
top = "slow_workload_tb"
files = ["tests/bench13/slow_workload_tb.sv"]
plusargs = ["+rx_period_ns=188 +readback_lead=-8", "+rx_period_ns=188 +readback_lead=0"]

# The ECO's start is release 1.4's routed chip. Its wires may change on
# Metal1 to Metal3 and their vias alone, so every layer above is held.
[frozen]
start = "build/doune_fbc3/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Targets of the ECO, from the patch (specification, section Spare cells
# and a metal-only ECO)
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

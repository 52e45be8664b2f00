# Three-lane derivative: release 1.1's chip at three lanes, built in full
include = ["signoff/doune_fbc3.limits.toml", "signoff/chip.shared.toml"]
name = "doune_fbc3"
design = "designs/doune_fbc3.json"
patience = 3

# The kit's extra DRC rules run on their own, as for doune_fbc.
[decks]
extra_rules = false

[files]
synth = "build/doune_fbc3/1_synth.v"
def = "build/doune_fbc3/final.def"
gds = "build/doune_fbc3/final.gds"

# The automatic restart holds the rx_clk side in reset as DP_RESET does.
[[crossing]]
scheme = "reset"
from = ["u_core.u_restart.restart"]
modes = ["func"]
reason = "the automatic restart asserts the rx_clk side's reset at once and is released through the rx_clk reset synchronizer, as DP_RESET is"

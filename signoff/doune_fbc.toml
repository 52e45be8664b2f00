# Two-lane part doune_fbc (release 1.17): release 1.1's function with the SPI
# access handshake, built in full from its RTL
include = "signoff/doune_fbc.common.toml"
name = "doune_fbc"
design = "designs/doune_fbc.json"
patience = 3

# The kit's extra DRC rules, which a release of over 10,000 cells leaves out,
# run on their own through signoff/doune_fbc_extra.toml, where they took 21 to
# 23 minutes on the chip (the record of the closure runs).
[decks]
extra_rules = false

[files]
synth = "build/doune_fbc/1_synth.v"
def = "build/doune_fbc/final.def"
gds = "build/doune_fbc/final.gds"

# The automatic restart holds the rx_clk side in reset as DP_RESET does.
[[crossing]]
scheme = "reset"
from = ["u_core.u_restart.restart"]
modes = ["func"]
reason = "the automatic restart asserts the rx_clk side's reset at once and is released through the rx_clk reset synchronizer, as DP_RESET is"

# 10 MHz profile derivative doune_fbc10 (release 1.9), built in full from its RTL
include = "signoff/doune_fbc10.common.toml"
name = "doune_fbc10"
design = "designs/doune_fbc10.json"
patience = 3

# The kit's extra DRC rules run on their own, as for the four-lane part.
[decks]
extra_rules = false

[files]
synth = "build/doune_fbc10/1_synth.v"
def = "build/doune_fbc10/final.def"
gds = "build/doune_fbc10/final.gds"

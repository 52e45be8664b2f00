# Three-lane derivative: release 1.1's chip at three lanes, built in full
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

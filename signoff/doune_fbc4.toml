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

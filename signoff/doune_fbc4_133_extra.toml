include = "signoff/doune_fbc4_133.common.toml"
name = "doune_fbc4_133"
design = "designs/doune_fbc4_133.json"

# The kit's extra DRC rules alone, as for doune_fbc4
patience = 10

[decks]
extra_rules = true

[files]
synth = "build/doune_fbc4_133/1_synth.v"
def = "build/doune_fbc4_133/final.def"
gds = "build/doune_fbc4_133/final.gds"

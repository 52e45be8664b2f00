# Release 1.8: the kit's extra DRC rules on the ECO's layout, as for doune_fbc4
include = "signoff/doune_fbc4.common.toml"
name = "doune_fbc4_eco"
design = "designs/doune_fbc4_eco.json"

# The kit's extra DRC rules, which a design of over 10,000 cells may leave
# out. They took 24 minutes on doune_fbc4, and the patience leaves room.
patience = 10

[decks]
extra_rules = true

[files]
synth = "build/doune_fbc4_eco/1_synth.v"
def = "build/doune_fbc4_eco/final.def"
gds = "build/doune_fbc4_eco/final.gds"

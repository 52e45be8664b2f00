# Release 1.5: the kit's extra DRC rules on the ECO's layout, as for doune_fbc3
include = "signoff/doune_fbc3.common.toml"
name = "doune_fbc3_eco"
design = "designs/doune_fbc3_eco.json"

# The kit's extra DRC rules, which a design of over 10,000 cells may leave
# out. They took 21 to 23 minutes on doune_fbc, and the patience leaves room
# for the derivative's larger core.
patience = 10

[decks]
extra_rules = true

[files]
synth = "build/doune_fbc3_eco/1_synth.v"
def = "build/doune_fbc3_eco/final.def"
gds = "build/doune_fbc3_eco/final.gds"

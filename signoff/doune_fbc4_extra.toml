include = "signoff/doune_fbc4.common.toml"
name = "doune_fbc4"
design = "designs/doune_fbc4.json"

# The kit's extra DRC rules, which a design of over 10,000 cells may leave
# out. They took 21 to 23 minutes on doune_fbc, and the patience leaves room
# for the four-lane part.
patience = 10

[decks]
extra_rules = true

[files]
synth = "build/doune_fbc4/1_synth.v"
def = "build/doune_fbc4/final.def"
gds = "build/doune_fbc4/final.gds"

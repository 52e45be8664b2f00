# Modes of the chips whose functional CLK period is the specification's 8.5 ns

[[mode]]
name = "func"
sdc = ["constraints/doune_fbc.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/doune_fbc.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/doune_fbc.sdc"]
vars = { SIGNOFF_MODE = "capture" }

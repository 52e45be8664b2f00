# Settings of the 133.3 MHz speed grade shared by its whole run and its run of
# the kit's extra DRC rules: the locked limits, the settings of every chip, its
# lane, its modes at its own CLK period, the automatic restart's reset and the
# supply pads of its ring
include = ["signoff/doune_fbc4_133.limits.toml", "signoff/chip.shared.toml", "signoff/spi_handshake.toml"]

[[macro]]
name = "fbc_lane_133"
lef = "build/fbc_lane_133/views/fbc_lane_133.lef"
gds = "build/fbc_lane_133/final.gds"
lib = { slow = "build/fbc_lane_133/views/fbc_lane_133_slow.lib", typical = "build/fbc_lane_133/views/fbc_lane_133_typ.lib", fast = "build/fbc_lane_133/views/fbc_lane_133_fast.lib" }

# The chip's constraints with CLK at 7.5 ns in operation; scan shift and
# capture stay at 40 ns.
[[mode]]
name = "func"
sdc = ["constraints/doune_fbc.sdc"]
vars = { SIGNOFF_MODE = "func", CLK_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/doune_fbc.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/doune_fbc.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# The automatic restart holds the rx_clk side in reset as DP_RESET does.
[[crossing]]
scheme = "reset"
from = ["u_core.u_restart.restart"]
modes = ["func"]
reason = "the automatic restart asserts the rx_clk side's reset at once and is released through the rx_clk reset synchronizer, as DP_RESET is"

# Supplies enter through the core supply pads alone, at each pad's own link
# to the core ring, on doune_fbc4's ring: VDD on TopMetal2, VSS on TopMetal1
[power]
sources.VDD = [["TopMetal2", 536.00, 2062.25], ["TopMetal2", 1688.00, 2062.25], ["TopMetal2", 536.00, 300.75], ["TopMetal2", 1688.00, 300.75]]
sources.VSS = [["TopMetal1", 664.00, 2053.00], ["TopMetal1", 1560.00, 2053.00], ["TopMetal1", 664.00, 310.00], ["TopMetal1", 1560.00, 310.00]]

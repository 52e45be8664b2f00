# Settings of the four-lane derivative shared by its whole run and its run
# of the kit's extra DRC rules: the locked limits, the settings of every chip,
# its low-power lane, the automatic restart's reset and the supply pads of
# its ring
include = ["signoff/doune_fbc4.limits.toml", "signoff/chip.shared.toml", "signoff/spi_handshake.toml", "signoff/chip.modes.toml"]

[[macro]]
name = "fbc_lane_lp"
lef = "build/fbc_lane_lp/views/fbc_lane_lp.lef"
gds = "build/fbc_lane_lp/final.gds"
lib = { slow = "build/fbc_lane_lp/views/fbc_lane_lp_slow.lib", typical = "build/fbc_lane_lp/views/fbc_lane_lp_typ.lib", fast = "build/fbc_lane_lp/views/fbc_lane_lp_fast.lib" }

# The automatic restart holds the rx_clk side in reset as DP_RESET does.
[[crossing]]
scheme = "reset"
from = ["u_core.u_restart.restart"]
modes = ["func"]
reason = "the automatic restart asserts the rx_clk side's reset at once and is released through the rx_clk reset synchronizer, as DP_RESET is"

# Supplies enter through the core supply pads alone, at each pad's own link
# to the core ring, as for doune_fbc3 on the four-lane part's larger ring:
# VDD on TopMetal2, VSS on TopMetal1
[power]
sources.VDD = [["TopMetal2", 536.00, 2062.25], ["TopMetal2", 1688.00, 2062.25], ["TopMetal2", 536.00, 300.75], ["TopMetal2", 1688.00, 300.75]]
sources.VSS = [["TopMetal1", 664.00, 2053.00], ["TopMetal1", 1560.00, 2053.00], ["TopMetal1", 664.00, 310.00], ["TopMetal1", 1560.00, 310.00]]

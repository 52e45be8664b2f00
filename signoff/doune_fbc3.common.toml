# Settings of the three-lane derivative shared by its whole run and its run
# of the kit's extra DRC rules: the locked limits, the settings of every chip,
# its low-power lane, the automatic restart's reset and the supply pads of
# its ring
include = ["signoff/doune_fbc3.limits.toml", "signoff/chip.shared.toml", "signoff/spi_handshake.toml", "signoff/chip.modes.toml"]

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
# to the core ring, as for doune_fbc: VDD on TopMetal2, VSS on TopMetal1
[power]
sources.VDD = [["TopMetal2", 520.00, 1949.25], ["TopMetal2", 1600.00, 1949.25], ["TopMetal2", 520.00, 300.75], ["TopMetal2", 1600.00, 300.75]]
sources.VSS = [["TopMetal1", 640.00, 1940.00], ["TopMetal1", 1480.00, 1940.00], ["TopMetal1", 640.00, 310.00], ["TopMetal1", 1480.00, 310.00]]

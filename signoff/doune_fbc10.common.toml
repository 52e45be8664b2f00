# Settings of the 10 MHz profile part shared by its whole run and any run of
# the kit's extra DRC rules: the locked limits, the settings of every chip,
# its memories and lane, its own constraints, the automatic restart's reset
# and the supply pads of its ring
include = ["signoff/doune_fbc10.limits.toml", "signoff/chip.shared.toml", "signoff/spi_handshake.toml"]

# Memories beside release 1.6's: the product window and both capture
# buffers, and the two halves of the two-port accumulator
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"

[[macro]]
name = "fbc_lane10"
lef = "build/fbc_lane10/views/fbc_lane10.lef"
gds = "build/fbc_lane10/final.gds"
lib = { slow = "build/fbc_lane10/views/fbc_lane10_slow.lib", typical = "build/fbc_lane10/views/fbc_lane10_typ.lib", fast = "build/fbc_lane10/views/fbc_lane10_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/doune_fbc10.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/doune_fbc10.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/doune_fbc10.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# The automatic restart holds the rx_clk side in reset as DP_RESET does.
[[crossing]]
scheme = "reset"
from = ["u_core.u_restart.restart"]
modes = ["func"]
reason = "the automatic restart asserts the rx_clk side's reset at once and is released through the rx_clk reset synchronizer, as DP_RESET is"

# Supplies enter through the core supply pads alone, at each pad's own link
# to the core ring (VDD on TopMetal2 19.25 um and VSS on TopMetal1 10 um
# inside the pad's core edge, at the pad's centre), here for the die of
# 2,567.88 um around the first synthesis's core of 1,821.96 um. A new core
# side moves the pads, and these points with them.
[power]
sources.VDD = [["TopMetal2", 566.00, 2266.25], ["TopMetal2", 1853.00, 2266.25], ["TopMetal2", 566.00, 300.75], ["TopMetal2", 1853.00, 300.75]]
sources.VSS = [["TopMetal1", 709.00, 2257.00], ["TopMetal1", 1710.00, 2257.00], ["TopMetal1", 709.00, 310.00], ["TopMetal1", 1710.00, 310.00]]

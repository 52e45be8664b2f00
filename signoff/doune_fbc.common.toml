# Settings of release 1.0's chip, shared by its layout and the 1.1 ECO: the
# locked limits, the settings of every chip, its lane and the supply pads of
# its ring
include = ["signoff/doune_fbc.limits.toml", "signoff/chip.shared.toml", "signoff/spi_handshake.toml", "signoff/chip.modes.toml"]

[[macro]]
name = "fbc_lane"
lef = "build/fbc_lane/views/fbc_lane.lef"
gds = "build/fbc_lane/final.gds"
lib = { slow = "build/fbc_lane/views/fbc_lane_slow.lib", typical = "build/fbc_lane/views/fbc_lane_typ.lib", fast = "build/fbc_lane/views/fbc_lane_fast.lib" }

# Supplies enter through the core supply pads alone. Each source sits on the
# pad's own link to the core ring, inside the pad cell: VDD on TopMetal2,
# VSS on TopMetal1 (flow/chip/pdn.tcl draws the links).
[power]
sources.VDD = [["TopMetal2", 506.00, 1843.25], ["TopMetal2", 1523.00, 1843.25], ["TopMetal2", 506.00, 300.75], ["TopMetal2", 1523.00, 300.75]]
sources.VSS = [["TopMetal1", 619.00, 1834.00], ["TopMetal1", 1410.00, 1834.00], ["TopMetal1", 619.00, 310.00], ["TopMetal1", 1410.00, 310.00]]

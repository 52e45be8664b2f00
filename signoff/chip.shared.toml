# Settings shared by every chip: SRAMs, scan, crossings, pad corners and the
# pad ring's views. Each chip names its own lane, and its modes come from
# signoff/chip.modes.toml, or from its own file where its CLK period differs.
# The SPI access's held fields and read data are in signoff/spi_handshake.toml.

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { SCAN_EN = 0, TEST_MODE = 0 }
ports = []
stage = "layout"
reason = "the four scan chains are stitched after placement, entering on RX_D[3:0] and leaving on TX_D[3:0] behind the test-mode multiplexer"

# Tester budgets in the scan modes, against clk at the pins
[[timing.port]]
name = ["RX_D*", "MOSI", "CS_N"]
modes = ["shift", "capture"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["TX_D*", "MISO"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

# Crossings, as the specification's section Clocks lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.wr_gray*", "u_core.u_rx_fifo.rd_gray*", "u_core.u_tx_fifo.wr_gray*"]
reason = "FIFO pointers in Gray code, one bit changing per write or read, into two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle", "u_core.u_tx_if.underrun_toggle", "u_core.u_rx_fifo.overrun_toggle"]
reason = "single toggles into two-stage synchronizers: the SPI request, underrun and overrun events"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.entry*", "u_core.u_tx_fifo.slot_i*", "u_core.u_tx_fifo.slot_q*"]
reason = "FIFO words, read only once the synchronized pointer shows them written"

[[crossing]]
scheme = "other"
from = ["RST_N"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "the SPI registers are cleared by RST_N directly and have no reset synchronizer, since SCK is idle whenever RST_N rises (CS_N must be high then)"

[[crossing]]
scheme = "reset"
from = ["RST_N", "u_core.u_regs.ctrl[2]"]
modes = ["func"]
reason = "RST_N and DP_RESET assert at once and are released through the two-stage reset synchronizers of clk and rx_clk"

[[crossing]]
scheme = "other"
from = ["RST_N"]
modes = ["shift", "capture"]
reason = "in test mode the tester drives RST_N straight past the reset synchronizers, with the clocks stopped"

[[crossing]]
scheme = "other"
from = ["RX_D*"]
to = ["u_core.g_lane*.u_lane.scan_in"]
modes = ["func"]
reason = "scan data enters each lane from RX_D[k], and in operation SCAN_EN holds the lane's first scan flop on its functional input"

[[crossing]]
scheme = "other"
from = ["CS_N"]
reason = "CS_N clears the SPI bit counter and shifter asynchronously and falls at least 15 ns before the first SCK rising edge, which is timed as recovery"

# Pad cells' Liberty at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_tx_d_*.u_pad/pad", "u_pad_tx_clk.u_pad/pad", "u_pad_miso.u_pad/pad", "u_pad_irq.u_pad/pad", "u_pad_lock.u_pad/pad"]
reason = "the 16 mA output pad's Liberty limits (2.1 pF, 1.2 ns) lie below the specification's 10 pF board load, which its delay tables still cover"

# Pad ring views, with the kit's cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

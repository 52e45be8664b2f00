# SPI access of the parts built here as they were released, without the
# access handshake, with the reasons they were signed off with. These hold
# only while CLK runs: a second request while CLK is stopped overwrites the
# fields, which the handshake of the later parts prevents.

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_read", "u_core.u_spi.req_addr*", "u_core.u_spi.req_wdata*"]
reason = "SPI command, address and data, held from the request toggle until the next frame's request"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.rdata*"]
to = ["u_core.u_spi.miso_bits*"]
reason = "read data is written two clk cycles after the synchronized request and loaded at bit 16 of the frame, eight SCK periods after bit 24"

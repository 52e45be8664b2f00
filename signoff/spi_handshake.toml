# SPI access with the access handshake: the register file acknowledges each
# access, and the port makes no request while one is unacknowledged, with
# CLK running or stopped.

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.ack_toggle"]
reason = "the SPI access's acknowledge toggle into the SPI port's two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_read", "u_core.u_spi.req_addr*", "u_core.u_spi.req_wdata*"]
reason = "SPI command, address and data, held from the request toggle until the access's acknowledge has come back, since the port makes no request while one is unacknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.rdata*"]
to = ["u_core.u_spi.miso_bits*"]
reason = "read data is written in the cycle in which the acknowledge toggles and held until the next access, and the port loads it only once the synchronized acknowledge shows the read answered, before it can make another request"

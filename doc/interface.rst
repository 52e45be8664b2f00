Doune-FBC interface
===================

Doune-FBC sits between the service-side transceiver and the repeater's
transmit chain. It receives baseband on a 12-bit DDR bus, returns the echo
cancelled signal on a matching bus four sample periods later, and is set up
and watched over SPI. This document gives everything seen at the pins and
registers. The function behind them is in the specification (doc/plan.rst).

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Side
     - Direction
     - Function
   * - RX_D[11:0]
     - west
     - in
     - received sample, I at RX_CLK rising, Q at falling; scan in on RX_D[3:0]
   * - RX_CLK
     - west
     - in
     - receive clock, 5.32 to 5.88 MHz
   * - TX_D[11:0]
     - east
     - out
     - transmit sample, I toward TX_CLK rising, Q toward falling; scan out
       on TX_D[3:0]
   * - TX_CLK
     - east
     - out
     - RX_CLK forwarded
   * - CLK
     - north
     - in
     - core clock, 117.6 MHz
   * - SCK, CS_N, MOSI
     - north
     - in
     - SPI, mode 0, up to 10 MHz
   * - MISO
     - north
     - out
     - SPI data out, low while CS_N is high
   * - RST_N
     - south
     - in
     - asynchronous reset, active low
   * - IRQ
     - south
     - out
     - interrupt, active high, level
   * - LOCK
     - south
     - out
     - symbol timing locked
   * - SCAN_EN, TEST_MODE
     - south
     - in
     - test control, low in operation

The 56-lead package has 36 signal pads and 20 supply pads.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads, in order (west and east from south to north, north and south from west to east)
   * - West (15)
     - IOVSS, RX_D[0] to RX_D[5], RX_CLK, RX_D[6] to RX_D[11], IOVDD
   * - East (15)
     - IOVSS, TX_D[0] to TX_D[5], TX_CLK, TX_D[6] to TX_D[11], IOVDD
   * - North (13)
     - IOVDD, VDD, VSS, CLK, SCK, CS_N, MOSI, MISO, IOVSS, VSS, VDD, IOVDD, IOVSS
   * - South (13)
     - IOVDD, VDD, VSS, RST_N, IRQ, LOCK, SCAN_EN, TEST_MODE, IOVSS, VSS, VDD, IOVDD, IOVSS

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA.

Converter ports
---------------

RX_CLK has a 50% duty cycle. RX_D changes 5 to 40 ns after each RX_CLK
edge. I of sample n is taken at a rising edge and Q at the following falling
edge.

TX_D changes between 5 and 45 ns after each TX_CLK edge at the pins. I of
sample n is meant for the TX_CLK rising edge exactly four RX_CLK periods after
the rising edge that captured its I, and Q for the falling edge after that.
The transceiver has 40 ns of setup and 5 ns of hold, with 10 pF on each pin.

The first sample after reset is the one whose I arrives at the first rising
edge of RX_CLK after the receive side leaves reset, which is the third rising
edge after RST_N rises or after CTRL.DP_RESET is cleared. TX_D is zero before
the first sample's I is due, for a sample that was not ready in time (an
underrun), and while either side is in reset.

RX_CLK may run from 170.0 ns (the fastest) to 188.0 ns (the slowest), and may
wander within that range. Throughput is one sample per RX_CLK period.

Underrun
~~~~~~~~

Sample n enters the receive FIFO at R(n+1), and the core must write it into
the transmit FIFO before R(n+2), one RX_CLK period later, so that its count
passes both synchronizer stages before the read at F(n+3). It normally takes
about 10 CLK cycles. A sample written later is sent as zero on both edges of
its TX_CLK period, and the underrun event (IRQ_PENDING bit 2) is raised.
Every other sample keeps its place, exactly four RX_CLK periods after
capture, so a late sample is never sent in a later period.

In operation this happens only when CLK stops, or slows far below
117.6 MHz, while RX_CLK runs. Samples that arrive meanwhile wait in the
receive FIFO. In the examples, CLK stops low at its first falling edge at
or after the stop time, so a rising edge due less than half a period after
that time still comes. It runs again at T with a low half period, so its
first rising edge comes p/2 after T (p the CLK period). Times after CLK
runs again count from T. When CLK runs again with four or fewer waiting,
the core reads them 17 CLK cycles apart, faster than they arrive, and
processes every one of them in order, so the cancellation, symbol timing,
lock and the taps go on as if there had been no stop. Samples that reach the transmit FIFO too
late go out as zero until the backlog is gone, and the underrun event is
raised. For example, with CLK stopped from 30 ns before R(k+1) until 10 ns
after R(k+3), three samples wait, samples k to k+9 go out as zero at 170 ns
in the testbench's run, and every sample from k+16 on must be sent with its
value (test=underrun). With six or more waiting the chip restarts its
datapath instead (see Overrun), and with five it may do either.

From the sample captured 48 RX_CLK periods after CLK runs at 117.6 MHz again,
every sample is sent with its value, whatever the length of the stop. Before
that each sample is sent as its own value or as zero, never as another
sample's. The specification derives the bound (section Recovery after a CLK
stop).

Overrun
~~~~~~~

The receive FIFO holds eight samples. A sample that arrives while it is full
is dropped and raises the overrun event (IRQ_PENDING bit 3). This happens
only while CLK is stopped, when more than eight samples arrive, or in the
first CLK cycles after it runs again with eight waiting. The core also
raises the overrun event when it finds all eight entries waiting, because
the event crosses as a toggle for each dropped sample, and an even number of
drops while CLK is stopped would not show.

When the core finds six or more samples waiting, or sees a dropped sample,
it restarts its datapath on its own. The restart takes 64 CLK cycles, in which
the receive and transmit sides are held in reset, TX_D is zero and received
samples are dropped, and it raises the underrun event in each of its 64
cycles, so a clearing write made in them leaves the bit set. The taps, the
coefficient banks, the registers and the SPI port are kept. Lock is released,
so LOCK falls within 4 CLK cycles and the lock lost event is raised if lock
was held, and acquisition starts again. Samples are then numbered from a new
sample 0, captured on the third RX_CLK rising edge after the restart ends, as
after DP_RESET. New samples 0 to 35 are sent as zero while the lanes fill with
samples from after the restart, and from new sample 36 on every sample is
sent with its value, four periods after its capture. For example, with CLK
stopped from 30 ns before R(k+1) until 10 ns after R(k+12), samples k to k+7
wait in the FIFO and k+8 to k+11 are dropped. The restart begins in the third
CLK cycle after CLK runs, new sample 0 is captured at R(k+18), and R(k+54)
captures new sample 36, the first sent with its value (test=overrun).

Before a restart, a transmit side that has read eight samples more than were
written sends every sample as zero, since its count difference would
otherwise wrap; in the example this holds from F(k+11) until the restart. A
sample is never sent as another sample's data. DP_RESET is no longer needed
after a stop, and still acts as before: set during a restart, it resets the
datapath and ends the restart.

SPI
---

The port is SPI mode 0: SCK idles low, MOSI is sampled on SCK rising edges and
MISO changes on falling edges. MOSI and CS_N are valid 35 ns after an SCK
falling edge. MISO is valid 35 ns before the next rising edge. CS_N falls at
least 15 ns before the first SCK rising edge and stays high for at least
200 ns between frames.

A frame is 32 bits, most significant first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 31
     - 1 for a read, 0 for a write
   * - 30:24
     - register address
   * - 23
     - ignored on MOSI, BUSY on MISO
   * - 22:17
     - ignored on MOSI, zero on MISO
   * - 16
     - ignored on MOSI, NO_DATA on MISO in a read, zero in a write
   * - 15:0
     - write data on MOSI, read data on MISO

A read is made when bit 24 has been received, and its data goes out on MISO
in bits 15 to 0. A write is made when bit 0 has been received. A frame cut
short by CS_N rising before its access bit makes no access, and the next frame
starts afresh. Every complete frame that does not show BUSY makes exactly one
access, and a read frame cut short after bit 24 has made its read unless it
shows BUSY. MISO is low outside bits 23, 16 and 15 to 0.

Access handshake
~~~~~~~~~~~~~~~~

The port holds one access at a time. The access crosses into the CLK domain,
is made there, and is acknowledged back to the port once the write is done or
the read value is held for MISO. The port takes no new access until it has
seen that acknowledge. The acknowledge comes with the fourth CLK rising edge
after the access bit, or the fifth when the first synchronizer stage is late,
counting only edges while CLK runs, and the read value is the register's at
that edge. The port sees the acknowledge on its own SCK rising edges. At
10 MHz SCK that leaves 6 SCK periods before it is needed, so with CLK running
at a period below 120 ns BUSY and NO_DATA stay low. They go high only around
a CLK stop:

.. list-table::
   :header-rows: 1

   * - Case
     - MISO
     - Access
   * - The last access taken is not acknowledged at bit 24 of a frame
     - BUSY high in bit 23; in a read NO_DATA high in bit 16 and bits 15:0
       zero
     - none, the frame is to be repeated
   * - A read taken at bit 24 is not acknowledged by bit 17
     - NO_DATA high in bit 16, bits 15:0 zero
     - the read is made once CLK runs, and its value is not returned

An acknowledge that comes before the SCK rising edge that samples bit 26 is
seen at bit 24, and one that comes after it is not. In the same way a read's
acknowledge is seen at bit 17 when it comes before the rising edge that
samples bit 18, and not when it comes after it. Only an acknowledge that
meets that edge itself can go either way.

While CLK is stopped, the last access taken waits and is made once CLK runs
again, after a restart too. That is the first frame's in the stop, or the
frame's just before the stop when its acknowledge had not come. Every later
frame in the stop shows BUSY and makes no access, and a read taken in the
stop shows NO_DATA. No access is
lost without BUSY, made twice or made with another frame's fields, and no
read returns another access's value. Reads have no side effects, so a host
repeats a frame that showed BUSY or NO_DATA (test=spi_stop).

The parts released before release 1.10 have no handshake. Their BUSY and
NO_DATA read zero, two frames in one CLK stop can leave both accesses unmade
or make one with the other frame's fields, and a read whose bits 24 to 16
fall in a stop returns the previous read's value.

Reads
~~~~~

A read returns the register's value when it is made, at the acknowledge's
CLK edge (section Access handshake), even if the register changes before
bit 15 goes out on MISO
(test=symsync reads STATUS across the LOCK rise).

Registers
---------

Registers are 16 bits. An unlisted address reads zero and ignores writes.
Reserved bits read zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - read
     - 0xFBC1
     - identification
   * - 0x01
     - CTRL
     - read, write
     - 0x0003
     - bit 0 CANCEL_EN, bit 1 ADAPT_EN, bit 2 DP_RESET
   * - 0x02
     - GAIN
     - read, write
     - 0x0100
     - bits 11:0, gain in Q4.8
   * - 0x03
     - STEP
     - read, write
     - 0x0004
     - bits 4:0, step size as a right shift
   * - 0x04
     - PEAK_MIN
     - read, write
     - 0x0010
     - least peak metric, in units of 65,536
   * - 0x05
     - STATUS
     - read
     - 0x0000
     - bit 0 LOCKED, bit 1 COEF_BUSY
   * - 0x06
     - IRQ_PENDING
     - read, write one to clear
     - 0x0000
     - bit 0 lock gained, bit 1 lock lost, bit 2 underrun, bit 3 overrun
   * - 0x07
     - IRQ_ENABLE
     - read, write
     - 0x0000
     - the same bits
   * - 0x08
     - LANES
     - read
     - LANES
     - lane count
   * - 0x09
     - SYMBOL_END
     - read
     - 0x0000
     - pred, the predicted position of a symbol's last sample, 0 to 575
   * - 0x0A
     - COEF_SELECT
     - read, write
     - 0x0000
     - bits 6:5 lane, bits 4:0 word; a write starts a readback
   * - 0x0B
     - COEF_I_LOW
     - read
     - 0x0000
     - w.i bits 15:0 of the last readback
   * - 0x0C
     - COEF_I_HIGH
     - read
     - 0x0000
     - w.i bits 23:16, sign-extended
   * - 0x0D
     - COEF_Q_LOW
     - read
     - 0x0000
     - w.q bits 15:0
   * - 0x0E
     - COEF_Q_HIGH
     - read
     - 0x0000
     - w.q bits 23:16, sign-extended

LOCK and STATUS.LOCKED come from the same register. Let L be the first
sample that symbol timing treats as locked, that is, the sample after the
last sample of the acquiring search. LOCK rises after the RX_CLK falling edge
F(L) that captures the Q of sample L, and at most one RX_CLK period later.
LOCK falls in the same way after F(U), where U is the first sample that is
treated as unlocked again. The testbench measures 0.68 periods for both at
170 ns and a 117.6 MHz CLK (test=workload, test=symsync). These hold in
operation. After a CLK stop LOCK may change later, until the recovery bound,
and an automatic restart makes LOCK fall within 4 CLK cycles (see Overrun).

IRQ is high while any bit of IRQ_PENDING & IRQ_ENABLE is set. An event sets
its pending bit in the cycle it is seen, and a write of one clears it. When
both meet in one cycle the bit stays set. Lock gained and lost follow LOCK.
Underrun is a transmit sample sent as zero because it was not ready, and an
automatic restart after a stop. Overrun is a received sample dropped because
the receive FIFO was full, or the FIFO found full by the core, which normal
operation never reaches. The toggles that carry both events across are
cleared by DP_RESET and by a restart, so neither event is taken from them
while DP_RESET is set or a restart is under way.

Words 0 to 15 of a lane are coefficient bank 0 and words 16 to 31 bank 1, for
taps at lags 4 + 16 lane to 19 + 16 lane. Bank 0 is active after RST_N and
DP_RESET, so the first update writes bank 1. STATUS.COEF_BUSY is set from the
COEF_SELECT write until the four COEF registers hold the new word, which takes
under 1 us. A lane number of LANES or more reads as zero at once, without a
lane request. The lane field has two bits, so word numbers run 0 to 31.

Power-up and resets
-------------------

At power-up RST_N is held low until CLK and RX_CLK run, and for at least one
RX_CLK period after that. Both clocks must keep running while RST_N rises
and for at least three RX_CLK periods after it, because the clk and rx_clk
sides leave reset through their own two-stage synchronizers. CS_N must be
high and SCK low while RST_N rises, and the first SPI frame may start in the
first CLK cycle after that. The testbench holds RST_N
low for 400 ns at power-up with both clocks running, and for 500 ns to 1.6 us
in mid-traffic.

Each reset acts alone as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
     - Seen at the pins
     - Covered by
   * - RST_N low
     - everything, every register to its reset value
     - nothing
     - TX_D zero, LOCK, IRQ and MISO low
     - test=rst (in mid-traffic, ID read in the first frame after it,
       samples from the new sample 0), test=spi (registers after it, LOCK
       low in it, falling in a write frame that then makes no write),
       test=underrun (IRQ high before it, low in it and after)
   * - CTRL.DP_RESET set
     - datapath, both FIFOs, symbol timing and lock, both coefficient banks
       (cleared again after release)
     - registers, interrupt state, SPI
     - TX_D zero, LOCK low, received samples dropped, coefficient readbacks
       answer zero at once, SYMBOL_END reads 0, lock lost is raised if lock
       was held
     - test=dp_reset (in mid-traffic, readback answers zero while set, GAIN
       kept, samples from the new sample 0), test=workload (both banks of a
       learned tap read zero after it), test=overrun (after an automatic
       restart and relock: LOCK low while set, readback zero, 600 samples
       from the new sample 0, both banks of a learned tap zero, nothing
       pending after the replay once the bits raised up to the release are
       cleared)
   * - Automatic restart after a CLK stop
     - receive and transmit interfaces, both FIFOs, the cancel path's
       pipeline and estimate queue, lock
     - taps and banks, the lanes' delay lines, the bank tag, estimator,
       registers, interrupt state, SPI, symbol timing's count and memories
     - TX_D zero, received samples dropped, LOCK low, underrun raised, new
       samples 0 to 35 zero
     - test=overrun (in mid-traffic after a 12-period stop: LOCK low within
       4 CLK cycles, lock lost, underrun and overrun pending, every sample
       from new sample 0, the first one the receive side accepts after the
       restart, compared with the model, lock gained again, taps read back),
       test=underrun (after a stop across seven edges with nothing dropped:
       lock lost and underrun pending, samples from new sample 0)
   * - CS_N high
     - SPI bit counter and shifter
     - registers, an access already made, datapath
     - MISO low, a frame cut before its access bit makes no access
     - test=spi (frames cut at 10 and 31 bits, then a full frame), every
       frame of every run (MISO low after CS_N rises), test=underrun (a
       frame cut at 20 bits in mid-traffic leaves GAIN and every sample
       unchanged)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Readback and a tap update on one lane's coefficient port
     - Served one after the other, the readback first. A readback of a word
       that the update writes returns either the old or the new value.
   * - COEF_SELECT written while COEF_BUSY is set
     - The new selection replaces the old and its word is the one returned.
   * - Readback while DP_RESET is set
     - Answers zero at once without a lane access.
   * - DP_RESET set during a readback
     - The readback ends with zero.
   * - Register write during a tap update
     - GAIN, CTRL and STEP take effect at the next sample. A STEP write during
       an update may apply to some taps of that update and not others.
   * - CTRL write while a sample passes through the core
     - Each unit takes a CTRL write at its own next sample, so the estimator
       may act on it one sample before the cancel path.
   * - Event and clearing write in one cycle
     - The pending bit stays set.
   * - Frame and RST_N
     - RST_N ends the frame, and no access is made by it (test=spi).
   * - Transmit sample not written in time (underrun)
     - TX_D carries zero for that sample, the underrun event is raised, and
       later samples are sent as normal.
   * - Receive FIFO full (overrun)
     - The new sample is dropped and the overrun event is raised, and the
       core restarts its datapath once CLK runs (test=overrun).
   * - CLK stop with a readback or an SPI access pending
     - The access is made and the readback finishes once CLK runs again,
       after a restart too. Later frames in the stop show BUSY (section
       Access handshake, test=spi_stop). The readback is not tested.
   * - Register write during a backlog after a stop
     - GAIN, CTRL and STEP take effect at the next sample read, which may be
       one captured several periods earlier. Not tested.
   * - DP_RESET set during an automatic restart
     - DP_RESET acts as usual and ends the restart and its quiet samples.
       Not tested; test=overrun sets DP_RESET after the recovery.

Three-lane derivative
---------------------

doune_fbc3 has the same pins, pads, pin order, timing and register map as
doune_fbc. What differs follows from its three lanes:

.. list-table::
   :header-rows: 1

   * - Item
     - doune_fbc
     - doune_fbc3
   * - LANES register (0x08)
     - reads 2
     - reads 3
   * - Readback (COEF_SELECT bits 6:5)
     - lanes 0 and 1; lanes 2 and 3 read zero
     - lanes 0 to 2; lane 3 reads zero
   * - Taps and echo span
     - 32 taps, lags 4 to 35
     - 48 taps, lags 4 to 51 (8.6 us at 5.6 MSps)
   * - Samples sent as zero after an automatic restart
     - new samples 0 to 35
     - new samples 0 to 51
   * - Every sample exact after CLK runs again, from the sample captured
     - 48 RX_CLK periods later
     - 64 RX_CLK periods later

DP_RESET and RST_N send no quiet samples at either lane count, since they
clear the lanes themselves. In the overrun example of section Overrun, new
sample 0 is still captured at
R(k+18), and R(k+70) captures new sample 52, the first sent with its value.
The three-lane cases of the reference model give every other figure that the
testbench checks (test=workload, test=underrun, test=overrun).

Release 1.5
-----------

Release 1.5 (doune_fbc3_eco) adds one interrupt event to doune_fbc3. Every
other register, pin and sample value is that of release 1.4.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content in release 1.5
   * - 0x06
     - IRQ_PENDING
     - read, write one to clear
     - 0x0000
     - bits 3:0 as before, bit 4 CLIPPED
   * - 0x07
     - IRQ_ENABLE
     - read, write
     - 0x0000
     - the same bits, bit 4 enabling CLIPPED

CLIPPED is set when the cancel path's output stage clips either half of a
sample bound for TX_D: its gain-scaled residual s, rounded as
``floor((s + 2048) / 4096)``, lies above 2047 or below -2048. A half that
rounds to exactly 2047 or -2048 does not set it. Clips count whatever
CANCEL_EN is. No sample is loaded while DP_RESET holds the datapath in reset,
samples dropped by an automatic restart do not count, and the quiet samples
after a restart are sent with zero gain and never clip. CLIPPED is set at the
CLK edge that loads the clipped sample toward the transmit FIFO, and IRQ
follows one CLK cycle later, so IRQ rises more than one RX_CLK period before
that sample leaves TX_D, where the sample is sent at all (a late sample is
sent as zero). A write of one clears CLIPPED unless a clip comes in the same
cycle. DP_RESET leaves IRQ_PENDING and IRQ_ENABLE as they are, and RST_N
clears both. A write of 0xFFFF to IRQ_ENABLE reads back 0x001F.

The CLK cycle of a clip is not visible at the pins, so a clip and a clearing
write are ordered only outside a window. Sample n is written into the
receive FIFO at R(n+1). The core reads it once the write pointer has passed
the two-stage synchronizer, and the output stage loads it four cancel path
stages later, 6 to 7 CLK cycles after R(n+1). In operation that is always
before R(n+2), or the sample would be late. So the clip of sample n lands
between R(n+1) and R(n+2), one to two RX_CLK periods after its capture. A
clearing write whose frame ends in that window may or may not leave CLIPPED
set, and the order is free there. A write whose frame ends before R(n+1) is
made before the clip, and in operation one that ends after R(n+2) is made
after it.

After a CLK stop a sample that waited in the receive FIFO, or that arrived
while the core caught up, reaches the output stage only when the core reads
it, so its window runs from R(n+1) until then, which can be several periods
past R(n+2). A clearing write whose frame ends during the stop is made a few
CLK cycles after CLK runs, inside the window of every sample that waited, so
the order is free there too. In the example of section Underrun, a clearing
write whose frame ends at R(k+2) is made a few cycles after CLK runs, and
sample k, if it clips, does so about 7 CLK cycles after CLK runs, so CLIPPED
may stay set. From the recovery bound of section Underrun on, every window
ends before R(n+2) again. Samples dropped by an automatic restart never
clip.

A restart drops every sample that waits in the receive FIFO when it begins
and every sample captured before new sample 0, and none of them counts. A
sample that the stop left inside the cancel path when the restart begins
may or may not be loaded, and the order is free there. DP_RESET takes
effect a few CLK cycles after the last SCK rising edge of its write. A
sample written into the receive FIFO at least one RX_CLK period before that
edge has been loaded, and its clip counts. For a sample written within that
period the order is free, as for a clearing write.

Four-lane derivative
--------------------

doune_fbc4 (release 1.6) has the same pins, pads, pin order, timing and
register map as doune_fbc3, with release 1.5's CLIPPED at IRQ_PENDING and
IRQ_ENABLE bit 4 (section Release 1.5). What differs follows from its four
lanes:

.. list-table::
   :header-rows: 1

   * - Item
     - doune_fbc3
     - doune_fbc4
   * - LANES register (0x08)
     - reads 3
     - reads 4
   * - Readback (COEF_SELECT bits 6:5)
     - lanes 0 to 2; lane 3 reads zero
     - lanes 0 to 3; every value names a lane
   * - Taps and echo span
     - 48 taps, lags 4 to 51 (8.6 us at 5.6 MSps)
     - 64 taps, lags 4 to 67 (11.4 us at 5.6 MSps)
   * - Samples sent as zero after an automatic restart
     - new samples 0 to 51
     - new samples 0 to 67
   * - Every sample exact after CLK runs again, from the sample captured
     - 64 RX_CLK periods later
     - 80 RX_CLK periods later

Lane 3's words hold the taps at lags 52 to 67. At four lanes no lane number
is out of range, so a readback answers zero at once only while DP_RESET is
set, and every other readback makes a lane request. In the overrun example
of section Overrun, new sample 0 is still captured at R(k+18), and R(k+86)
captures new sample 68, the first sent with its value. The four-lane cases
of the reference model give every other figure that the testbench checks.

The receive FIFO and the cancel path are those of release 1.5, so a clip
lands in the same window as there (section Release 1.5), between R(n+1) and
R(n+2) in operation and later after a CLK stop. At four lanes the windows end
before R(n+2) again at the latest from the bound of 80 RX_CLK periods after
CLK runs.

CLK must stay close to 117.6 MHz at four lanes. Below the limit that the
specification derives in its section Schedules at four lanes (about 110 MHz
at the fastest RX_CLK), a tap update ends after its bank swap, and the taps
and the sample values no longer follow the reference model. Down to about
100 MHz this shows in no event, since no sample is late and no restart is
made. A stop with CLK at 117.6 MHz on both sides of it is recovered as at
three lanes.

Faster speed grade
------------------

doune_fbc4_133 (release 1.7) is doune_fbc4 specified for CLK at up to
133.3 MHz. Its pins, pads, pin order, timing at the pins, register map,
sample values and latencies are those of doune_fbc4 (section Four-lane
derivative), and the LANES register reads 4. CLK may run at any frequency
from 117.6 MHz to 133.3 MHz. In operation every sample leaves TX_D with the
same value at the same time anywhere in that range. Figures that this
document gives in CLK cycles, such as the length of an automatic restart or
the delay from a clip to IRQ, keep their counts and take less time at a
faster CLK. The recovery bounds of section Four-lane derivative hold when
CLK runs again anywhere in the range. Below 117.6 MHz the grade behaves as
doune_fbc4 does.

Three outcomes at the pins depend on the CLK frequency, as the
specification derives (section Faster speed grade of the four-lane part).
The table gives them at both ends of the range with RX_CLK at 170 ns:

.. list-table::
   :header-rows: 1

   * - Outcome
     - CLK 117.6 MHz (8.50 ns)
     - CLK 133.3 MHz (7.50 ns)
   * - LOCK after F(L) or F(U), measured by the testbench
     - as in section Registers
     - 0.54 to 0.55 periods
   * - Samples sent as zero in the example of section Underrun
     - k to k+9
     - k to k+5
   * - New sample 0 in the example of section Overrun, CLK running again
       10 ns after R(k+12)
     - R(k+18)
     - R(k+17) or R(k+18)
   * - New sample 0 in the same example with CLK running again 40 ns after
       R(k+12)
     - R(k+18)
     - R(k+18)

LOCK rises 23 to 24 CLK cycles after R(L), the rising edge at which sample
L - 1 enters the receive FIFO, and falls the same count after R(U). Its delay
after F(L) is therefore shorter at a faster CLK, while the bound of section
Registers, within one RX_CLK period after F(L), holds at every frequency in
the range.

After a stop that read pacing recovers, the waiting samples are read faster
at a faster CLK, so fewer of them reach the transmit FIFO too late. Which
samples before the recovery bound go out as zero therefore depends on the
CLK frequency, and each of them is sent as its own value or as zero. In the
underrun example, samples k and k+1 miss their transmit FIFO deadline while
CLK is stopped and go out as zero at any frequency, and every sample from
k+16 on is sent with its value.

An automatic restart ends its hold 66 to 68 CLK cycles after CLK runs again,
and new sample 0 is captured on the third RX_CLK rising edge after that.
Where a rising edge R(j) lies within 20 ns of the hold's end, that is from
20 ns before the 66th cycle to 20 ns after the 68th, R(j) may or may not
count as the first edge after the hold. New sample 0 is then captured at
R(j+2) or R(j+3), and at no other edge, and which of the two is not
specified. The samples are numbered from it either way, so new samples 0 to
67 go out as zero and every later one is sent with its value, four periods
after its capture (section Four-lane derivative). A stop that ends a given
time after an RX_CLK edge ends its hold at a different phase of RX_CLK at
each CLK frequency. At 133.3 MHz the overrun example's hold ends from 5 ns
before to 10 ns after R(k+15), which is why the table gives R(k+17) or
R(k+18) there.

Release 1.8
-----------

Release 1.8 (doune_fbc4_eco) adds one interrupt event to doune_fbc4 and
protects the tap update when CLK runs below about 110 MHz. Pins, pads, pin
order, timing at the pins, the other registers and the LANES register (4)
are those of release 1.6 (section Four-lane derivative).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content in release 1.8
   * - 0x06
     - IRQ_PENDING
     - read, write one to clear
     - 0x0000
     - bits 4:0 as in release 1.6, bit 5 UPDATE_LATE
   * - 0x07
     - IRQ_ENABLE
     - read, write
     - 0x0000
     - the same bits, bit 5 enabling UPDATE_LATE

UPDATE_LATE is set when a locked sample at a symbol's swap position
(sym_pos 572) finds the estimator's MAC or update pass running or a capture
buffer full, that is, when an update has not finished by its swap position
or a capture waits for one that has not. It is set about two CLK cycles after the output stage loads
that sample, and IRQ follows one cycle later, so both come about four RX_CLK
periods before the sample at sym_pos 572 leaves TX_D. A write of one clears
it unless the event comes in the same cycle. DP_RESET leaves IRQ_PENDING and
IRQ_ENABLE as they are, and RST_N clears both. A write of 0xFFFF to
IRQ_ENABLE reads back 0x003F. SYMBOL_END (0x09) gives the predicted last
sample of a symbol, from which a host can tell where the swap position lies.

What a board sees at each CLK, with RX_CLK at its fastest (170 ns):

.. list-table::
   :header-rows: 1

   * - CLK
     - Taps
     - UPDATE_LATE
     - Samples at TX_D
   * - 110.1 MHz to 117.6 MHz and above, no readback
     - updated every symbol, exactly as release 1.6
     - never set
     - as release 1.6
   * - 110.1 to 111.7 MHz with a readback every 20 samples, or after CLK
       stops that cost the update its margin
     - updated every symbol or every second symbol
     - set at each late symbol
     - exact values of the taps in force
   * - 109.4 MHz to 110.1 MHz
     - updated at about three swap positions in five, each update whole
     - set at each late swap position
     - exact values of the taps in force, no sample late in operation
   * - 100.0 MHz to 109.4 MHz
     - updated every second symbol, each update whole
     - set at every swap position
     - exact values of the taps in force, no sample late in operation;
       after a CLK stop, see below
   * - below 100.0 MHz
     - not specified
     - not specified
     - read pacing falls behind RX_CLK: samples are late or dropped
       (sections Underrun and Overrun)

Clearing ADAPT_EN or CANCEL_EN stops new captures at once. Below
110.1 MHz a pending swap and a capture that waits for the MAC still take
effect, so the taps can change twice more, the last time at the third
locked swap position after the clear. A host that needs the taps still
waits that long, about three symbols, before reading them.

The limits scale with RX_CLK: they are cycles a sample period, 18.7 for an
update every symbol and 17 for the per-sample schedule, so at the nominal
178.6 ns the update runs every symbol down to 104.8 MHz and the part works
down to 95.2 MHz. Below 110.1 MHz the taps follow the reference model with
the same schedule, stepping half as often.

The recovery bounds after a CLK stop (sections Underrun and Four-lane
derivative) are given for CLK at 117.6 MHz or faster on both sides of the
stop. Read pacing gains c - 17 cycles a sample on the waiting samples, 3 at
117.6 MHz but 0.9 at 105 MHz, so at a slower CLK a stop that pacing
recovers sends more samples as zero before every sample is exact again. The
bound of 80 RX_CLK periods holds down to 106.7 MHz (9.37 ns) at the fastest
RX_CLK, and at 105 MHz it is 107 periods (specification, section Recovery
after a stop below 117.6 MHz). In the testbench's three-edge stop at
105 MHz, samples up to k+33 go out as zero (k+31 in 20 of 96 CLK phases
in the run record CLK limit runs of the four-lane parts, section Stop
recovery by CLK phase), against k+9 at 117.6 MHz. At 17 cycles a sample
(100.0 MHz at the fastest RX_CLK) pacing gains nothing, so a stop that leaves samples waiting is not
recovered, and every later sample is sent as zero while RX_CLK stays that
fast, until a restart or DP_RESET. Each sample is still sent as its own
value or as zero. Release 1.6 at the same CLK shows no event while its taps
stop following the model.

10 MHz profile derivative
-------------------------

doune_fbc10 (release 1.9) runs the WiMAX 10 MHz profile: 11.2 MSps, a
1024-point FFT, a 128-sample prefix and symbols of 1,152 samples. It has
the pins, pads, pin order, SPI, resets and register map of release 1.8
(doune_fbc4_eco), four lanes with 64 taps at lags 4 to 67 (5.7 us of echo),
and sample values as the reference model gives them at this profile. What
differs follows from the doubled sample rate.

.. list-table::
   :header-rows: 1

   * - Item
     - doune_fbc4_eco
     - doune_fbc10
   * - RX_CLK, fastest to slowest (nominal)
     - 170.0 to 188.0 ns (178.6 ns), 5.32 to 5.88 MHz
     - 85.0 to 94.0 ns (89.29 ns), 10.64 to 11.76 MHz
   * - RX_D change after each RX_CLK edge
     - 5 to 40 ns
     - 5 to 20 ns
   * - TX_D change after each TX_CLK edge at the pins
     - 5 to 45 ns (40 ns setup, 5 ns hold)
     - 5 to 22.5 ns (20 ns setup, 5 ns hold)
   * - Pin-to-pin latency
     - four RX_CLK periods
     - four RX_CLK periods, 340 ns at 85.0 ns
   * - CLK
     - 117.6 MHz, the update late below about 110 MHz
     - 105.9 to 117.6 MHz at the fastest RX_CLK
   * - Samples sent as zero after an automatic restart
     - new samples 0 to 67
     - new samples 0 to 67
   * - Every sample exact after CLK runs again, from the sample captured
     - 80 RX_CLK periods later
     - 80 RX_CLK periods later, with CLK at about 113 MHz or faster
   * - LOCK after F(L) or F(U)
     - within one RX_CLK period
     - within 1.5 RX_CLK periods

Both converter buses keep 10 pF on each pin. I of sample n is still meant
for the TX_CLK rising edge exactly four RX_CLK periods after the rising
edge that captured its I, and Q for the falling edge after that.

CLK
~~~

The lowest CLK is a number of cycles a sample period, 9, which the lanes,
read pacing and symbol timing all need: 105.9 MHz at the fastest RX_CLK,
100.8 MHz at the nominal 89.29 ns and 95.7 MHz at the slowest 94.0 ns. Read
pacing gains on RX_CLK only above that figure, so the bound of 80 RX_CLK
periods after a CLK stop holds only with CLK at about 113 MHz (8.87 ns) or
faster at the fastest RX_CLK. At 9.00 ns it is 106 periods, and at the lowest
CLK a backlog of up to four samples is never worked off, so every sample
goes out as zero until a restart or DP_RESET. From the lowest CLK to
117.6 MHz the taps are updated every symbol, UPDATE_LATE is never set in
operation, and outside the recovery after a stop every sample leaves TX_D
with its value at its time. Below it the part is not
specified: read pacing falls behind RX_CLK, so samples are late or dropped
and the datapath restarts. The guard of release 1.8 and UPDATE_LATE stay,
with the bit and its enable as in section Release 1.8.

Underrun and recovery
~~~~~~~~~~~~~~~~~~~~~

Sample n enters the receive FIFO at R(n+1), and the core must write it into
the transmit FIFO before F(n+2), one and a half RX_CLK periods later. It
normally takes about 9 CLK cycles. A sample written later is sent as zero
and raises the underrun event, as in section Underrun.

After a CLK stop, read pacing reads waiting samples 9 CLK cycles apart and
so gains one cycle a sample at the fastest RX_CLK, and recovers four or
fewer waiting samples alone, as before. For example, with CLK stopped from
5 ns before R(k+1) until 10 ns after R(k+3), three samples wait, some of
samples k to k+15 go out as zero (k and k+1 always, since their deadlines
pass while CLK is stopped), and every sample from k+16 on must be sent with
its value. A stop that begins earlier in the period can also take sample
k-1, whose slot is written 59.5 to 76.5 ns after R(k). With six or more
waiting the chip restarts. The restart holds for
64 CLK cycles (544 ns, 6.4 periods at 85.0 ns), new sample 0 is captured on
the third RX_CLK rising edge after it ends, new samples 0 to 67 go out as
zero, and every later one is sent with its value.

The hold ends 66 to 68 CLK cycles after CLK runs again, and where a rising
edge R(j) lies from 20 ns before the 66th cycle to 20 ns after the 68th,
new sample 0 is captured at R(j+2) or R(j+3), which is not specified. That
window covers 57 ns of the 85 ns period. For example, with CLK stopped from
5 ns before R(k+1) until 65 ns after R(k+12), samples k to k+7 wait, k+8 to
k+12 are dropped, the hold ends 31 to 48 ns after R(k+19), clear of both
edges, new sample 0 is captured at R(k+22) and R(k+90) captures new sample
68, the first sent with its value. With CLK running again 10 ns after
R(k+12), as in section Overrun, the hold ends 7 to 24 ns before R(k+19), and
new sample 0 comes at R(k+21) or R(k+22).

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content in doune_fbc10
   * - 0x08
     - LANES
     - read
     - 0x0004
     - lane count, 4
   * - 0x09
     - SYMBOL_END
     - read
     - 0x0000
     - pred, bits 10:0, the predicted position of a symbol's last sample,
       0 to 1,151
   * - 0x0F
     - PROFILE
     - read
     - 0x000A
     - the channel bandwidth in MHz, 10; writes are ignored

Every five-MHz part reads 0 at 0x0F, since an unlisted address reads zero,
so software tells the profiles apart by PROFILE alone. The ID register stays
0xFBC1, and every other register and field is as in release 1.8, UPDATE_LATE
at IRQ_PENDING and IRQ_ENABLE bit 5 included. A symbol's swap position is
sym_pos 1,148, four samples before its last, and UPDATE_LATE would be tested
there.

LOCK rises 15 to 16 CLK cycles after R(L), the rising edge at which sample
L - 1 enters the receive FIFO, that is 85 to 94 ns after F(L) at 117.6 MHz
and 85.0 ns, and falls the same count after R(U). With CLK at 105.9 MHz it
comes at most 109 ns after F(L), so the bound is 1.5 RX_CLK periods after
F(L) or F(U). A clip lands between R(n+1) and R(n+2) in operation, as in
section Release 1.5. A coefficient readback still completes within 1 us of
its COEF_SELECT write, and SPI frames allow one every 3.4 us, about 40
samples.

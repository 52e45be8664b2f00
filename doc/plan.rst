Doune-FBC specification
=======================

Doune-FBC removes the feedback echo of a WiMAX on-frequency repeater. The
service-side transceiver sends us its received baseband on a 12-bit DDR bus.
We subtract our estimate of the repeater's own transmit signal leaking back
into the receive antenna, apply gain, saturate, and return the result on a
matching DDR bus. The estimate is a complex FIR over the transmitted samples,
and its taps are learned blindly from the OFDM cyclic prefix: the wanted
signal repeats between a prefix and its tail, so whatever differs between them
is echo.

The chip runs the 5 MHz profile (5.6 MSps, 512-point FFT, 64-sample prefix,
576-sample symbols) from a 117.6 MHz core clock in IHP SG13G2. What is seen at
the pins and registers is specified in the interface specification
(doc/interface.rst). This document specifies the function inside, the
schedules, the memories, clocking, resets, test, floorplan and power, and
derives the main sizes and margins. The bit-accurate reference model in
model/ is written from this document, and where the two disagree this
document is right.

Formats
-------

All samples are two's complement. "Floor" shifts are arithmetic right shifts.
``sat_N(x)`` clips x to the range of an N-bit signed number, except where a
range is given.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - Received sample rx, transmit sample t
     - 12 + 12
     - integer, -2048 to 2047
   * - Coefficient w
     - 24 + 24
     - Q1.23 (1.0 is 2^23)
   * - Coefficient as multiplied, w16 = w[23:8]
     - 16 + 16
     - Q1.15
   * - Lane sum and echo estimate est
     - 24 + 24
     - 4 fractional bits
   * - Residual r16
     - 16 + 16
     - 4 fractional bits, -32,767 to 32,767
   * - Residual as captured, r12 = r16 >>> 4
     - 12 + 12
     - integer
   * - Gain g
     - 12, unsigned
     - Q4.8 (1.0 is 256)
   * - Step size mu
     - 5, unsigned
     - right shift, 0 to 31
   * - Product p, window word
     - 32 + 32
     - integer
   * - Moving sum P
     - 38 + 38
     - integer
   * - Metric M
     - 39, unsigned
     - integer
   * - Correlation C
     - 32 + 32
     - integer, saturated

A complex number x has parts x.i and x.q. conj(x) negates x.q.

Sample flow
-----------

Samples are numbered n = 0, 1, 2 and so on from the first one captured after
the receive side leaves reset. The rising edges of RX_CLK from then on are
R(0), R(1), and so on, and F(k) is the falling edge after R(k).

1. Sample n has its I captured at R(n) and its Q at F(n).
2. At R(n+1) it is written, with its index n mod 8, into the receive FIFO.
3. The core reads the entry once the Gray-coded write pointer has crossed
   through its two-stage synchronizer. The receive FIFO output register
   presents I, Q and the index to the cancel path.
4. The cancel path takes the echo estimate for index n from its queue and
   forms the residual r16[n] and the transmit sample t[n]. It writes t[n] into
   slot n mod 8 of the transmit FIFO, sends t[n] down the lane chain and to
   the estimator, and sends r16[n] to symbol timing and the estimator.
5. At F(n+3), three and a half periods after capture, the transmit interface
   checks that slot n mod 8 holds sample n and reads it. It launches I toward
   TX_CLK's rising edge R(n+4) and then Q toward the falling edge F(n+4).

So sample n is presented at the transceiver exactly four RX_CLK periods after
it was captured. The transmit side never waits for the core. If the slot has
not been written by F(n+3), TX_D carries zero for that sample and the
underrun event is raised.

A rising-edge read at R(n+3) cannot work. A slot written just before R(n+2)
has its write count in the first synchronizer stage at R(n+2) and in the
second only at R(n+3), so the read must wait for the falling edge after it.

There are 21 core cycles per sample at the nominal 5.6 MSps. RX_CLK drifts by
up to 5% against CLK, so every per-sample schedule is built for 20 cycles, and
for 19 between two consecutive receive FIFO reads once a cycle of
synchronizer jitter is allowed.

Cancel path
-----------

For sample n the cancel path computes, on I and Q alike:

* ``r16[n] = sat(rx[n] * 16 - est[n])`` clipped to -32,767 to 32,767, where
  est[n] is taken as zero while CANCEL_EN is clear;
* ``t[n] = sat_12((r16[n] * g + 2048) >>> 12)``, which rounds half up;
* ``r12[n] = r16[n] >>> 4``.

From the receive FIFO output register to the transmit FIFO slot the path
passes six register stages at most: estimate fetch, subtract and clip, gain
multiply, round and clip, and the slot write. Six is the limit.

The estimates wait in a queue of four entries. After every datapath reset
the queue starts with zero estimates for indices 0 to 3, whose transmit
samples never existed, and lane 0's sum for index m + 4 is appended each time
t[m] has been swept. The estimate for n is always in the queue before rx[n]
arrives, because it is finished about 35 cycles after t[n-4] and rx[n] comes
three sample periods later.

Each t[n] carries a one-bit bank tag down the lane chain, which selects the
coefficient bank of the sweep that follows its shift. The tag flips as
described under the estimator.

Canceller lanes
---------------

LANES lanes (2 to 4, set in fbc_pkg) form a chain. Lane k covers lags
4 + 16k to 19 + 16k.

Delay line
    Sixteen registers of 12-bit I and Q, clock-gated, shift once for each
    transmit sample. After t[m] is shifted in, tap j of lane k holds
    t[m - 16k - j], which is lag 4 + 16k + j of sample m + 4. Its oldest
    sample passes to lane k+1 with the same shift, together with the bank tag
    of t[m], the sample just shifted into lane 0, so that every lane sweeps
    the same bank for one estimate. The delay line is zero after reset.

Sweep
    Starting the cycle after a shift, the lane reads the 16 coefficient words
    of the bank given by the shifted sample's tag, one per cycle, and forms

    ``A.i = sum over j of (w16.i[j] * x.i[j] - w16.q[j] * x.q[j])``

    ``A.q = sum over j of (w16.i[j] * x.q[j] + w16.q[j] * x.i[j])``

    exactly, in 34 bits, where x[j] is tap j. Its contribution is
    ``A >>> 11``, which has 4 fractional bits.

Sum cascade
    Lane sums run from the last lane down to lane 0. A lane adds its
    contribution to the partial sum from the lane above and passes the total
    down, one total for each shift. The last lane's sum input is held at zero
    with its valid input held high. Lane 0's total is est[m + 4], which needs
    no saturation at four lanes or fewer.

Coefficient memory
    A 64x64 SRAM holds two banks of 16 words, bank 0 in words 0 to 15 and
    bank 1 in words 16 to 31. Word layout: bits 47:24 hold w.i and bits 23:0
    hold w.q. Words 32 to 63 are unused.

Clear
    After each reset the lane writes zero into words 0 to 31, one per cycle,
    before it serves its coefficient port. Until the clear is finished every
    sum it adds is zero, so est stays zero.

Coefficient port
    The estimator is the only requester. A request is a one-cycle pulse on
    coef_req with coef_we, coef_addr and coef_wdata, which stay steady until
    the lane answers with a one-cycle pulse on coef_ack. A read answers with
    the word on coef_rdata, which holds until the next answer. At most one
    request is outstanding for each lane. The lane serves a request in a cycle
    that no sweep needs, so an access waits at most 17 cycles and never delays
    a sweep.

A sweep takes 16 cycles and the next shift comes 19 or more cycles after the
last one, so every lane has read its taps before they move. The remaining
cycles of each sample period belong to the coefficient port.

The lane itself accepts shifts down to 17 cycles apart, which read pacing
after a CLK stop relies on. Its sweep starts in the cycle after the shift, and
tap j is taken into the multiplier's input register j + 3 cycles after the
shift, so tap 15 is taken at the very edge at which a shift 17 cycles after
the last moves the delay line, and still sees its old value. The lane's own
assertion holds shifts at least 17 cycles apart.

Every lane input other than clk, rst_n, test_mode, scan_en and scan_in goes
straight into a register, and every output comes straight from one. Those
five are left out because a registered scan enable would shift every lane
register one cycle late.

Symbol timing
-------------

Symbol timing finds the end of each symbol from the residual. For residual
sample n:

* ``old[n] = r16[n-512]``, read from address n mod 512 of the residual SRAM,
  or zero for n below 512. r16[n] is then written to that address.
* ``p[n] = r16[n] * conj(old[n])``, so ``p.i = r.i*old.i + r.q*old.q`` and
  ``p.q = r.q*old.i - r.i*old.q``. These fit 32 bits because the residual
  never reaches -32,768.
* p[n-64] is read from address n mod 64 of the window SRAM, or taken as zero
  for n below 64, and p[n] is written there.
* ``P[n] = P[n-1] + p[n] - p[n-64]``, with P = 0 after reset.
* ``M[n] = |P.i[n]| + |P.q[n]|``.

Neither SRAM feeds the metric before it has been written since reset, so no
unknown content reaches LOCK or IRQ.

P[n] correlates the last 64 samples with the 64 that came 512 earlier, so M
peaks when the window holds a whole tail against its prefix. The peak
therefore marks the last sample of a symbol, and the next prefix starts right
after it. With a prefix at 0 to 63 and its copy at 512 to 575, the peak is at
575.

On real OFDM the peak does not land on the same sample every symbol. For
random data about four symbols in ten peak one or more samples away, because
the sum gains or loses one random product at each edge. Lock therefore uses
a tolerance, and the prediction moves only on an average.

Let pos[n] = n mod 576. A peak is the first sample with the largest M among
those searched, and it counts only if its M is at least PEAK_MIN * 65,536.
The distance between two positions a and b is
``min(abs(a - b), 576 - abs(a - b))``.

Acquisition (unlocked)
    The search ends at each sample with pos = 575 and covers the samples since
    the previous search ended. If the peak counts and lies within 2 of the
    previous search's peak, an agreement is counted, otherwise the count goes
    back to zero. A search without a peak also forgets the previous peak. At
    the second agreement in a row, that is three consecutive peaks within 2
    of each other, lock is declared, the prediction pred becomes this peak's
    position, and the offset sum and the miss count are cleared.

Tracking (locked)
    The search ends at the first sample whose pos is (pred + 288) mod 576
    and that comes more than 288 samples after the previous search ended (or
    lock was declared), reading pred before the search ends. It covers the
    samples since the previous search ended. The 288-sample rule skips an end
    that would come at once after pred moves one sample later, or soon after a
    lock with pred past mid-symbol, which would otherwise search a window too
    short to hold the peak and count a false miss. The peak's offset is ``((pk - pred + 288) mod 576) - 288``.
    A hit is a peak that counts with an offset of at most 8 either way. A hit
    clears the miss count and adds its offset to the offset sum. When the sum
    reaches 8, pred moves one sample later, and when it reaches -8, one sample
    earlier, and the sum is cleared. Any other result is a miss, and the
    fourth miss in a row releases lock and restarts acquisition with no
    previous peak.

While locked, each sample n has the symbol position
``sym_pos[n] = (pos[n] - pred - 1) mod 576``, using the state in force when
n arrives, before its own search ends. sym_pos 0 is the first prefix sample
and 575 the symbol's last. A prediction change shows as pred differing
between two consecutive samples.

Example: with the prefix of a symbol at samples 1,000 to 1,063, the peak is
at 1,575 (pos 423). Once locked, pred = 423, the tracking search ends at
pos 135, and sample 1,576 has sym_pos 0.

Estimator
---------

For a symbol whose prefix is p to p+63, ``e[n] = r12[n] - r12[n+512]`` is the
residual's prefix-to-tail mismatch and ``u_d[n] = t[n-d] - t[n+512-d]`` is the
transmit signal's at lag d. Whatever echo remains makes e correlate with u_d,
so the estimator forms for every lag

``C[d] = sum over n = p to p+63 of e[n] * conj(u_d[n])``

and steps each tap by C[d] scaled by the step size.

Capture
    Each capture word pairs t[j] with r12[j+4], the first residual it can echo
    into. Layout: bits 47:36 t.i, 35:24 t.q, 23:12 r.i, 11:0 r.q, with t of a
    negative index taken as zero. The word for t[n-4] and r12[n] is written
    when sample n passes. The prefix region holds the samples n with sym_pos
    from 577 - 16 LANES (of the previous symbol) to 63, at addresses
    0 to 16 LANES + 62, and the tail region the samples with sym_pos from
    513 - 16 LANES to 575 at addresses 128 to 190 + 16 LANES. At three lanes
    that is sym_pos 529 to 63 and 465 to 575, 111 words each.

    A capture starts at the sample with sym_pos 577 - 16 LANES while locked
    with CANCEL_EN and ADAPT_EN set. It uses buffer A and B in turn, the
    choice toggling at every start, A first after reset. It is abandoned if,
    at any sample up to its last tail word, lock is lost, pred changes, or
    CANCEL_EN or ADAPT_EN is clear. A capture would be skipped if its buffer
    were still in use by the MAC, which the schedule below rules out.

MAC
    Once the last tail word is written, for k = 0 to 16 LANES - 1 (lag
    d = 4 + k) and i = 0 to 63:

    ``e = r(i + 16 LANES - 1) - r(128 + i + 16 LANES - 1)``

    ``u = t(i - k + 16 LANES - 1) - t(128 + i - k + 16 LANES - 1)``

    ``C[k].i += e.i*u.i + e.q*u.q`` and ``C[k].q += e.q*u.i - e.i*u.q``

    where r(a) and t(a) are the fields of word a, i runs in order, each
    product pair is exact, and each sum is clipped to 32 bits after every
    addition. C[k] lives at word k of the accumulator SRAM, with bits 63:32
    holding C.i. The MAC runs with i outer and k inner and holds e in a
    register, so each product needs two capture reads and one read and one
    write of the accumulator, which sees a word again only 16 LANES products
    later. The first prefix sample writes without reading.

Update
    For lane l and tap j, with k = 16 l + j and w the word j of the active
    bank: ``w_new.i = sat_24(w.i + (C[k].i >>> mu))`` and likewise for q. It
    is written to word j of the other bank. When every tap of every lane is
    written, a swap is pending.

Swap
    The bank tag flips with the first transmit sample n that is locked with
    sym_pos[n] = 572 while a swap is pending. That sample's sweep serves index
    n + 4, the first sample of the next prefix, so the whole next symbol,
    prefix and tail, is cancelled with the new taps. The tag travels with the
    samples down the chain, so every lane switches for the same estimate.

So a symbol s captured while locked and enabled changes the taps from the
first prefix sample of symbol s + 2 on. Taps move only while CANCEL_EN and
ADAPT_EN are set and symbol timing is locked.

Schedules and budgets
---------------------

Per sample, at 19 cycles between FIFO reads:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Receive pointer synchronizer and FIFO read
     - 4
   * - Cancel path to the transmit FIFO write
     - 6 (at most 6)
   * - Lane sweep after the shift
     - 16, since a coefficient access waits for a free cycle
   * - Sum cascade, 2 cycles a lane, four lanes
     - 8
   * - Symbol timing, two SRAM accesses each
     - about 10

Per symbol, at three lanes (four in brackets):

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - MAC, 2 x 64 x 16 LANES + 128
     - 6,272 (8,320)
   * - Update, a read and a write of every tap in the lanes' free cycles,
       one access a sample period
     - 96 (128) sample periods, 1,920 (2,560) cycles at 20 a sample
   * - Buffer free, from its last tail word to the prefix region after next
     - 530 (514) samples, 10,070 (9,766) cycles at 19 a sample
   * - Update done to swap at sym_pos 572
     - 163 (29) samples to spare at 20 cycles a sample, 147 (7) at 19

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Kit macro
     - Words used
     - Contents
   * - lane k coefficients
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 32
     - two banks of 16 taps
   * - residual
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 512
     - r16 of the last 512 samples, I in 31:16
   * - product window
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 64
     - p of the last 64 samples, p.i in 63:32
   * - capture A, B
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 2 x (63 + 16 LANES)
     - prefix and tail regions
   * - accumulator
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 16 LANES
     - C for every lag

Every SRAM is single-port, sits behind an fbc_sram_* wrapper with its bit
mask open (in release 1.3's lane, fbc_sram_64x64_mask brings the mask out),
its BIST port off and A_DLY tied high, and gives its read data in the cycle
after the address. Every SRAM output goes straight into a register
at its pins. The slow-corner clock-to-output is 5.15 ns (64x64), 5.26 ns
(256x48) and 6.38 ns (512x32). With 5% derate, 0.255 ns uncertainty and the
register's setup, the 512-word read leaves about 1.3 ns of the 8.5 ns period
for clock skew and wire, so no SRAM is clocked later than its output
registers. Hold at the SRAM inputs needs up to 1.08 ns at the slow corner and
0.42 ns at the fast one on data and bit mask, 0.85 and 0.34 ns on the
address, plus any skew that clocks an SRAM early.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - clk
     - port CLK
     - 8.50 ns in func, 40 ns in shift and capture
     - core and lanes
   * - rx_clk
     - port RX_CLK
     - 170.0 ns, the fastest that drift allows
     - receive and transmit interfaces, both edges
   * - tx_clk
     - generated on port TX_CLK from RX_CLK
     - as rx_clk
     - none, forwarded
   * - sck
     - port SCK
     - 100 ns (10 MHz)
     - SPI shifter, both edges

The crossings are the two FIFOs (Gray pointers, words qualified by the
synchronized pointers), the SPI register access (a request toggle with its
fields held, and from release 1.10 an acknowledge toggle back into sck), the
reset synchronizers, the underrun and overrun toggles, and the
asynchronous RST_N, IRQ and LOCK.

Resets
------

RST_N asserts asynchronously everywhere. It is released in the clk and rx_clk
domains by their two-stage reset synchronizers, and in test mode it bypasses
them.

The datapath reset bit (CTRL.DP_RESET) resets the clk datapath (cancel path,
lanes, symbol timing, estimator, the FIFOs' clk sides) and the rx_clk
datapath (receive and transmit interfaces, the FIFOs' rx_clk sides), but not
the registers or the SPI port. The rx_clk side is released two RX_CLK edges
after the bit clears, so it always starts after the clk side.

The sck domain has no reset synchronizer, since SCK runs only while CS_N is
low and a synchronizer there would eat the first bits of a frame. Its bit counter and
shifter are cleared while RST_N is low or CS_N is high and released by CS_N
falling, at least 15 ns before the first SCK rising edge, which is timed as
recovery. The request toggle and the held command, address and data are
cleared by RST_N alone, so CS_N rising never makes a second access, and so is
the acknowledge's synchronizer in the parts with the access handshake. CS_N
must be high while RST_N rises.

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
     - Seen at the pins
   * - RST_N
     - everything
     - nothing
     - TX_D zero, LOCK and IRQ low, MISO low
   * - DP_RESET
     - datapath, FIFOs, lock, taps (cleared again after release)
     - registers, interrupt state, SPI
     - TX_D zero, LOCK low, received samples dropped, coefficient reads
       answer zero at once
   * - CS_N high
     - SPI bit counter and shifter
     - registers, pending access, datapath
     - MISO low
   * - Automatic restart
     - receive and transmit sides, FIFOs, cancel path's pipeline and queue,
       lock
     - taps, delay lines, bank tag, estimator, registers, SPI, symbol
       timing's count and memories
     - TX_D zero, LOCK low, received samples dropped, first 16 LANES + 4
       samples zero

While a side is in reset it accepts nothing: received samples are dropped and
TX_D drives zero. While DP_RESET is set a coefficient read answers zero at
once without a lane request, so the SPI port never waits on a lane in reset.

Recovery after a CLK stop
-------------------------

Release 1.1 returns to normal operation on its own after CLK stops or slows
while RX_CLK runs. Release 1.0 needed DP_RESET for that, because a backlog in
the receive FIFO reached the core back to back, faster than the lanes, the
estimate queue and symbol timing accept samples, and because a sample dropped
at a full receive FIFO left the transmit FIFO's counts out of step for good.
Two mechanisms replace it, both in the chip's clk domain, so the lanes are
unchanged.

Read pacing
    The receive FIFO is read at most once every 17 CLK cycles, the shortest
    sample spacing that the lanes (see Canceller lanes) and symbol timing (a
    15-stage pipeline) accept. The interval counts running CLK cycles only,
    so it goes on across a stop. Normal reads come 19 to 21 cycles apart at
    the fastest RX_CLK and 21 to 23 at the slowest, so pacing never holds one
    back. After a short stop the waiting samples are read 17 cycles apart and
    pass the whole datapath in order, exactly as they would have without the
    stop, only later. The clk domain therefore sees the same sample stream,
    and the lanes, the estimate queue, symbol timing, lock and the estimator
    stay in step. A sample that reaches the transmit FIFO too late is sent as
    zero and raises the underrun event, as before. The reference model needs
    no change for this case.

Automatic restart
    A restart begins when the read side of the receive FIFO sees six or more
    samples waiting, or when the overrun event arrives, which means that a
    sample was lost. It holds for 64 CLK cycles. From its first cycle the
    rx_clk side (the receive and transmit interfaces and the rx_clk sides of
    both FIFOs, with the transmit FIFO's out-of-step flag) is in reset at
    once, through the rx_clk reset synchronizer, as under DP_RESET. On the clk
    side the restart clears the read side of the receive FIFO, the written
    count of the transmit FIFO, the cancel path's pipeline and the estimate
    queue's pointers, which start again with four entries. Every cancel
    path stage is cleared while the restart holds, so a sample still in the
    cancel path when the restart begins (one read in its first cycle or up
    to three cycles before it) is cleared from it before it reaches the
    lanes, symbol timing or the estimator, and symbol timing never counts
    it. The lanes, their taps
    and delay lines, the bank tag, the estimator, the registers and the SPI
    port are kept. Symbol timing keeps its sample count, memories and search,
    and releases lock as at a fourth miss, clearing the agreements and the
    previous peak of acquisition as well, whether it was locked or not. The
    rx_clk side is released two RX_CLK rising edges after the hold ends, and
    samples are numbered from a new sample 0, the first one captured after
    that, as after DP_RESET. The 64 cycles let every lane sum already under
    way (about 35 cycles) reach the queue while its pointers are held, so that
    no stale estimate is queued after the restart.

Quiet samples
    The lanes still hold the transmit samples from before the stop, whose
    echo is gone. So after a restart the first 16 LANES + 4 samples (36 at
    LANES = 2) are cancelled with an estimate of zero and a gain of zero,
    whatever CTRL holds, which sends them as zero and shifts zeros into the
    lanes. The estimate for every later sample is then made from samples
    since the restart alone (16 LANES + 3 would do, and the extra sample
    keeps the rule simple). DP_RESET and RST_N start no quiet samples, since
    they clear the lanes themselves, and they end any quiet samples still to
    come. A second restart starts the count again.

Symbol timing counts the samples that it processes, so across a restart its
positions move by the number of samples lost, and the prediction that lock
finds afterwards differs from the old one by that number (mod 576).

Across the gap:

.. list-table::
   :header-rows: 1

   * - Item
     - After read pacing
     - After a restart
   * - Samples
     - every sample processed, late ones sent as zero
     - samples from the stop to the restart lost, new samples 0 to 16 LANES
       + 3 sent as zero
   * - Symbol timing, LOCK, STATUS.LOCKED
     - in step; LOCK and STATUS may change up to the bound later than one
       RX_CLK period after the sample that decides them
     - lock released, LOCK and STATUS.LOCKED fall within 4 CLK cycles of the
       restart's first cycle, the lock lost event is raised if lock was
       held, acquisition starts again; SYMBOL_END keeps the last prediction
       until lock is gained again
   * - Estimator capture
     - unchanged
     - a capture under way is abandoned at the first sample after the
       restart, since lock is gone, so a symbol that lost samples never
       steps the taps
   * - Tap update and bank swap
     - unchanged, at the same samples as without the stop
     - an update under way finishes; a pending swap waits for the first
       locked sample with sym_pos 572 after lock is gained again
   * - SPI, coefficient readback
     - an access made during the stop is served once CLK runs, and a
       readback finishes within 1 us of running CLK; with the access
       handshake later frames in the stop show BUSY (section SPI access
       handshake)
     - the same, since the registers, the lanes and the estimator are kept
   * - Register writes
     - GAIN, CTRL and STEP take effect at the next sample read, which during
       a backlog may be one captured several periods earlier
     - the same
   * - Events
     - underrun and overrun as in release 1.0
     - the restart raises the underrun event; the overrun event is raised
       for a dropped sample and for a receive FIFO found full; underrun and
       overrun toggles cleared by the restart's own reset are not taken as
       events

Which mechanism acts depends on W, the number of samples waiting in the
receive FIFO when CLK runs again. The read side sees them in the second CLK
cycle after CLK runs and reads the first in the third, or later where read
pacing holds it back (see below). A write that lands in the first cycles
after that can raise the count it sees to W + 1. So W of four
or fewer is recovered by pacing alone, W of six or more by a restart in the
third cycle, and W of five by either. Samples are dropped only while CLK is
stopped, when more than eight arrive, or with eight waiting when a write
lands in the first two cycles after CLK runs, because a restart at W of six or
more holds the receive side in reset before the write side, which sees the
reads three RX_CLK edges late, can find the FIFO full. A stop that begins when
the FIFO is empty leaves W equal to the number of RX_CLK rising edges it
spans, and one that begins within three CLK cycles after a rising edge may
leave one more.

The bound follows for each mechanism at the fastest RX_CLK, 20 CLK cycles a
sample, where pacing gains least. Let CLK run again at time T, with a low
half period first, so that its first rising edge comes half a cycle after T
(interface specification, section Underrun). Cycle m is the one that the
m-th rising edge after T begins.

* Pacing. Normally a sample reaches the transmit FIFO about 10 cycles after it
  enters the receive FIFO, and the deadline is one period later (less the
  synchronizer's setup), so a sample may be read up to about 10 cycles late
  and still be sent. The first waiting sample is read in cycle 3, unless
  pacing, whose interval counts running cycles across the stop, holds it
  back until 17 cycles after the last read before the stop, so in cycle 17
  at the latest. The j-th waiting sample (from j = 0) is read at most
  17 + 17 j cycles after T. With W waiting and the last written up to
  20 cycles before T, it is read up to 20 (W - 1) + 34 - 3 j cycles late.
  At W = 5 every sample from j = 35 on is on time, and that sample is
  captured at most 30 RX_CLK periods after T.
* Restart. The read side sees the waiting samples in cycle 2, and the
  restart holds from cycle 3 to cycle 66, until about 3.4 RX_CLK periods
  after T. The rx_clk side leaves reset on the second rising edge after
  that and captures new sample 0 on the third, at most 7 periods after T.
  New sample 16 LANES + 4, the first one sent normally, is captured at most
  11 + 16 LANES periods after T, 43 at LANES = 2. The hold ends 66 to 68
  CLK cycles after CLK runs again. Where an RX_CLK rising edge R(j) lies
  from 20 ns before the 66th cycle to 20 ns after the 68th, R(j) may or may
  not count as the first edge after the hold, so new sample 0 is captured
  at R(j+2) or R(j+3) and at no other edge. The samples are numbered from
  it either way.

So from the sample captured 48 RX_CLK periods after CLK runs at 117.6 MHz
again (at LANES = 2; 16 LANES + 16 in general), every sample leaves TX_D
exactly four periods after its capture, with the value that the reference
model gives for the stream that the core processed, and the taps go on
adapting. Before the bound a sample is sent as its own value or as zero,
never as another sample's. Until a restart, a transmit side that has read
eight samples more than were written sends every sample as zero (release 1.0's
out-of-step rule), since its count difference would otherwise wrap.

At two and three lanes, with CLK running slowly rather than stopped, the same
holds once CLK runs at 117.6 MHz again, with one limit. While CLK runs slowly,
restarts may follow one another, and the samples that the core processes
before each of them advance symbol timing's count and may start an update. How
many there were depends on the CLK rate and phase and does not show at the
pins, so after such a stretch the timing and the rule of own value or zero
hold from the bound, while the values follow the reference model only for the
stream that the core processed, which a testbench cannot know. The testbench
checks stops, not slow stretches. At these lane counts a tap update always
ends before its swap, because the core processes a sample in 17 CLK cycles at
the least. At three lanes the MAC and the update then take at most
6,281 / 17 + 96 = 466 of the 573 samples before the swap (the three-lane
figures of section Schedules at four lanes), and fewer at two. At four lanes
a slow CLK can make an update miss its swap, so the statement holds there
only above the CLK limit of section Schedules at four lanes.

Read pacing leaves one weakness. A sample read late is sent as zero, but its
computed transmit value still enters the lanes and the capture buffer, as in
the reference model. For up to 16 LANES + 3 samples after the last late one,
the estimate therefore subtracts the echo of a value that was never sent, and
a capture whose prefix or tail covers late samples steps the taps with that
error once. The chip matches its reference model, and the error is that of
one symbol's step. Judging lateness in the core cannot be done exactly, since
the transmit side decides it in the rx_clk domain.

DP_RESET still works as before. Set during a restart, it resets everything as
usual, ends the restart and any quiet samples, and starts no quiet samples.
RST_N likewise. A DP_RESET write that the core takes in the same cycles as a
restart's first ones may leave the underrun bit set or not.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - TEST_MODE
     - SCAN_EN
     - Purpose
   * - func
     - 0
     - 0
     - operation
   * - shift
     - 1
     - 1
     - scan shift at 25 MHz on CLK
   * - capture
     - 1
     - 0
     - scan capture at 25 MHz on CLK

In test mode a clock multiplexer puts every rx_clk, inverted rx_clk, sck and
inverted sck register on the rising edge of clk, and RST_N bypasses each
reset synchronizer, so the chip is one scan domain with no lockup latches.
Scan is full, with four chains of balanced length. Chain k enters on RX_D[k]
and leaves on TX_D[k] for k = 0 to 3, and each lane is one segment of a
chain. Clock gates are sg13g2_slgcp_1 behind fbc_clock_gate with the test
enable on SCAN_EN. They gate the delay lines and register banks that update
once per sample or per symbol. Release 1.3 extends them to most such banks,
and section Power recovery of the three-lane part lists which stay ungated.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
   * - Receive interface
     - fbc_rx_if
     - rx_clk
   * - Receive FIFO, 8 entries of 24 bits and index
     - fbc_rx_fifo
     - rx_clk to clk
   * - Cancel path and estimate queue
     - fbc_cancel
     - clk
   * - Transmit FIFO, 8 slots written by index
     - fbc_tx_fifo
     - clk to rx_clk
   * - Transmit interface, DDR output, TX_CLK, output delay, scan-out mux
     - fbc_tx_if
     - rx_clk
   * - Canceller lane, hardened, LANES copies
     - fbc_lane
     - clk
   * - Symbol timing
     - fbc_symsync
     - clk
   * - Estimator and coefficient port master
     - fbc_estimator
     - clk
   * - SPI slave
     - fbc_spi
     - sck
   * - Registers
     - fbc_regs
     - clk
   * - Wrappers
     - fbc_sram_*, fbc_clock_gate, fbc_clock_mux, fbc_sync, fbc_reset_sync,
       fbc_pad_*, fbc_delay
     -

fbc_core holds everything inside the pad ring, and doune_fbc is the chip,
the pads around fbc_core.

Lane count and size
-------------------

The first synthesis at three lanes counted, without buffers, ties and pads,
5,461 cells a lane (921 registers, its SRAM and two clock gates included) and
20,770 for the chip without its lanes (5 SRAMs and 336 delay cells included).
Three lanes come to about 37,150 cells and two to about 31,690, so LANES is 2,
the nearer to the planned 31,000. It gives 32 taps, lags 4 to 35, or 5.7 us of
echo at 5.6 MSps. At two lanes the chip's synthesis counts 21,210 cells
without buffers, ties and pads (3,170 registers), so the design holds about
32,130 cells and 5,012 registers flat.

Floorplan
---------

The lane is hardened once and placed twice. Its outline is 950.40 x 325.08 um
(84 rows). Its cells, counted with their scan flops, and its SRAM fill 51% of
that core, so the stack is no denser than the rest of the chip. The SRAM lies
along the lane's north edge with its pins facing down into the lane's logic,
and all 260 signal pins are on the west edge on Metal3. The sample outputs
and sum inputs lie at the edge's north-west corner, and the sample inputs and
sum outputs at its south-west corner, each group in matching order. Lane k's
sample outputs meet lane k+1's sample inputs, and lane k+1's sum outputs
meet lane k's sum inputs, across a short vertical hop.

The chip's core is sized from both levels' netlists at 52% flat utilization,
that is the cells of the chip and of both lanes, with flops at their scan
size, and the SRAMs, over the core:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Chip cells
     - 372,992
   * - Chip SRAMs (two 256x48, one 512x32, two 64x64)
     - 322,398
   * - Lane cells, two lanes
     - 208,253
   * - Lane SRAMs, two 64x64
     - 100,978
   * - Total
     - 1,004,621

At 52% that asks for a core of 1,391 um square, which the rows and tracks
round to 1,398 um. Around it come a 50 um gap for the core ring, the 180 um
pad cells, the 70 um bond pads and 70 um for the seal ring, so the die is
about 2,137 um square. Fifteen pads of 80 um fit the side between the corner
cells.

Macros follow the data (core coordinates):

* The west column (x 0 to 375 um) holds the receive interface beside RX_D
  and the hub: cancel path, estimate queue, transmit FIFO storage, registers
  and SPI.
* The lane stack starts at x = 375 um, lane 0 at the bottom, with its pins
  toward the hub. With two lanes the stack stays a channel below the residual
  SRAM, so it needs no room east of that SRAM.
* Capture A and B lie along the south edge, mirrored (MX) so their pins face
  north into the estimator band, and the accumulator sits above them under
  the stack with its pins facing south into the same band.
* The residual SRAM (over the west column) and the product window (over the
  stack) lie along the north edge with their pins facing south into the
  symbol-timing band.
* The east column holds the transmit interface and the TX_D delay lines
  beside TX_D and TX_CLK.

Macros keep at least 40 um between them, and soft blockages keep logic out of
the channel mouths. The long buses, those spanning more than a third of the
core, are listed with their stations, repeaters, layers and routed slack in
the bus plan (doc/bus_plan.rst).

Power
-----

The grid has a core ring on TopMetal1 and TopMetal2, TopMetal2 straps across
and TopMetal1 straps up the core, Metal1 followpins, and Metal5 straps across
each SRAM's Metal4 supply pins. The ring's VDD and VSS rings, VDD outside,
run on TopMetal2 along the north and south sides and on TopMetal1 along the
east and west sides. On TopMetal2 they are 11 um wide and lie 5.0 um apart,
7 um from the core, since the kit's rule TM2.bR asks for 5.0 um beside a
TopMetal2 line wider than 5.0 um where two lines run side by side for more
than 50.0 um. On TopMetal1, which has no such rule, they are 12 um wide and
lie 4.0 um apart, 6 um from the core. The outer edges of both layers' rings
lie 18 um (VSS) and 34 um (VDD) from the core, where the straps end. The
kit's deck, as the sign-off command runs it, does not find a miss of TM2.bR
between two wide lines, so an own check holds every chip's GDS to it
(section Parts revised for the core ring's spacing). The eight core supply
pads on the north and south sides feed the ring through explicit links. The lane routes signals up
to Metal5 and brings its supplies out on TopMetal1 straps, which the chip's
TopMetal2 straps join. Signals at the chip use Metal1 to Metal5 and TopMetal1
between the straps, and TopMetal2 carries power only.

Static IR drop is limited to 3% of the supply per rail, and the two levels'
drops add, so the chip keeps 2.0% (from the pads to the lane pins and its own
cells) and each lane 1.0%.

Main margins
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Margin
   * - RX_D setup
     - changes up to 40 ns after an edge, taken at the next edge 85 ns later
     - 45 ns less the pad and clock insertion
   * - RX_D hold
     - changes no earlier than 5 ns after an edge
     - 5 ns less the RX_CLK insertion delay to the capture registers
   * - TX_D window at the pins
     - 28 delay cells: 7.1 ns fast, 16.6 ns slow, plus the pad (about 4.3 ns
       slow into 10 pF)
     - must change 5 to 45 ns after each TX_CLK edge
   * - MOSI and CS_N
     - valid 35 ns after SCK falls, sampled 50 ns after it
     - 15 ns
   * - MISO
     - launched on SCK falling, valid 35 ns before it rises
     - 15 ns for the pad, tree and clock-to-output
   * - 512x32 read
     - 8.5 ns less 6.38 ns x 1.05, 0.255 ns uncertainty and setup
     - about 1.3 ns for skew and wire
   * - Cancel path
     - receive FIFO output register to transmit FIFO slot
     - 6 of at most 6 cycles
   * - Transmit slot deadline
     - one RX_CLK period (20 cycles) less the pointer synchronizer and read
       (4) and the cancel path (6)
     - 10 cycles

RTL freeze
----------

The RTL is frozen at commit a4a5b87a1027 ("RTL assertions are disabled while
their unit is in reset"), after the trial placements and the first whole
sign-off runs of both levels had called for their changes. From there on an
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit. One has been made since: the transmit FIFO's
out-of-step flag, for the overrun run's failure (the verification plan,
section Transmit FIFO fix). It adds one register and leaves the outline as
it was.

The outline that 52% starting utilization gives, from the first whole
sign-off run of the chip:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
   * - doune_fbc
     - 2,144.52 x 2,144.52
     - 1,398.24 x 1,398.60
   * - fbc_lane
     - 950.40 x 325.08
     - 940.80 x 317.52

Release 1.1 ECO
---------------

Release 1.0's RTL, testbench, constraints and flow stay as they were, so that
make rebuilds its routed chip exactly. Release 1.1 changes that chip by a
functional ECO: the RTL and testbench changes are patches in eco/, applied to
a copy in the build folder, and the patched RTL is synthesized with 1.0's
script and settings. The ECO's stages then work on 1.0's routed database. The
patched netlist is compared with 1.0's by function, net by net, and only what
differs enters the database: new registers, the gates of new logic, and one or
two gates in front of each register whose next state gains a condition. The
gates that then drive nothing are removed. The new cells are placed in free
sites with every other cell held, new flops join the nearest scan chain and
the nearest leaf of the existing clock tree, and only the nets that changed
are routed again before setup and hold are repaired, fill is added and the
GDS is written.

The same ECO moves capture A's read registers next to its pins. The section
Memories requires every SRAM output to go straight into a register at its
pins, and release 1.0 had placed capture A's 48 read registers up to 650 um
away, behind a buffer at each pin. The registers are placed within a few um
of their pins and the buffers are removed.

The patch's own counts, from the netlist comparison of the committed patch,
set the ECO's targets, each a ceiling in the ECO's sign-off configuration:

.. list-table::
   :header-rows: 1

   * - Figure
     - From the patch
     - Ceiling
   * - cells_added
     - 344 (20 scan flops, 173 gates inserted, 151 copied), and repair
     - 500
   * - cells_removed
     - 34 gates that the patch leaves driving nothing, and capture A's 48 pin
       buffers (65 with their repair chains)
     - 120
   * - cells_moved
     - capture A's 48 read registers
     - 48
   * - nets_rerouted
     - 243 nets touched and 344 added by the patch, about 100 of capture A,
       and those of repair
     - 1,000

Setup and hold slack must stay positive in every mode and corner, and no
constraint, exception or port budget is eased.

Three-lane derivative
---------------------

doune_fbc3 is the same chip at three lanes, the arrangement that the
requirements plan first: 48 taps, lags 4 to 51, or 8.6 us of echo at
5.6 MSps, and eight SRAMs. Its RTL is release 1.0's with release 1.1's patch
(the recovery after a CLK stop) and a patch of its own that sets LANES to 3.
make applies them to a copy in the build folder, so both released parts stay
buildable as they were. The testbench is release 1.1's, run on cases that the
reference model writes at three lanes into tests/cases/lanes3, and the
derivative's second patch only points the testbench there. Pads, ports, pin
sides, clocks, modes, constraints, port budgets, latencies and the IR split
are those of doune_fbc, and fbc_lane is the same hardened block, placed three
times. The derivative is built from its RTL through the whole flow and signed
off in full, under the design name doune_fbc3.

Size
~~~~

The first synthesis at three lanes, with release 1.0's script and settings,
counts 22,418 cells at the chip level (21,550 without buffers, ties and pads,
3,200 registers), against 22,170 for release 1.0 and 22,423 for release 1.1's
patched RTL at two lanes. The recovery logic accounts for the difference, and
the third lane changes the chip level by a few cells only. With
the lane's 5,628 cells (5,461 without buffers and ties, 921 registers) the
design holds 39,300 cells, or 37,930 without buffers, ties and pads, and
5,963 registers.

The core is sized from these netlists as for doune_fbc:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Chip cells, flops at their scan size
     - 386,099
   * - Chip SRAMs (two 256x48, one 512x32, two 64x64)
     - 322,398
   * - Lane cells, three lanes
     - 312,380
   * - Lane SRAMs, three 64x64
     - 151,467
   * - Total
     - 1,172,344

At 52% that asks for a core of 1,501.5 um square, which the rows and tracks
round to 1,504.44 um, and the sites across to 1,504.32 um (51.8%). With the
core ring gap, pad cells, bond pads and seal ring around it the die is
2,250.36 um square, 5,064,120 um2 against the goal of at most 5,150,000 um2.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
   * - doune_fbc3
     - 2,250.36 x 2,250.36
     - 1,504.32 x 1,504.44 at (372.96, 370.44)
   * - fbc_lane
     - 950.40 x 325.08
     - 940.80 x 317.52

Floorplan
~~~~~~~~~

Three stacked lanes are 975.24 um tall. In a core of 1,504.44 um that leaves
529.20 um for the product window (64.36), the symbol-timing band, the
40 um channel under the stack, the accumulator (64.36), the estimator band
and the capture strips (118.78), so the two logic bands share 241.7 um,
against 461 um in doune_fbc. Stretching doune_fbc's arrangement would have
pushed the stack 40 um east of the residual SRAM anyway, since the stack now
rises past that SRAM's lower edge. We therefore start the stack there and use
the room it frees at the north edge: the product window moves west, next to
the residual SRAM and straight over the stack, so that both of symbol
timing's SRAMs face the same corner of the hub. The two bands then get equal
shares. A first trial with a 60 um symbol-timing band and a 180 um estimator
band spread the metric's sums east of the window and made its comparison
about 1,000 um long, 4.5 ns short at placement (the derivative's run record).

The stack stands 59.5 um east of the residual SRAM rather than one channel.
Below Metal5 that gap is the only way from the hub into the symbol-timing
band, since the stack rises past the SRAM's lower edge, and symbol timing's
own wires need over 100 of the 168 tracks that a 40 um gap offers on Metal2
and Metal4. At 59.5 um it offers 248, and it stays under one and a half
channels, so it keeps its soft blockage. The east column loses the 19.5 um.

Macros, in core coordinates (um, origin south-west):

.. list-table::
   :header-rows: 1

   * - Instance
     - x
     - y
     - Orientation
     - Pins face
   * - capture A
     - 0 to 596.48
     - 0 to 118.78
     - MX
     - north, into the estimator band
   * - capture B
     - 636.48 to 1,232.96
     - 0 to 118.78
     - MX
     - north, into the estimator band
   * - accumulator
     - 476.16 to 1,260.64
     - 238.14 to 302.50
     - R0
     - south, into the estimator band
   * - lanes 0, 1, 2
     - 476.16 to 1,426.56
     - 343.98 + 325.08 k
     - R0
     - west, toward the hub; each lane's SRAM lies along its north edge with
       its pins down into the lane's own logic
   * - residual
     - 0 to 416.64
     - 1,313.10 to 1,504.44
     - R0
     - south, into the hub column
   * - product window
     - 476.16 to 1,260.64
     - 1,440.08 to 1,504.44
     - R0
     - south, into the symbol-timing band

The estimator band is 119.4 um tall (y 118.78 to 238.14) and the
symbol-timing band 120.9 um (y 1,319.22 to 1,440.08). The hub column
(x 0 to 416.64) holds the receive interface beside RX_D, the cancel path and
estimate queue, the registers and SPI, and symbol timing's search logic under
the residual SRAM. The east column (x 1,426.56 to 1,504.32, 77.8 um wide)
holds the transmit interface beside TX_D and TX_CLK.

The long buses and the room they have:

* Sample chain. t leaves the cancel path in the hub and enters lane 0's
  pins on the stack's west edge, 24 bits with valid and bank. The lane has
  its sample inputs and sum outputs at the south-west corner of its west
  edge and its sample outputs and sum inputs at the north-west corner, in
  matching order, so lane k's sample outputs meet lane k+1's inputs across
  vertical hops of 15.1 to 57.1 um. t and r also run down the hub column to
  the capture buffers' pins.
* Sum cascade. Lane 2's sums leave its south-west corner for lane 1's sum
  inputs at its north-west corner across vertical hops of 58.8 to 139.4 um,
  and so on down.
  Lane 0's sums leave its south-west corner for the subtractor in the hub,
  48 bits with valid.
* Coefficient bus. The estimator writes 48 bits of data, 5 of address and a
  request per lane, and reads 48 bits back from each lane. It climbs the hub
  column's east side to the three lanes' coefficient pins, at most 1,000 um
  to lane 2.
* Transmit side. The transmit samples cross from the hub to the east column
  past the stack, either as t into the transmit FIFO's slots (clk) or as the
  FIFO's read bus (a crossing held to one CLK period), whichever side the
  placer puts the slots on. Both routes pass through the channel under the
  stack or the symbol-timing band.

The hub column is 416 um wide and carries no macro except the two SRAM
corners, so the vertical buses have its whole width on Metal2 and Metal4.
East-west wires past the stack have the 41.5 um channel under it, about 98
tracks on each of Metal3 and Metal5 (0.42 um pitch), and the symbol-timing
band, which the hub reaches only through the gap beside the residual SRAM.
The first placement counts 41 nets with pins on both sides of the stack, so
the transmit crossing fits the channel under the stack. Soft blockages keep
logic out of the channels under 60 um between macros.

Registers at the SRAM pins and TX_D
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM read bit goes straight into a register at its pins (section
Memories). In doune_fbc the placer was free to move these registers, and
release 1.0 put capture A's up to 650 um away (release 1.1 brought them to
70 um). In the derivative the flow places each of the five chip-level SRAMs'
read registers in the rows just in front of its pins, before the first
global placement, and fixes them. The same step places the transmit
interface's DDR launch registers of each TX_D bit (the falling-edge and
rising-edge registers whose XOR drives its delay line) at the core's east
edge, level with their pad, where doune_fbc's lie about 1,000 um from it.
The lane keeps its own layout, and its read registers lie up to 260 um from
its SRAM's pins (word[11] from A_DOUT[11]), against the rule of section
Memories. Its read path still has 2.5 ns of setup slack at the slow corner,
and changing it would reopen the lane's layout, so the derivative states the
figure and holds only the chip's own SRAMs to the limit. The limits that the
own figures hold:

.. list-table::
   :header-rows: 1

   * - Registers
     - Largest distance
     - Expected
   * - read registers of each chip-level SRAM, pin to register
     - 100 um
     - under 25 um (the rows in front of the pins)
   * - read registers of each lane's SRAM, in the lane
     - none: the lane is released 1.0's block
     - 260 um, measured in the lane's layout
   * - TX_D launch registers, pad pin to register
     - 250 um
     - the ring gap and the pad's depth

Test
~~~~

Scan keeps four chains of balanced length, in on RX_D[3:0] and out on
TX_D[3:0]. Chains 0, 1 and 2 each hold one lane (921 flops) as a segment,
and chain 3 holds chip flops alone, so with 3,200 chip flops the chains are
1,490 to 1,491 flops long.

Power and IR drop
~~~~~~~~~~~~~~~~~

The grid is doune_fbc's, drawn by the same script over the larger core, and
the same eight core supply pads feed it. The split is unchanged: 2.0% for the
chip, from the pads to the lane pins and its own cells, and 1.0% inside each
lane. The third lane adds one lane's current, about 7.5 mW of doune_fbc's
34.3 mW on the workload (an estimate from release 1.1's power figures, to be
replaced by the derivative's sign-off run), spread over a core 16% larger.
doune_fbc's chip drop was 0.26%, so the derivative has room for it many times
over.

Recovery at three lanes
~~~~~~~~~~~~~~~~~~~~~~~

The mechanisms of section Recovery after a CLK stop are unchanged, and the
bound follows from the same derivation. After a restart the first
16 LANES + 4 = 52 samples are sent as zero. New sample 52, the first one sent
normally, is captured at most 11 + 16 LANES = 59 RX_CLK periods after CLK runs
again. Pacing alone puts every sample on time from 30 periods. So from the
sample captured 64 RX_CLK periods (16 LANES + 16) after CLK runs at
117.6 MHz again, every sample leaves TX_D exactly four periods after its
capture with the reference model's value. The read-pacing weakness covers up
to 16 LANES + 3 = 51 samples after the last late one.

Registers at three lanes
~~~~~~~~~~~~~~~~~~~~~~~~

LANES reads 3. A readback reaches lanes 0 to 2 (COEF_SELECT bits 6:5), and a
readback of lane 3 answers zero at once without a lane request, as a
readback under DP_RESET does. Every other register and field is as in
doune_fbc.

Sign-off
~~~~~~~~

signoff/doune_fbc3.toml includes the locked doune_fbc3 limits (doune_fbc's
clocks, modes, port budgets, loads, uncertainty and IR split, a cell ceiling
of 43,000 at this level and a die of at most 5,150,000 um2) and the settings
shared by every chip. The own checks run on the derivative as on doune_fbc,
with the register distances above among the figures: the chip's SRAMs and
the TX_D launch registers against their limits, the lane's SRAM as a
stated figure.

Power recovery of the three-lane part
-------------------------------------

Release 1.3 is a revision of doune_fbc3 that draws at most 38.0 mW on the
workload, against release 1.2's 42.6 mW, with each of its three lanes at
most 6.7 mW. The function at the pins, the clocks, uncertainty, OCV, outline,
pads, scan structure and every other target stay those of release 1.2. The
lane that doune_fbc and its ECO place stays as released, so the revision
places a lane of its own, fbc_lane_lp, with fbc_lane's ports, pin sides, scan
segment, outline limit and IR share. Its RTL is a patch of the derivative's
on the locked sources, as for the derivative itself.

Breakdown of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the power check of the clean ``make signoff``
at 632a3ba (release 1.2), on the typical corner with the activity of the
workload run, grouped by scripts/power_breakdown.py from the check's
instance table. The chip's figure counts each lane copy with the lane's own
run, which takes lane 0 of the same workload. The internal, switching and
leakage rows split the same total another way. The hardened lanes count as
macros at the chip, and the SRAMs row of the chip holds its five own
SRAMs.

.. list-table::
   :header-rows: 1

   * - Group
     - doune_fbc3 (mW)
     - fbc_lane (mW)
   * - total
     - 42.62
     - 7.49
   * - internal
     - 12.75
     - 5.74
   * - switching
     - 7.38
     - 1.75
   * - leakage
     - 0.006
     - 0.002
   * - clock network
     - 4.57
     - 0.99
   * - sequential (flops and clock gates)
     - 8.65
     - 2.37
   * - combinational
     - 1.17
     - 1.68
   * - SRAMs
     - 1.24
     - 2.45
   * - lanes, three copies
     - 22.48
     -
   * - pads
     - 4.51
     -

.. list-table::
   :header-rows: 1

   * - Unit of doune_fbc3
     - mW
   * - three lanes
     - 22.48
   * - clock network (809 leaf and 255 other buffers)
     - 4.57
   * - pads (TX_D 3.85, TX_CLK 0.65)
     - 4.51
   * - estimator, without its SRAMs
     - 4.07
   * - cancel path and estimate queue
     - 1.93
   * - buffers and repair at the top
     - 1.13
   * - transmit FIFO and interface
     - 0.83
   * - registers and SPI
     - 0.77
   * - accumulator SRAM
     - 0.76
   * - symbol timing, without its SRAMs
     - 0.70
   * - receive interface and FIFO
     - 0.24
   * - capture A SRAM
     - 0.18
   * - capture B SRAM
     - 0.18
   * - restart and synchronizers
     - 0.16
   * - product window SRAM
     - 0.08
   * - residual SRAM
     - 0.05

.. list-table::
   :header-rows: 1

   * - Unit of fbc_lane
     - mW
   * - coefficient SRAM
     - 2.45
   * - logic and buffers (multiplier, adders, muxes, repair)
     - 1.68
   * - multiplier, accumulator and sum registers
     - 1.02
   * - clock network
     - 0.99
   * - input and coefficient port registers
     - 0.76
   * - read word register
     - 0.28
   * - delay line registers
     - 0.17
   * - control registers and clock gates
     - 0.14

Three observations set the measures. The lanes take over half of the chip,
and a third of each lane is its SRAM, which every sweep reads 16 times for
words that change once a symbol. In the workload the SRAM is enabled in 73%
of the cycles and reads in 71%. The power check prices the read energy of
39 pJ (the kit's typical Liberty, a read with the macro enabled) by the
product of those two probabilities, 0.52 of the 117.6 MHz cycles, which
gives 2.38 mW, and the pins' own energy the rest of the 2.45 mW. Second, a register that the
clock reaches in every cycle costs 4 to 6 uW in this workload even when it
holds its value, against 0.4 to 0.5 uW behind a clock gate that opens once
a sample (the delay line). The lane's input and port registers take new
values once a sample or a request and are clocked in every cycle. Third,
the chip's own flops show the same pattern. 1,880 of its 3,200 registers are
clocked in every cycle, 1,714 of them in the estimator (889), the cancel path
and estimate queue (468), the transmit FIFO (200) and the registers (157).

Measures
~~~~~~~~

Each measure is given with the cause that it removes, the saving that we
expect from the figures above, and its cost. Savings are in the power
check's terms.

.. list-table::
   :header-rows: 1

   * - Measure
     - Cause
     - Saving expected
     - Cost
     - Built
   * - Packed copy of the multiplier's coefficient bits in the lane's spare
       SRAM words
     - The SRAM is read 16 times a sample.
     - A sweep reads 8 words instead of 16, so both the enable and the read
       probability halve and the SRAM's 2.45 mW falls to about 0.67 mW, a
       saving of about 1.78 mW a lane. The physical read energy halves.
     - The read word grows from 48 to 64 bits, so 16 flops and a half-select
       bit a lane. A 32-bit 2:1 multiplexer feeds the multiplier, the packed
       half needs its own data multiplexer and mask drivers, each coefficient
       write becomes two SRAM writes, and the clear covers 48 words instead
       of 32.
     - yes
   * - Clock gates on the lane's input, port and read word registers
     - 176 input and port registers (sample and sum inputs, the coefficient
       request, the read answer) load in every cycle and change once a sample
       or a request, and the read word holds on every odd tap.
     - About 0.65 mW a lane at about 3.7 uW a register, about 0.5 mW on the
       read word (measured, against a hold by an enable), and part of their
       leaf buffers.
     - Five clock gates. The sample, sum and request enables come from the
       lane's pins, so they use part of the 3.4 ns that the lane keeps for
       its inputs. The read word's gate delays its clock, which the lane's
       flow takes up when it hangs the SRAM's clock ahead of that register.
     - yes
   * - The lane's read word at its SRAM pins
     - The 64-bit read bus would run up to 260 um from the SRAM's pins to
       its register, as in fbc_lane, against section Memories.
     - A little switching power on the bus, which now carries 8 words a
       sample.
     - A placement step in the lane's flow, as at the chip.
     - yes
   * - Clock gates on the chip's own registers
     - The estimate queue and the cancel path's stages load once a sample,
       each transmit FIFO slot once every eight samples, the estimator's
       update and readback registers a few times a symbol, and the
       registers' settings and SPI access words once a frame, all clocked in
       every cycle.
     - About 3.9 mW for about 1,060 registers at 3.7 uW, and part of their
       leaf buffers.
     - 27 clock gates, which take the place of the registers' enable
       multiplexers (a trial synthesis of the chip level counts 2,142 cells
       and 17,600 um2 less), and a scan enable into fbc_cancel, fbc_tx_fifo
       and fbc_regs.
     - yes
   * - Coefficient cache of 512 flops in the lane
     - As for the packed copy.
     - About 2.1 mW a lane.
     - About 39,000 um2 a lane, which takes the flat utilization at the
       chip's fixed outline to 57% against the 52% +- 2 that the floorplan
       check holds, and the lane's own to about 65%.
     - no: it does not fit the outline at the specified utilization
   * - Clock gates on the estimator's MAC and on the chip's SRAM read
       registers
     - The MAC works in about half the cycles of a symbol.
     - About 1 mW.
     - A gate delays its registers' clock by 0.4 to 1.0 ns at the slow corner,
       so an SRAM would be clocked that much ahead of its read registers, and
       the SRAM's inputs would need that much more hold repair, in delay
       cells that draw power. The derivative's flow already bounds how far
       ahead an SRAM is clocked to 0.4 ns for that reason.
     - no: the chip's read registers keep their clock
   * - Lane datapath in idle cycles
     - The multiplier and adders compute in the 4 cycles of every 20 without
       a tap.
     - Little. In those cycles the tap and coefficient registers hold, so the
       multiplier's inputs do not move, except after a port read.
     - Enables on the product registers.
     - no: no cause in the figures
   * - Fuller leaf clusters in the chip's clock tree
     - 809 leaf buffers drive 3,208 sinks, about 4 each, because the
       clustering diameter of 60 um splits sparse registers.
     - Up to 1.5 mW if clusters reached 8 sinks.
     - Longer leaf wires and more skew, which the SRAM clock order and
       hold at the SRAM pins depend on.
     - no: the chip's tree is kept
   * - Smaller cells where slack allows
     - Repair and timing-driven sizing leave strong cells on paths with slack.
     - Under 0.3 mW, since buffers and repair at the top draw 1.13 mW in all.
     - Hold and setup margins that the flow keeps.
     - no

With the built measures we expect each lane at about 7.49 - 1.78 - 0.65 =
5.1 mW, 24% under its goal of 6.7 mW, and the chip at about
20.1 - 3.9 + 3 x 5.1 = 31.5 mW, 17% under its goal of 38.0 mW. These are
estimates from release 1.2's figures. The chip's figure counts lane 0's run
for every copy. Lane 2's sum valid input is held high, so its sum-input
gate never closes and it draws about 0.18 mW more than lane 0.

The low-power lane
~~~~~~~~~~~~~~~~~~

fbc_lane_lp is fbc_lane with a packed copy of its coefficients and five
clock gates. Its ports, its timing at the ports, its sweep schedule and its
coefficient port's timing are fbc_lane's, so the chip sees no difference
except in power. The one exception is the 16 cycles by which the clear is
longer after reset. A request in them is served up to 16 cycles later, and a
shift in them counts as zero. In the chip every lane is reset with the
estimator and the cancel path, and the clear ends about 18 cycles before the
first transmit sample reaches lane 0 (review R6), so nothing reaches a lane
in those cycles.

SRAM map
    Words 0 to 31 hold the two banks as in fbc_lane and serve the
    coefficient port. Words 32 to 39 hold bank 0 packed and words 40 to 47
    bank 1: word 32 + 8 b + m holds tap 2m of bank b in bits 31:0 and tap
    2m + 1 in bits 63:32, each as w16.i in its upper 16 bits and w16.q in its
    lower 16. These are exactly the bits that the multiplier uses. Words 48
    to 63 stay unused. The SRAM sits behind a wrapper that brings out the
    bit mask.

Sweep
    A sweep reads the packed word of its bank on each even tap, so 8 reads
    instead of 16, and leaves the SRAM disabled on the odd taps. The read
    word register loads only in the cycle after an SRAM read, behind a clock
    gate, and holds otherwise. On an even tap the multiplier takes the word's lower
    half, and on the odd tap after it the upper half of the same word, which
    still holds. Each product is the one that fbc_lane forms. With the shift
    registered at edge V, the reads are at V+1, V+3 to V+15 and the read
    word loads at V+2, V+4 to V+16.

Coefficient writes
    Port reads and full writes use exactly fbc_lane's slots, never a cycle
    of a sweep. With a request served at edge W, a port write of word j of
    bank b writes the full word at W, as in fbc_lane, and then the packed
    half of tap j at W+1, or at W+2 when a sweep reads at W+1. Two sweep
    reads never come in a row, so W+2 is always free. The packed write is
    the only access that may fall on an odd tap of a sweep. The answer
    comes at W+2 for reads and writes alike, as in fbc_lane, so it never
    precedes the packed write. The estimator writes only the bank not in
    use, so no sweep can read a packed word that is half written.

Clear
    After reset the clear writes zero into words 0 to 47, one a cycle, so it
    lasts 48 cycles instead of 32. As before, a sweep made during the clear
    counts as zero.

Coefficient reads
    A port read reads the full word and answers with it as fbc_lane does.

.. list-table:: The lane's SRAM accesses
   :header-rows: 1

   * - Access
     - Address
     - A_MEN
     - A_WEN
     - A_REN
     - A_BM
   * - sweep read
     - 32 + 8 b + m
     - 1
     - 0
     - 1
     - all ones
   * - port read
     - 16 b + j
     - 1
     - 0
     - 1
     - all ones
   * - full write, clear
     - 16 b + j, or 0 to 47
     - 1
     - 1
     - 0
     - all ones
   * - packed write
     - 32 + 8 b + j / 2
     - 1
     - 1
     - 0
     - ones on bits 31:0 for even j, 63:32 for odd j
   * - idle
     - held
     - 0
     - 0
     - 0
     - all ones

A_BM bit i set lets a write change bit i (the kit's SRAM model). The mask
holds at all ones outside packed writes, so its 64 pins toggle only then.

Clock gates
    Each gate is an fbc_clock_gate with scan_en on its test enable. The
    sample input registers open on smp_in_valid, the sum input registers on
    sum_in_valid, the request registers on coef_req, the read answer in the
    cycle that loads it and the read word in the cycle after an SRAM read.
    The valid bits themselves stay ungated. The shift and sum gates of
    fbc_lane, and the answer's gate, also open during reset, as the chip's
    do (section Clock gates in the chip). So every lane input still goes
    straight into a register, and three valid inputs also reach a clock
    gate's latch.

The read word register is placed at the SRAM's pins in the lane's layout,
within the 100 um that the chip's own SRAMs keep (section Registers at the
SRAM pins and TX_D), and the multiplexer between its halves sits after it.
A_DOUT drives the register's D pins alone. The lane's flow hangs the SRAM's
clock on the tree ahead of the gated register by less than the chip's
0.4 ns bound (0.24 ns in the routed lane), so the gate's delay adds no lead
that hold repair at the SRAM inputs must pay for.

A trial with the read word held by an enable instead drew 5.15 mW against
4.67 mW with the gate, on the same flow (the lane's sign-off power check),
and put a multiplexer between each A_DOUT pin and its register.

Clock gates in the chip
~~~~~~~~~~~~~~~~~~~~~~~

Each gate is an fbc_clock_gate with scan_en on its test enable. It opens on
the OR of every condition that loaded or cleared its registers in release
1.2, synchronous clears by the restart included, so its registers take
exactly the values they took before in every cycle. Asynchronous resets stay
as they were. Valid bits, pointers and counts stay ungated.

A gate in front of registers with an asynchronous reset also opens while
that reset is asserted. The reset alone would clear them in silicon, but
the testbench's reset is low from the first instant and has no falling
edge, so a simulated register behind a closed gate would keep its start
value. A register whose reset value is not zero (the settings registers)
then reads wrong after reset.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Registers
     - Opens on
   * - cancel path
     - 4
     - estimate queue entries, 48 bits each
     - the entry's append, or reset
   * - cancel path
     - 4
     - fetch, residual, scaled and output stages (288 bits)
     - the previous stage's valid (the output stage also on reset)
   * - transmit FIFO
     - 8
     - slots, 24 bits each
     - the slot's write
   * - estimator
     - 6
     - update weights, step, new weight, write data, request fields and
       readback data (265 bits)
     - the update state or answer that loads them, readback start, or reset
   * - registers
     - 5
     - settings, SPI access words, readback select, coefficient word and
       read data (142 bits)
     - the write, access, readback or read that loads them, or reset

No SRAM read register and no register of the estimator's MAC is gated, nor
the estimator's capture word and address, which have no reset and load in
every cycle. fbc_cancel, fbc_tx_fifo and fbc_regs get a scan_en input for
their gates. In test mode RST_N bypasses the reset synchronizers, so it
reaches the enables of the gates with a reset term directly, timed in the
scan modes like its other paths.

Forcing a gate's enable high makes its registers load in every cycle, as in
release 1.2, which no output can tell apart. The mutant check replaces such
mutants once its proof shows that, and the gates' function is their power,
which the sign-off power run measures.

Restart count at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The restart's quiet count holds 16 LANES + 4 samples, which is 68 at four
lanes and does not fit its 6 bits. The revision sizes the count from LANES,
to the bits that 16 LANES + 4 needs (6 at two and three lanes, 7 at four),
so the three-lane logic is unchanged. A simulation of fbc_restart with
LANES at 4 checks that 68 samples are sent as zero after a restart.

Layout of the revision
~~~~~~~~~~~~~~~~~~~~~~

fbc_lane_lp is built by the lane's flow with its own settings and build
folder, in the lane's outline of 950.40 x 325.08 um with the same pins and
grid, and with its read word registers placed at the SRAM pins before
global placement. The chip's floorplan, macro arrangement, grid, pin
registers and stages are release 1.2's, with fbc_lane_lp placed three
times. Power at the lane and the chip is estimated at placement and after
the clock tree from the workload's activity, before detailed routing.

Scan keeps four balanced chains. The chip's stitching takes each lane's
segment length from fbc_lane_lp's netlist, so chains 0 to 2 each hold a
lane and the chip flops that balance them against chain 3.

Spare cells and a metal-only ECO
--------------------------------

Release 1.3's doune_fbc3 has no spare cells, so any change after its release
needs every mask again, as release 1.1's ECO did on doune_fbc. Release 1.4 is
doune_fbc3 revised in place with spare cells in the chip's own logic and
nothing else changed: release 1.3's sources and function, its three
fbc_lane_lp lanes, floorplan, macros, grid and pin registers. Release 1.5,
design name doune_fbc3_eco, is a metal-only ECO on 1.4's routed chip that
builds one new function from those spares and changes no cell, place or fill
of the base layers.

Output clipping interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~

The cancel path's output stage scales the residual by GAIN, rounds and clips
it to 12 bits. A gain set too high for the received level distorts the
repeater's signal, and nothing at the pins of release 1.4 shows it. Release
1.5 adds the event CLIPPED as IRQ_PENDING bit 4, enabled onto IRQ by
IRQ_ENABLE bit 4.

With s the gain-scaled residual of one half of a sample (``resid * GAIN``,
29 bits) and ``y = floor((s + 2048) / 4096)`` its rounded value, the output
stage clips that half when y > 2047 or y < -2048, that is, when s >= 8,386,560
or s < -8,390,656. A half that rounds to exactly 2047 or -2048 is not
clipped. CLIPPED is set in the cycle in which the output stage loads a sample
bound for the transmit FIFO (t_valid rises with it) and either half of that
sample clips. The bit is set at the same clock edge as the clipped sample's
output register, and IRQ follows one cycle later, well before the sample
leaves TX_D.

.. list-table::
   :header-rows: 1

   * - Case
     - CLIPPED
   * - I or Q clips, at either limit, in any sample written to the transmit FIFO
     - set
   * - Both halves clip in one sample
     - set once, the same as one half
   * - CANCEL_EN off
     - counted as usual: the estimate is zero, and the received sample alone clips at a high gain
   * - A sample that the transmit side later sends as zero (underrun)
     - counted, since the output stage clipped it
   * - DP_RESET set
     - the cancel path is held in reset and loads no sample, so no event; a sample loaded before the reset reaches the path still counts
   * - A restart after a CLK stop
     - samples dropped by the restart are not loaded and do not count; the quiet samples after it have zero gain and cannot clip
   * - RST_N
     - clears CLIPPED and IRQ_ENABLE bit 4

CLIPPED is cleared by writing one to IRQ_PENDING bit 4, as the other bits
are. When a clip and a clearing write meet in one cycle the bit stays set, so
a clip that continues after a clear always shows again. DP_RESET leaves both
bits as they are, because it resets the datapath and not the registers.
IRQ_PENDING and IRQ_ENABLE read bits 4:0, so a write of 0xFFFF to IRQ_ENABLE
reads back 0x001F. Every other register, the pins and the sample values are
those of release 1.4.

The reference model gives each transmit sample a clip flag from the same
arithmetic, and CLIPPED after a sample is the OR of the flags since the last
clear. The interface document gives the register change in its section
Release 1.5.

In the RTL the output stage of fbc_cancel drives a new output, ``t_clipped``,
from its clip comparisons, qualified by the sample being loaded. fbc_regs
takes it as a fifth event beside the four of release 1.0: its pending bit is
on the free-running clock as the others are, and its enable bit is on the
settings gate with the other enables. The IRQ register and the read
multiplexer gain bit 4. These are two new registers and the gates around
them.

Trial synthesis of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched RTL (doune_fbc3_eco/rtl.patch on release 1.4's sources) was
synthesized with doune_fbc3's script and settings. It gives 20,362 cells and
3,202 registers at the chip level, against 20,243 and 3,200 for release 1.4,
and every register of 1.4 keeps its name. Synthesis redraws far more than the
change, though. Comparing the two netlists endpoint by endpoint, 48 bits of
symbol timing's four multipliers come out with a different structure and
reach a few more start points, while their function is the same, and the
comparison copied whole multiplier cones (2,091 cells). The comparison
therefore takes an option that treats an endpoint as unchanged when its
word stays the same in simulation with each extra start point flipped alone.
The equivalence check of the patched database decides, as for every endpoint
that is equal only by simulation. With it, two endpoints change (the IRQ
register and read data bit 4), two registers are added, and the patch is 34
cells:

.. list-table::
   :header-rows: 1

   * - Logic
     - Cells
     - Existing nets it reads
   * - irq_pending[4] and the clip detection
     - 1 flop, 22 gates
     - ``scaled_i[28:22]`` and ``scaled_q[27:22]``, nets of the round and clip logic, the net of ``scaled_valid && !restart``, the IRQ_PENDING write strobe, ``access_wdata[4]``
   * - irq_enable[4]
     - 1 flop, 2 gates
     - ``access_wdata[4]``, two address decodes, the settings gate's clock
   * - irq
     - 2 gates
     - the pending and enable terms of bits 0 to 3
   * - rdata[4]
     - 6 gates
     - the read multiplexer's nets and address decodes, ``pred[4]``

By master the 32 gates are 4 a22oi, 4 nand2, 4 nand2b, 3 nor3, 2 inv,
2 nand3, 2 nand4, 2 nor2b, 2 nor4, 2 o21ai, and one each of a21oi, and2, or2,
buf_1 and buf_2, and the flops are scan flops with reset. One nand2 of 1.4
is left driving nothing. A metal-only ECO cannot remove it, so it stays in
place with its output disconnected.

Spare cells
~~~~~~~~~~~

The spare mix follows from that gate list and from the small fixes that a
chip like this one needs after release: a missed enable or a gate in a
decode (two-input and complex gates, multiplexers), a bit inverted or
compared (inverters, XOR), a register added or retimed (scan flops with
reset), a slow or long new net (buffers), and a hold miss on a new short
path (hold delay cells). Every cluster holds the same 22 cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - In each cluster
     - Use
   * - sg13g2_sdfrbpq_1
     - 2
     - new register, with reset and scan
   * - nand2_1, nor2_1, inv_1
     - 2 each
     - gates and polarity
   * - nand2b_1, nor2b_1, and2_1, or2_1, nand3_1, nor3_1
     - 1 each
     - gates
   * - a21oi_1, o21ai_1, a22oi_1
     - 1 each
     - complex gates, multiplexer terms
   * - mux2_1, xor2_1, xnor2_1
     - 1 each
     - selects and compares
   * - buf_2
     - 1
     - a long new net
   * - dlygate4sd3_1
     - 1
     - hold on a new short path

A cell of the patch that the mix lacks (nand4, nor4, buf_1 above) is built
from the mix's cells before it is mapped: a nand4 as an or2 of two nand2, a
nor4 as an and2 of two nor2, and buf_1 as buf_2. With the nand3 and nor3 of
the mix, the patch then needs 8 nand2, 4 nor2, 3 and2 and 3 or2 among its
40 gates, so it draws on at least four clusters.

Each cluster's inputs are tied low through tie cells of at most 8 loads
(7 for the 53 inputs), and its outputs are left open. The gates and ties are
kept from repair, while the flops stay free of dont_touch, because the tree
builder stops on such a flop. Their clock pins are tied, so no tree reaches
them. There are 24 clusters, 528 spare cells and 168 ties, 2.6% of the
chip's 20,243 synthesized cells (3.4% with the ties). They take 8,970 um2,
0.40% of the core, so the flat utilization of 51.0% at the floorplan
becomes 51.4% with them, within its 52% +- 2, and
their leakage is a fraction of a microwatt. The floorplan check reads the
placement with the spares, and its chain check leaves out the idle spare
flops by name, as the scan shift simulation does. The lanes are released
partitions and get none.

The clusters are placed by a scripted stage after the last global placement
(flow/chip/spares.tcl with flow/doune_fbc3/spare_plan.tcl), and the clock
tree stage's detailed placement legalizes them. Their centres are chosen among
the chip's own registers. The first two sit where status and event fixes
land, at the register block and at the cancel path's output stage (the
register of each group nearest the group's mean). Each further centre is the
register farthest, in Manhattan distance, from every centre chosen so far.
That keeps the largest distance from a register to its nearest cluster within
twice the best that any choice could reach, and the stage repeats exactly on
the same placement.

The figure that sizes the clusters is the largest distance from a register of
the chip's own logic to the nearest idle spare flop, at most 300 um. At 18
clusters without the two seeded ones it was 322 um, at the IRQ registers of
the register block, so the count was raised to 24 and the first two clusters
were put at the register block and the output stage. The figure alone does
not show that a patch finds enough cells of each kind, so the ECO's mapping
checks that too: every spare that a patch uses must be within 300 um of the
centre of the pins it joins, and the mapping fails, naming the cell, when no
free spare of a needed kind is in reach. In the placement of release 1.4,
three clusters lie within 300 um of the two seeded centres and five within
400 um.

Building the change from spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist comparison gives the patch's new cells and the existing nets
they join. Each new cell then takes a free spare of its master, and the
spares of one master are shared out so that the sum of their distances to
the cells' drivers and loads is least, after which moves and swaps that
shorten it are kept. No spare may stand more than 300 um from the centre of
the pins it joins. A cell of a master that the mix lacks, or that runs short
within reach, is rebuilt exactly from the mix's cells first (four-input
gates as above, a complex gate as two-input ones), and each rebuild is
checked against the cell's whole truth table. The mapping fails, naming the
cell, its master and the nearest spare, when no free spare is in reach.

The clip detection reads the stage-3 registers of the cancel path, and
CLIPPED is set at the same edge as the output register, so that path has no
register on the way to the pending flop. Its setup is the one new path that
can bind, and the ECO's own timing reports and sign-off give its slack. The
enable bit sits behind the settings clock gate, on a leaf of that gate's
tree, and the pending bit on a leaf of the free-running clock. A new flop
takes the leaf net of the nearest register of its own clock that has room
under the fanout limit of 8, and its scan enable and reset nets the same
way.

Each new flop, in name order, joins the shortest chain that has a link
behind a flop of its own clock tree, never at a chain end or behind a
synchronizer's first stage, at the link that adds the least wire. A shift
path therefore never crosses between a gated and a free-running leaf, where
the gate's delay would eat the hold margin. In release 1.4 the chains hold
1,505, 1,506, 1,506 and 1,506 flops. The pending bit goes into chain 0, and
the enable bit, which finds no register of the settings gate on chain 0,
into chain 2 behind ``step[0]``, so the chains read 1,506, 1,506, 1,507 and
1,506. A hold miss on a new short path would be mended with the spare delay
cells of the clusters in reach (one each), since no cell can be added.

The ECO's targets
~~~~~~~~~~~~~~~~~

The ECO changes no cell, place or fill of the base layers, so cells added,
removed and moved are all zero, and the [frozen] table keeps the ports, pins,
pin order, outline and base layers. The new wires use Metal1 to Metal3 with
Via1 and Via2. Metal1 is needed because the tie connections that the patch
takes off the spare inputs were routed partly on Metal1, and every new wire
reaches the cells' Metal1 pins. Metal4 and up, and the power grid on every
layer, are held.

The ceiling on nets rerouted is derived from the patch, with what release
1.1's derivation left out:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - existing nets that gain or lose a pin (the patch's touched nets)
     - 42
   * - new nets on spare outputs, the decomposed gates included
     - 40
   * - tie nets that lose the inputs taken off them, about seven in each of the four to six clusters used
     - 40
   * - clock leaves, scan enable and scan chain links of the two new flops
     - 8
   * - neighbours that the detailed router moves aside
     - 0, since every other net is held as it was
   * - total
     - 130, and the ceiling is 150

The ECO's routing then met one case that the derivation had not: in release
1.4 the router ran signal wires on Metal2 straight over some spare clusters,
and seven spare pins that the patch takes could not be reached on Metal1 to
Metal3 without moving them. Those 17 held nets, and three touched nets that
are routed whole rather than branched, are released on the ECO's layers
alone (flow/doune_fbc3_eco/released_nets.txt, from the blocker list of the
route that held them). The sign-off command counts 137 nets rerouted, within
the ceiling of 150. A later base could keep Metal2 free over the spare
clusters, so that their pins stay open.

Four-lane derivative
--------------------

doune_fbc4 (release 1.6) is the chip at the top of the range that the
requirements accept: four lanes, 64 taps, lags 4 to 67, or 11.4 us of echo
at 5.6 MSps, and nine SRAMs. It serves repeaters whose feedback path is
longer than doune_fbc3 reaches. Its RTL is release 1.0's with the patches of
release 1.1 (eco/), of releases 1.2 and 1.3 (doune_fbc3/) and of release 1.5
(doune_fbc3_eco/), so CLIPPED is built by synthesis rather than from spares,
and two changes of its own in doune_fbc4/rtl.patch: LANES is 4, and the
last lane's sum valid is driven as described below. make applies the series
to a copy in the build folder (make fbc4-sources), so every released part
stays buildable. fbc_lane_lp is placed four times exactly as released, and
the chip's own logic carries release 1.4's spare cells. Pads, ports, pin
sides, clocks, modes, scan chains, constraints, port budgets, latencies and
the IR split are those of doune_fbc3. The derivative is built from its RTL
through the whole flow and signed off in full, under the design name
doune_fbc4.

Sum valid of the last lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

In doune_fbc3 the last lane's sum_in_valid is tied high. The lane's sum
input registers sit behind a clock gate that opens on sum_in_valid, so in
the last lane that gate never closes, and its 48 registers are clocked in
every cycle while they hold zero. Release 1.4's lane 2 drew 0.155 mW more
than lane 0 for that reason on the project's own estimate of each copy, and
about 0.18 to 0.20 mW at sign-off's scale (run record of the spare cells). In doune_fbc4 the chip raises the
last lane's sum_in_valid for one cycle per sample instead, in the cycle of
that lane's accum_done, when its last product has been accumulated and its
contribution registers load. That is 19 cycles after the sample leaves the
lane, and four cycles after the last tap of its sweep. The lane itself is
unchanged.

The timing follows from fbc_lane_lp. Cycles are counted from the cycle in
which the cancel path's t_valid is high (cycle 0). Lane k sees its sample
valid in cycle v = 2k, since each lane passes the sample on two cycles after
it arrives.

.. list-table::
   :header-rows: 1

   * - Step in lane k
     - Cycle
     - Lane 3
   * - smp_in_valid, input registers load
     - v
     - 6
   * - in_valid, delay line shifts at its end
     - v + 1
     - 7
   * - smp_out_valid to lane k+1
     - v + 2
     - 8
   * - sweep, taps 0 to 15 (SRAM read on each even tap)
     - v + 2 to v + 17
     - 8 to 23
   * - read stage (read word and tap registered)
     - v + 3 to v + 18
     - 9 to 24
   * - term stage (products registered)
     - v + 4 to v + 19
     - 10 to 25
   * - accumulate stage
     - v + 5 to v + 20
     - 11 to 26
   * - accum_done, contribution registers load
     - v + 21
     - 27
   * - contrib_pending, from
     - v + 22
     - 28

A lane adds its contribution (sum_add) in the first cycle in which
contrib_pending meets upper_valid, the registered sum_in_valid, and raises
sum_out_valid in the next. With sum_in_valid tied high, upper_valid is high
in cycle v + 22, so the last lane adds in that cycle. The chip therefore
raises the last lane's sum_in_valid in cycle v + 21 (cycle 27), which puts
upper_valid in cycle 28, the first cycle of contrib_pending, exactly as a
tied input did. The lane's zero sum input is loaded at the same edge.

A five-bit count in fbc_core loads 19 when a sample leaves the last lane
(cycle 8), counts down, and the pulse is registered from a count of 2, in
cycle 27. The next sample may leave the last lane 17 cycles later, in cycle
25, where it reloads the count while it reads 3. One more flop (tail_late)
keeps the pending pulse for cycle 27 in that case. A sample that leaves 18 or
more cycles later finds the count at 2 or below and does not disturb the
pulse. An assertion in fbc_core holds the count at 3 or below whenever a
sample leaves, which is the lane's own 17-cycle shift rule seen at the last
lane. The count, the flop and the pulse register are seven registers on the
free-running clock, reset by the datapath reset with the lanes.

The cascade's timing is doune_fbc3's, lane for lane:

.. list-table::
   :header-rows: 1

   * - Lane
     - sum_add
     - sum_out_valid
   * - 3
     - 28
     - 29
   * - 2
     - 30
     - 31
   * - 1
     - 32
     - 33
   * - 0
     - 34
     - 35

A simulation of four fbc_lane_lp copies alone, outside the bench, once
with the last sum valid tied high and once with the pulse, gave the same
sums in the same cycles for 400 samples at spacings of 17 to 23 cycles, 35
cycles from t_valid to lane 0's sum valid in every case. The last lane's sum
gate opened 400 times instead of in every one of the run's 8,105 cycles. The
saving is about release 1.4's 0.18 to 0.20 mW less the count's own seven
registers, an estimate. On the routed chip the last lane's copy draws 0.052
mW less than lane 0's on the same estimate (run record of the four-lane
derivative, section Power by lane). No tied value would do, since a lane whose sum_in_valid is held
low never adds.

Schedules at four lanes
~~~~~~~~~~~~~~~~~~~~~~~

The cancel path and its 6 stages are unchanged. Lane 0's sum for index
m + 4 is valid in cycle 35 after t_valid of sample m and enters the estimate
queue at the end of that cycle. Sample m was read from the receive FIFO in
cycle -4, so sample m + 4 finds its estimate if it is read 40 or more cycles
after sample m. At the fastest RX_CLK four reads are at least 79 cycles
apart (four periods of 20 cycles less one of synchronizer jitter), and after
a backlog, which read pacing spaces by 17 cycles (READ_GAP), at least 68.
That leaves 39 and 28 cycles, against 43 and 32 at three lanes, whose sum is
valid in cycle 31.

Each lane must finish adding one sum before its next contribution arrives
(the lane's sum_order assertion). Lane 0 waits longest and adds in cycle 34.
With shifts 17 cycles apart its next accum_done comes in cycle 38, three
cycles later. A fifth lane would move lane 0's add to cycle 38 and break
that rule at 17-cycle spacing.

After a restart the hold of 64 cycles lets every lane sum under way reach
the queue while its pointers are held. A t_valid in the restart's first
cycle gives its sum in cycle 35 of the hold, 28 cycles before it ends.

The estimator's per-symbol work was simulated outside the bench with
fbc_estimator and three or four fbc_lane_lp copies, locked and enabled, one
sample every 19, 20 or 21 cycles and no other traffic, or with a
coefficient readback every 20 samples, the most that 10 MHz SPI frames can
ask for. The MAC and the update pass run one after the other, and the
update's accesses wait for the lanes' free cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Three lanes
     - Four lanes
   * - MAC, 2 x 64 x 16 LANES + 128 cycles issued
     - 6,272
     - 8,320
   * - Last tail word to the MAC's last accumulator write
     - 6,281 cycles
     - 8,329 cycles
   * - Update pass, a read and a write of every tap
     - 96 sample periods
     - 128 sample periods (2,560 cycles at 20)
   * - Swap pending before the sample at sym_pos 572, at 20 cycles a
       sample
     - 163 samples
     - 29 samples
   * - The same at 19 cycles a sample
     - 147 samples
     - 7 samples
   * - The same at 19 cycles with a readback every 20 samples
     - 144 samples
     - 2 samples
   * - The same at 21 cycles a sample
     - 180 samples
     - 52 samples

Each coefficient access takes about one sample period. A lane serves its
port only outside its 16-cycle sweep, which leaves 3 to 5 free cycles at
the fastest RX_CLK, and the estimator's next access reaches the lane 6 to 8
cycles after the last one was served, in the next free stretch. The update's
2 x 16 LANES accesses therefore take 2 x 16 LANES sample periods. The swap
at sym_pos 572 comes 573 samples after the last tail word, so at four lanes
the MAC and the update use 8,329 / 20 + 128 = 544.5 of them at 20 cycles a
sample and 566.4 at 19.

Sustained reads 19 cycles apart cannot happen, since the fastest RX_CLK
averages 19.99 cycles, so we budget at 20 cycles a sample, which leaves 28.5
samples. Two things take from that in operation. A readback every 20 samples
takes one access slot from the update each time, about 6.4 sample periods
over its 128 (the simulation lost 5 at 19 cycles a sample). A CLK stop that
read pacing recovers costs about one sample for each sample that waited, up
to 5, because the MAC and the update get no cycles while the samples wait.
That leaves about 28.5 - 6.4 - 5 = 17 samples in operation, against 163 less
the same costs at three lanes. The cost of a stop was not simulated. The
estimator's update_before_swap assertion checks the deadline in every bench
run.

The deadline sets a limit on CLK that the two- and three-lane parts do not
have. With c CLK cycles a sample period, the MAC and the update take
8,329 / c + 128 of the 573 samples, which fits only while c is at least
8,329 / 445 = 18.7. At the fastest RX_CLK (170 ns) the four-lane part
therefore needs CLK at 110.1 MHz (9.08 ns) or faster, and with a readback
every 20 samples at about 111.7 MHz (19.0 cycles a sample) or faster. The
limit is a number of cycles a sample, so it falls in proportion with a slower
RX_CLK. Below it the design gives no protection. Read pacing keeps up with
RX_CLK down to 17 cycles a sample (100 MHz at 170 ns), so between about 100
and 110 MHz no sample is late and no restart is made, while every update ends
after its swap. The next MAC waits for that update, so the update after it
reads the bank that is still active and overwrites the pending one, and the
pending swap, taken at the next sym_pos 572, makes active a bank that this
update is still writing (the estimator's swap_after_update assertion fires).
From then on the taps no longer follow the reference model until DP_RESET or
RST_N clears them. No bench run slows CLK.

The capture buffers have room to spare. A buffer is free once the MAC's
last read is made, 8,329 cycles after its last tail word, and the capture
after next starts writing it 514 sample periods after that word (sym_pos
513 = 577 - 16 LANES of the next symbol), 9,766 cycles at 19 cycles a
sample. A region is 64 + 16 LANES - 1 = 127 words (REGION_WORDS), so the
prefix region is words 0 to 126 and the tail region 128 to 254, from
TAIL_BASE, with words 127 and 255 unused. The MAC's 7-bit word offset reaches
126. The accumulator's 64 words hold one lag each, with none spare.

The sums need no saturation. A lane's contribution is at most 2^20 in
magnitude (16 complex products of a 16-bit coefficient and a 12-bit tap,
shifted right by 11), so four lanes stay within 2^22, inside the 24-bit
sum.

Size
~~~~

The first synthesis at four lanes, with doune_fbc3's script and settings,
counts 20,302 cells and 3,211 registers at the chip level, against 20,243
and 3,200 for release 1.4. The 11 new registers are CLIPPED's two, the last
lane's seven, the seventh bit of the restart's quiet count and the fourth
lane's coefficient request. With fbc_lane_lp's 5,475 cells and 941 registers
four times, the design holds 42,202 cells and 6,975 registers, against
36,668 and 6,023 for doune_fbc3 counted the same way.

The core is sized from these netlists as for doune_fbc:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Chip cells, flops at their scan size
     - 369,439
   * - Chip SRAMs (two 256x48, one 512x32, two 64x64)
     - 322,398
   * - Lane cells, four lanes
     - 420,788
   * - Lane SRAMs, four 64x64
     - 201,957
   * - Total
     - 1,314,582

At 52% that asks for a core of 1,590.0 um square, which the rows round to
1,591.38 um, and a die of 2,337.30 um. No arrangement of four unrotated
lanes fits that core (section Floorplan at four lanes), so the core is set
to 1,617.84 um up (428 rows) and 1,617.60 um across (3,370 sites), the
largest whole-row core at which the flat utilization is still 50% or more.
The floorplan check holds 52% +- 2.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
   * - doune_fbc4
     - 2,363.76 x 2,363.76
     - 1,617.60 x 1,617.84 at (372.96, 370.44)
   * - fbc_lane_lp
     - 950.40 x 325.08
     - 940.80 x 317.52

The flat utilization is 50.2% from the netlists and 50.6% with the spare
cells. The die is 5,587,361 um2 against the goal of at most 5,650,000 um2,
which would allow a side of 2,376.97 um.

Floorplan at four lanes
~~~~~~~~~~~~~~~~~~~~~~~

Four lanes stacked unrotated are 1,300.32 um tall. At 52% the core of
1,591.38 um leaves 291 um of the stack's height for every other macro, and
each 40 um channel counts. Three ways to place the two capture buffers all
need more room than that:

* A capture buffer in the hub column beside the stack's pins makes the
  column 596.48 + 40 um wide, which leaves 4.5 um for the TX_D launch
  column.
* A band above and a band below the stack, each with a capture buffer and
  its channel, need 2 x 158.78 + 1,300.32 = 1,617.88 um.
* Both capture buffers under the stack and the two 64x64 SRAMs side by side
  above it need 784.48 + 40 + 784.48 = 1,608.96 um across, and a core of
  1,610.28 um at the least.

Three arrangements were placed in trials from the first synthesis at a core
of 1,617.84 um, and south also at 1,610.28 um (placement trials of the
derivative, figures at the slow corner with placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - West
     - South
     - Column
     - South, core 1,610.28
   * - Worst slack, chip (ns)
     - -0.532
     - +0.478
     - -0.137
     - +0.313
   * - Worst slack, cancel path (ns)
     - +1.098
     - +0.990
     - +0.781
     - +0.605
   * - Worst slack, estimator (ns)
     - +0.947
     - +0.974
     - +0.829
     - +0.843
   * - Worst slack, symbol timing (ns)
     - -0.532
     - +0.478
     - -0.137
     - +0.313
   * - Worst slack, from lane sum outputs (ns)
     - +6.248
     - +6.630
     - +6.414
     - +6.595
   * - Worst slack, into the transmit FIFO's and interface's registers (ns)
     - +5.037
     - +5.839
     - +6.623
     - +5.687
   * - Global route overflow
     - 420
     - 138
     - 295
     - 288
   * - Estimator and symbol-timing bands (um)
     - 94.4, 94.4
     - 70.2, 64.2
     - 100.0, 94.4
     - 62.7, 64.2
   * - Flat utilization, floorplan check
     - 50.1%
     - 50.1%
     - 50.1%
     - 50.5%

West puts capture A in the hub column's north-west corner and capture B in
its south-west corner, with the stack east of them. Symbol timing failed
because the residual SRAM's logic in the hub column and the window's band
over the stack sit apart, and the band between capture A and the residual
SRAM was the worst congestion. Column puts the capture buffers face to face
across a band at mid-height of the hub column, which cuts the column in two,
so the coefficient reads grew by half and symbol timing failed too. South
met timing with the least overflow, and its least core cost 0.165 ns and
twice the overflow for 0.4 points of utilization. doune_fbc4 therefore uses
south at 1,617.84 um (flow/doune_fbc4/arrange_south.tcl).

Macros, in core coordinates (um, origin south-west):

.. list-table::
   :header-rows: 1

   * - Instance
     - x
     - y
     - Orientation
     - Pins face
   * - capture A
     - 0 to 596.48
     - 0 to 118.78
     - MX
     - north, into the estimator band
   * - capture B
     - 636.48 to 1,232.96
     - 0 to 118.78
     - MX
     - north, into the estimator band
   * - lanes 0 to 3
     - 626.88 to 1,577.28
     - 189.00 + 325.08 k
     - R0
     - west, toward the hub
   * - residual
     - 85.44 to 502.08
     - 1,258.74 to 1,450.08
     - R0
     - south, into the hub column
   * - accumulator
     - 0 to 784.48
     - 1,553.48 to 1,617.84
     - R0
     - south, into the hub column and the symbol-timing band
   * - product window
     - 824.64 to 1,609.12
     - 1,553.48 to 1,617.84
     - R0
     - south, into the symbol-timing band

The estimator band (y 118.78 to 189.00, 70.2 um) runs the width of the core
under the stack, and the symbol-timing band (y 1,489.32 to 1,553.48,
64.2 um) over it. Both are wider than one and a half channels, so they keep
no soft blockage, while the two 40 um channels between capture A and B and
between the accumulator and the window do. The hub column (x 0 to 626.88)
holds the receive interface beside RX_D, the cancel path at its south end
next to lane 0, the registers and SPI, the estimator's update and port logic
and, under the accumulator, the residual SRAM with 124.8 um to the stack and
103.4 um to the accumulator. The launch column (x 1,577.28 to 1,617.60,
40.3 um) holds the transmit interface beside TX_D and TX_CLK, and the
transmit FIFO's slots sit east of capture B.

The long buses and where they run in the south trial, with the placed
position of their registers. The wire figure is not a bus's whole length. It
sums, at placement, the half-perimeter of only the nets that leave the bus's
source (the nets named after its source register, or those on the lanes'
output pins), so it covers each bit's first segment, up to its first
repeater or branch. For the transmit side it covers the nets into the
transmit interface's cells. Every trial was measured the same way, so the
figures compare the trials. The routed lengths, repeaters and slack of each
bus are in the bus plan of doune_fbc4 (doc/bus_plan_fbc4.rst), which is
generated from the routed database.

.. list-table:: Long buses of the south trial, first segment of each bit at placement
   :header-rows: 1

   * - Bus
     - Route
     - Wire (um)
     - Worst slack (ns)
   * - t and r from the cancel path
     - The cancel path's output stage sits at the hub column's south end
       (x 603, y 281), about 100 um from lane 0's sample inputs. t and r go
       down into the estimator band to the capture word register in front of
       both buffers' pins, and r climbs the hub column to symbol timing,
       whose logic gathers east of and above the residual SRAM
       (x 558, y 1,367).
     - t 1,620 (27 nets), r 1,632 (32 nets)
     - cancel path +0.990, symbol timing +0.478
   * - Coefficient bus
     - The estimator's port registers sit at the middle of the stack's west
       edge (x 554, y 838), so the 53-bit write bus and the four requests
       reach every lane's coefficient pins (117 to 207 um up each lane's
       west edge) within about 560 um, against 1,000 um to lane 2 in
       doune_fbc3. Each lane's 48-bit read bus returns the same way.
     - write 4,359 (53 nets), read 15,381 (192 nets)
     - +6.341 into the lanes' pins
   * - Sample chain
     - Along the stack's west edge. The lanes abut, so lane k's sample
       outputs, down from its north-west corner, meet lane k+1's inputs, up
       from its south-west corner, across vertical hops of 15.1 to 57.1 um.
     - 2,377 (104 nets)
     - +6.531
   * - Sum cascade
     - Along the stack's west edge, lane k+1's sum outputs to lane k's sum
       inputs across vertical hops of 58.8 to 139.4 um, since these pins
       follow the sample pins in each group. Lane 0's sums leave its
       south-west corner for the estimate queue in the cancel path. The
       last lane's sum valid count sits just west of lane 3's north-west
       corner (x 538, y 1,483).
     - 16,537 (196 nets)
     - +6.630
   * - Transmit side
     - t crosses the estimator band into the transmit FIFO's slots east of
       capture B (clk). The FIFO's read bus (rx_clk) climbs the launch
       column to the launch registers beside each TX_D pad.
     - 20,021 (the transmit interface's 496 input nets)
     - +5.839

The MAC runs up the hub column, from the capture read registers at the
south edge through the differences and products to the accumulator's read
and write at the north edge, about 1,400 um in all. Its longest hops are
from capture B's read registers to the difference registers (about 800 um)
and between the accumulator's pins and the sum registers (about 530 um), and
the estimator keeps +0.974 ns at placement. The fullest global-route cells
along the SRAMs' pin edges are at 94% (the capture buffers) to 100% (the
other three), and the tightest cell of the core, at 138%, lies over lane 3
at (1,269, 1,444), just under the symbol-timing band. 0.4% of the die is
above 100%.

Registers at the SRAM pins and TX_D at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow places the read registers of the five chip-level SRAMs in the rows
in front of their pins and the TX_D launch registers beside their pads, as
in doune_fbc3, with the same limits. fbc_lane_lp keeps its own read word
register at its SRAM's pins (39 um).

.. list-table::
   :header-rows: 1

   * - Registers
     - Largest distance
     - South trial
   * - read registers of each chip-level SRAM, pin to register
     - 100 um
     - 19.3 um
   * - TX_D launch registers, pad pin to register
     - 250 um
     - 78.1 um
   * - every register of the chip's own logic to an idle spare flop
     - 300 um
     - 291.8 um

No SRAM may be clocked later than its read registers, and each is clocked
at most 0.4 ns ahead of them (CHIP_SRAM_CLOCK_LEAD in the derivative's flow
settings), so that hold repair at its inputs adds no more than that to the
1.08 ns (slow) and 0.42 ns (fast) that the SRAM asks for. The clock tree
stage hangs each SRAM on a tree net that reaches it 0.05 to 0.4 ns ahead,
and where no net near the SRAM lands in that window it puts one delay cell
in the SRAM's clock. The product window at the north-east corner is the one
to watch, since release 1.4's was 0.82 ns ahead. Each SRAM's lead is in the
run record.

Test at four lanes
~~~~~~~~~~~~~~~~~~

Scan keeps four chains of balanced length, in on RX_D[3:0] and out on
TX_D[3:0]. Lane k's scan_in is RX_D[k mod 4], so each chain now holds one
lane segment (941 flops), and the chip's 3,211 flops are shared out to
balance them. From the synthesis counts that gives chains of 1,743 and
1,744 flops, and the stitched lengths are in the run record. The spare
flops stay off the chains, as in release 1.4.

Spare cells at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's own logic carries release 1.4's 24 clusters of the same 22 cells
(flow/doune_fbc4/spare_plan.tcl), placed by the same stage and rule over the
new floorplan, with the first two at the register block and the cancel
path's output stage. That is 528 spare cells and 168 ties, 2.6% of the
chip's 20,302 synthesized cells (3.4% with the ties), and 8,970 um2, 0.34%
of the core. CLIPPED is in the RTL, so the spares serve later fixes alone.
The distance from a register to its nearest idle spare flop (section
Registers at the SRAM pins and TX_D at four lanes) stays within 300 um
although the core is 16% larger than release 1.4's, but only just. The lanes
are released partitions and get none.

Power and IR drop at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 drew 28.95 mW on the workload in sign-off, with each of its
three lanes counted at the lane's own 4.805 mW. A fourth copy brings that to
about 33.8 mW, and the chip's own additions (CLIPPED, the last lane's count
and a clock tree over a 16% larger core) to about 34 mW, against the goal of
38.0 mW. This is an estimate from release 1.4's sign-off figures. Sign-off
counts every copy at the lane's figure, and with its sum gate now closing,
the last lane draws about what lane 0 does.

The grid is doune_fbc3's, drawn by the same script over the larger core and
fed by the same eight core supply pads. The split stays 2.0% at the chip,
from the pads to the lane pins and its own cells, and 1.0% inside each lane.
Leaving out about 4.5 mW in the pads, the core supply carries about 24 mA
at 1.2 V, against about 20 mA in release 1.4, and the fourth lane draws its
4 mA through the chip's grid to its pins. Release 1.4's chip drop was
0.21%, so scaled by the current and the longer straps it should be about
0.27%, an estimate against 2.0%. The lane's own drop is unchanged (0.03%
against 1.0%), since its layout and activity are.

Recovery at four lanes
~~~~~~~~~~~~~~~~~~~~~~

The mechanisms of section Recovery after a CLK stop are unchanged. After a
restart the first 16 LANES + 4 = 68 samples are sent as zero, which needs
the seven-bit quiet count of section Restart count at four lanes (make
restart-check). New sample 68, the first one sent normally, is captured at
most 11 + 16 LANES = 75 RX_CLK periods after CLK runs again, and pacing
alone puts every sample on time from 30 periods. So from the sample
captured 80 RX_CLK periods (16 LANES + 16) after CLK runs at 117.6 MHz
again, every sample leaves TX_D exactly four periods after its capture with
the reference model's value. The read-pacing weakness covers up to
16 LANES + 3 = 67 samples after the last late one.

A stop that read pacing recovers costs the tap update about one sample of
the margin of section Schedules at four lanes for each sample that waited, 5
at most, and a stop that ends in a restart releases lock, so that a pending
swap waits for lock again.

A slow CLK is different at four lanes. The statement of section Recovery
after a CLK stop on CLK running slowly holds here only while CLK stays at
110.1 MHz or faster at the fastest RX_CLK (18.7 cycles a sample). Between
that and about 100 MHz no restart is made, but each update ends after its
swap and the taps stop following the reference model (section Schedules at
four lanes). The four-lane part must therefore run CLK close to 117.6 MHz,
and no run checks a slow CLK at four lanes.

Registers at four lanes
~~~~~~~~~~~~~~~~~~~~~~~

LANES reads 4. A readback reaches lanes 0 to 3 (COEF_SELECT bits 6:5).
The lane field has two bits, so at four lanes every value names a lane that
exists, and a readback answers zero at once only while DP_RESET is set.
IRQ_PENDING and IRQ_ENABLE have CLIPPED at bit 4 as in release 1.5. Every
other register and field is as in doune_fbc3.

Sign-off
~~~~~~~~

signoff/doune_fbc4.toml includes the locked doune_fbc4 limits (doune_fbc3's
clocks, modes, port budgets, loads, uncertainty and IR split, a cell ceiling
of 42,000 at this level, a die of at most 5,650,000 um2, at most 38.0 mW on
the workload and bench_msps of at least 5.6) and the settings shared by
every chip. The own checks run on the derivative as on doune_fbc3, with the
register distances above among the figures. The testbench runs on cases
that the reference model writes at four lanes.

The cell ceiling holds the chip level alone, without its four lanes, which
are macros there. The locked limits set it at twice the estimated 21,000
cells of that level, and the sign-off command's size check counts that level
and leaves out the cells inside fbc_lane_lp. The chip level counts 20,302
cells at first synthesis (section Size). The routed chip adds the spare
cells, their ties, the clock tree and repair, and its count is the sign-off
run's figure, in the run record. The size check passed on the routed work
layout. The flat count over both levels, about 42,200 cells at synthesis
(20,302 + 4 x 5,475), is not what the ceiling holds.

Faster speed grade of the four-lane part
----------------------------------------

doune_fbc4_133 (release 1.7) is doune_fbc4 run from a faster CLK, 7.50 ns
(133.3 MHz) in func mode instead of 8.50 ns. The function at the pins and
every cycle count inside are doune_fbc4's, and so are the pads, ports, clock
names, modes, scan chains, uncertainty, OCV, IR split, spare cells and
floorplan. The port budgets keep their share of the period. The RTL is
doune_fbc4's series with one patch of its own (doune_fbc4_133/rtl.patch),
which renames the lane module to fbc_lane_133. The lane can then be hardened
again at the new period while fbc_lane_lp stays as released. fbc_lane_133
has fbc_lane_lp's function, ports, pins, outline and flow settings, and the
chip places it four times. The testbench and its cases are doune_fbc4's,
with one testbench patch of the grade (doune_fbc4_133/tb.patch) that places
the CLK stops which end in a restart (section Pins at 7.50 and 8.50 ns).
Both levels are built from their RTL through the whole flow and signed off
at 7.50 ns, under the design names doune_fbc4_133 and fbc_lane_133.
doune_fbc4 (release 1.6) stays as released.

The grade exists for the tap update. At four lanes the MAC and the update
pass only just fit between a symbol's last tail word and its swap (section
Schedules at four lanes), so doune_fbc4 has little margin in operation and
must keep CLK close to 117.6 MHz. The update's work is counted in CLK cycles
and its deadline in samples, so a faster CLK widens the margin with no change
to the RTL. The per-sample schedules are built for 20 cycles and stay so,
which leaves the extra cycles of each sample period idle.

Schedules at 7.50 ns
~~~~~~~~~~~~~~~~~~~~

At the fastest RX_CLK a sample period is 170 / 7.50 = 22.7 CLK cycles, and at
the nominal 178.6 ns it is 23.8. Consecutive receive FIFO reads then come 21
to 24 cycles apart at the fastest RX_CLK, a cycle of synchronizer jitter
included, while the per-sample schedules of section Schedules and budgets
are built for 20 cycles, and for 19 between two reads. On average 2.7 cycles
a sample are left over at the fastest RX_CLK and 3.8 at nominal. They are
idle, except that a lane serves its coefficient port in any cycle outside
its sweep, so its free stretch grows to 5 to 8 cycles.

Every step that is counted in CLK cycles keeps its count: the cancel path's
stages, the sum cascade, read pacing's gap and the restart's hold. In time
they shrink by 7.50 / 8.50, and the margins that are set by the sample period
grow. Sample m + 4 finds its estimate if it is read 40 or more cycles after
sample m (section Schedules at four lanes). Four reads at the fastest RX_CLK
are now at least 89 cycles apart (4 x 22.7 = 90.7, less a cycle of jitter),
which leaves 49 cycles. After a backlog, read pacing still spaces the reads by
17 cycles, which leaves 28 cycles at either period, so a stage added in a
lane or in the cascade would be held to that. The transmit slot must be
written within one RX_CLK period of the receive FIFO write, which at the
fastest RX_CLK leaves 22.7 - 4 - 6 = 12.7 cycles (95 ns) after the pointer
synchronizer, the read and the cancel path, against 10 cycles (85 ns) at
8.50 ns. The recovery bound of section Recovery at four lanes was derived at
20 cycles a sample, where read pacing gains least, so it holds when CLK runs
at 133.3 MHz again.

The estimator's MAC takes 8,329 cycles from the last tail word, and the
update pass then makes 2 x 16 LANES = 128 coefficient accesses. At 8.50 ns
each access takes one sample period, because the estimator's next access
reaches the lane after its free stretch of 3 to 5 cycles has passed. The
longer stretch at 7.50 ns can only serve an access sooner, so we keep 128
sample periods as the bound. Both must finish within the 573 samples before
the swap at sym_pos 572:

.. list-table:: Tap update against the swap, in sample periods
   :header-rows: 1

   * - Item
     - 8.50 ns, RX_CLK 170 ns
     - 7.50 ns, RX_CLK 170 ns
     - 7.50 ns, RX_CLK 178.6 ns
   * - CLK cycles a sample
     - 20.0
     - 22.7
     - 23.8
   * - MAC, 8,329 cycles
     - 416.5
     - 367.5
     - 349.8
   * - MAC and update pass (128)
     - 544.5
     - 495.5
     - 477.8
   * - Left of the 573
     - 28.5
     - 77.5
     - 95.2
   * - Left in operation, less 6.4 for a readback every 20 samples and 5 for
       a CLK stop that read pacing recovers
     - 17
     - 66
     - 84

The 8.50 ns column is that of section Schedules at four lanes, whose
simulation of the estimator was not repeated at 7.50 ns. The monitor of
release 1.8's limit runs later measured 109.8 samples to spare at 7.50 ns,
because the update took 95.8 sample periods and not 128 (section Update
deadline guard as a metal-only ECO on the four-lane part), so the 7.50 ns
columns are bounds. The estimator's
update_before_swap assertion checks the deadline in every bench run.

The grade's function and cycle counts are doune_fbc4's, so its lowest CLK for
the update is the four-lane part's, 8,329 / (573 - 128) = 18.7 cycles a
sample, or 110.1 MHz (9.08 ns) at the fastest RX_CLK. The per-sample
schedules are built for 20 cycles a sample at the fastest RX_CLK, which
8.50 ns gives exactly. The grade therefore also runs at 8.50 ns, on
doune_fbc4's boards, with doune_fbc4's schedules and margins. Its layout is
closed at 7.50 ns, so every setup path has 1.00 ns more at 8.50 ns, hold
does not depend on the period, and the bounds that the constraints take from
the period are looser there. The testbench runs at both periods.

Pins at 7.50 and 8.50 ns
~~~~~~~~~~~~~~~~~~~~~~~~

In operation the grade sends every sample with the same value at the same
time at any CLK from 117.6 to 133.3 MHz. Three things seen at the pins hang
on steps counted in CLK cycles, though, and move with the period. The
interface specification (section Faster speed grade) gives what a testbench
sees of each.

LOCK
    Sample L - 1, the last of the search, enters the receive FIFO at R(L).
    From there the pointer synchronizer, the read, the cancel path up to
    r16, symbol timing's 15 stages and the lock register take a fixed count
    of CLK cycles before LOCK rises, and LOCK falls the same count after
    R(U). Its delay after F(L) is therefore shorter at 7.50 ns, while the
    bound of one RX_CLK period after F(L) holds at either period.

Samples sent as zero after a stop
    Read pacing reads a backlog 17 cycles apart, 127.5 ns at 7.50 ns against
    144.5 ns at 8.50 ns. Against the fastest RX_CLK it gains 42.5 ns a
    sample instead of 25.5 ns, so fewer of the waiting samples reach the
    transmit FIFO after their deadline, and a stop that pacing recovers
    sends fewer samples as zero. Which ones depends on the period. Each is
    still sent as its own value or as zero, and a sample whose deadline
    passes while CLK is stopped is zero at any period.

Where a restart ends
    The restart holds for 64 cycles, 480 ns at 7.50 ns against 544 ns, and
    its hold ends 66 to 68 CLK cycles after CLK runs again. The rx_clk side
    captures new sample 0 on the third RX_CLK rising edge after that. Where
    an edge R(j) lies within 20 ns of the hold's end, new sample 0 comes at
    R(j+2) or R(j+3) (section Recovery after a CLK stop). A stop that ends a set time after
    an RX_CLK edge therefore ends its hold at a different phase of RX_CLK
    at each period.

Take the overrun example of the interface at the fastest RX_CLK, in which
CLK stops 30 ns before R(k+1) and runs again 10 ns after R(k+12), 500 ns
before R(k+15). With a CLK period of p ns the hold ends 66 p - 500 to
68 p - 500 ns after R(k+15). That is 61 to 78 ns after it at 8.50 ns, clear
of both edges, but from 5 ns before to 10 ns after it at 7.50 ns, where new
sample 0 may be captured at R(k+17) instead of R(k+18). The same holds for
every stop that ends in a restart, since its hold always ends near the
third edge after the last stopped one.

The testbench therefore runs CLK again 40 ns after the last stopped edge for
every stop that ends in a restart (interface specification, section Faster
speed grade). No rising edge falls in the 30 ns added, so the same samples
wait and the same ones are dropped. The hold then ends 66 p - 470 to
68 p - 470 ns after R(k+15), 25 to 40 ns at 7.50 ns and 91 to 108 ns at
8.50 ns, so anywhere from 117.6 to 133.3 MHz it stays at least 25 ns clear
of R(k+15) and 62 ns clear of R(k+16), and new sample 0 is captured at
R(k+18). The testbench also checks this placement in every run, at the run's
own period.

Timing budgets at 7.50 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM read goes straight into a register at its pins (section Memories).
The read path is the macro's slow-corner clock-to-output with 5% derate, the
setup uncertainty of 0.255 ns and the register's setup, which the grade's
timing reports give as 0.32 ns for these registers. The rest of the period
is left for clock skew and wire. Section Memories quotes the Liberty's first
table entries, at 8 ps of clock slew and 0.8 fF, which are too low for a
budget at 7.50 ns. The table reads the same slow-corner Liberty at the clock
slews that the routed chip's SRAMs see, from 0.075 ns (capture B, behind its
delay cell) to 0.190 ns, and at 4 to 10 fF on each read data pin. The
512x32 row is the residual SRAM's own, at 0.190 ns and the 4.0 to 6.3 fF of
its pins. The last column is the read slack of the routed work build
(below).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock-to-output (ns)
     - With 5% derate (ns)
     - Left of 7.50 ns (ns)
     - Routed read slack (ns)
   * - 64x64 (lane coefficients, product window, accumulator)
     - 5.19 to 5.24
     - 5.45 to 5.50
     - 1.42 to 1.47
     - +1.387 to +1.437
   * - 256x48 (capture A and B)
     - 5.30 to 5.35
     - 5.56 to 5.61
     - 1.31 to 1.36
     - +1.301 and +1.355
   * - 512x32 (residual)
     - 6.44 to 6.45
     - 6.76 to 6.77
     - 0.15 to 0.16
     - +0.216

The residual read is the tightest path of the chip, and the rule of section
Memories that no SRAM is clocked later than its output registers now decides
it, since the read has almost nothing left without a lead. The flow clocks
each chip SRAM at most 0.4 ns ahead of its read registers
(CHIP_SRAM_CLOCK_LEAD, section Registers at the SRAM pins and TX_D at four
lanes), as in doune_fbc4. A lead adds up to its whole length to the read
path, so it can take the residual read to about 0.55 ns at most, and it
takes as much from the setup of the paths into the SRAM's address, data and
enable pins, whose hold it eases. In the work
build the clock tree stage put the five chip SRAMs 0.10 to 0.16 ns ahead
(capture B behind one delay cell), the residual SRAM 0.12 ns ahead, and the
lane's SRAM 0.16 ns ahead. The residual read had +0.21 ns at that stage.

The sign-off run of the work build at 0ea3b60, and the clean make signoff
at 5b6ec45 on the same routed DEF, give the routed chip +0.216 ns of setup
slack at the slow corner, and
its worst path is the residual read (u_residual to symbol timing's
old_raw_i[15]). The macro's arc on that path is 6.772 ns with derate, at
0.190 ns of slew on A_CLK and 6.3 fF on the data pin, as in the table.
Flat timing of the same layout with sign-off's parasitics puts the
residual SRAM's A_CLK 0.139 ns ahead of its first output register, and the
other eight SRAMs 0.125 to 0.198 ns ahead of theirs. The SRAM's clock and
the registers' clock part after a common buffer and each branch gets 5% OCV,
so on this path the lead counts as 0.064 ns:
7.50 - 6.772 - 0.255 - 0.321 + 0.064 = 0.216 ns.

The lane's constraints give the outside 60% of the period, 4.50 ns, and keep
3.00 ns for the lane's own wire from pin to register, its clock-to-output and
its setup (5.1 and 3.4 ns at 8.50 ns). In the work build's routed lane, timed
against these constraints with the flow's extraction at the slow corner, the
inputs keep 1.68 ns of their 3.00 ns (coef_req into its request clock gate)
and the outputs 1.61 ns (coef_rdata). The chip has the 4.50 ns less the
other end's own share for its wire, repeaters and the skew between the
levels.

The cancel path keeps its six stages, 45 ns at 7.50 ns, and every sample
still leaves TX_D exactly four RX_CLK periods after its capture. RX_D, TX_D
and the SPI port are timed in their own clocks and keep their budgets. The
bounds that the chip's constraints take from the CLK period, on RST_N and on
every clock crossing, become 7.50 ns.

Constraints and flow
~~~~~~~~~~~~~~~~~~~~

The functional CLK period is a setting. Both constraint files take it from
CLK_PERIOD_NS, in the environment or as a Tcl variable, and use 8.5 ns when
it is not set, so every other part keeps its constraints as released. It
applies in func mode alone, and shift and capture stay at 40 ns. The
grade's sign-off configurations set CLK_PERIOD_NS to 7.5 in func mode at
both levels, while the other chips take their three modes at 8.5 ns from a
file that they share.

A check of our own that loaded the constraints without the setting would
time the grade at 8.50 ns, where the residual read has 1 ns more, and pass a
layout that it never timed at 7.50 ns. Flat timing across the hierarchy
therefore holds the CLK period that the constraints give to the design
file's own (item func/clk_period, 40 ns in the scan modes). On the grade's
work build it passes at 7.50 ns and fails with the setting left unset
("FAIL func/clk_period CLK 8.50 ns, the design's 7.50 ns").

The grade's make include (flow/doune_fbc4_133/doune_fbc4_133.mk) builds it
beside doune_fbc4, in build folders of its own:

* make fbc4-133-sources applies release 1.6's series, the grade's patches
  and the SPI access handshake to a copy in the build folder.
* make lane-133 builds fbc_lane_133 with the lane's flow and fbc_lane_lp's
  settings (read word registers placed at the SRAM pins, placement density
  0.60, a tree of buffers alone), with CLK_PERIOD_NS at 7.5 in synthesis and
  in every stage.
* make fbc4-133-synth synthesizes the chip with doune_fbc4's script and
  settings at 7.50 ns, with the lane as a black box.
* make fbc4-133-place and make fbc4-133-final run the chip's stages with
  doune_fbc4's core side, south arrangement, spare plan, pin registers,
  scan-mode hold repair, SRAM clock lead and delay chains and route setup
  margin, and pass the period to every stage.
* make lane-133-signoff and make fbc4-133-signoff run sign-off. make
  equiv-lane-133 and make fbc4-133-equiv check the lane's synthesized netlist
  and the chip's placed netlist against the grade's RTL.

make signoff builds the grade as a part of its own beside the released
parts, with the lane's sign-off run before the chip's. The locked limits are
doune_fbc4's and fbc_lane_lp's but for the func CLK period, so the outline,
power and cell limits of both levels stay theirs.

First figures of the work build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the first work build of the grade (commit
b0ac654), from synthesis's own reports and the flow's own timing reports.
They are not sign-off's figures, which are in the grade's run records.

Synthesis, with the same script as doune_fbc4 and fbc_lane_lp at 8.50 ns,
gives both levels a few more cells for the shorter period and the same
registers:

.. list-table::
   :header-rows: 1

   * - Figure
     - doune_fbc4_133, chip level
     - fbc_lane_133
   * - Cells (registers)
     - 20,763 (3,211), 461 cells more than doune_fbc4
     - 5,759 (941), 146 cells more than fbc_lane_lp's 5,613
   * - Area, SRAMs and the chip's pads included (um2)
     - 1,454,809, 3,268 more
     - 143,190, 1,190 more
   * - Synthesis's own estimate of the layout
     - misses 7.50 ns by 0.02 ns, from the RX_D[0] pad to lane 0's scan_in,
       as doune_fbc4's synthesis did at 8.50 ns on RX_D[1]
     - meets 7.50 ns with 0.07 ns to spare (contrib_i to sum_out_i),
       against 0.13 ns at 8.50 ns

The cell counts are synthesis's own totals, which take in every cell of the
netlist, the SRAM, buffers and ties among them, at both levels and in both
releases. Section Size at four lanes counts the lane without its SRAM,
buffers and ties. Counted that way fbc_lane_133 has 5,606 cells, 131 more
than fbc_lane_lp.

The size stage counts 372,707 um2 of chip cells with flops at their scan
size and 425,549 um2 for the four lanes' cells, 1,322,611 um2 flat with the
SRAMs. That is 50.5% of doune_fbc4's core of 1,617.84 um square, within the
floorplan check's 52% +- 2, so the core, the die and the macro arrangement
stay doune_fbc4's.

.. list-table:: Worst slack in the flow's own reports (ns)
   :header-rows: 1

   * - Stage
     - doune_fbc4_133
     - fbc_lane_133
   * - Placement, before timing repair, ideal clocks, slow corner
     - -3.68, symbol timing's comparator (best_metric to greater)
     - -0.54, accumulate_first to accum_i
   * - Clock tree, slow corner
     - +0.21, residual SRAM to old_raw_i
     - +0.53
   * - Routed setup, slow corner, the flow's extraction
     - +0.23, residual SRAM to old_raw_i
     - +0.65, word to term_q (the multiply)
   * - Routed hold, fast corner
     - +0.07, capture_word to capture B's data input
     - +0.10
   * - Routed bounds of one CLK period
     - +2.49, RST_N to the rx_clk reset synchronizer's bypass
     -

At placement the timing-driven placer had rebuffered the comparator's path
into a chain of buffers, with 10.54 ns of arrival. The clock tree stage's
repair removed 7,777 of the placer's buffers, inserted 1,037 and rebuilt 276
cones of logic, and no comparator path is among the five worst after it.
Release 1.6's own placement read -4.86 ns on the same path. The routed
chip's worst setup path is the residual read, as section Timing budgets at
7.50 ns expects. The route stage's repair aims 0.6 ns above zero, which that
path cannot reach, since it is set by the SRAM's own delay and its clock
lead. The detailed route closed with no violation and no antenna net.

Power at 7.50 ns
~~~~~~~~~~~~~~~~

The estimate starts from release 1.6's sign-off power check on the
workload (run record of the four-lane derivative, section Power by lane),
which counts each lane copy at fbc_lane_lp's own run. We split it further
with the instance tables of the same check on the released layouts of both
levels. Clock trees and registers that are clocked in every cycle scale with
CLK, by 8.50 / 7.50. SRAM accesses, the pads and the logic that works once a
sample scale with the sample rate, which does not change. We count every
register that draws 2 uW or more in the workload as clocked in every cycle,
which overstates a little, since a few gated registers open in most cycles
of a sweep.

.. list-table:: Power on the workload (mW), an estimate at 7.50 ns
   :header-rows: 1

   * - Group
     - Release 1.6
     - Scales with
     - At 7.50 ns
   * - Chip's clock network
     - 3.26
     - CLK
     - 3.70
   * - Chip's registers of 2 uW or more (839)
     - 3.98
     - CLK
     - 4.51
   * - Chip's other registers (2,420)
     - 0.68
     - samples
     - 0.68
   * - Chip's combinational logic
     - 1.46
     - samples
     - 1.46
   * - Chip's five SRAMs
     - 1.97
     - samples
     - 1.97
   * - Pads
     - 4.51
     - samples
     - 4.51
   * - Lane's clock network
     - 0.63
     - CLK
     - 0.71
   * - Lane's registers of 2 uW or more (260)
     - 1.35
     - CLK
     - 1.53
   * - Lane's other registers (681)
     - 0.32
     - samples
     - 0.32
   * - Lane's combinational logic
     - 1.80
     - samples
     - 1.80
   * - Lane's SRAM
     - 0.70
     - samples
     - 0.70
   * - Lane, against at most 6.7
     - 4.81
     -
     - 5.07
   * - Chip with four lane copies, against at most 38.0
     - 35.08
     -
     - 37.1

This estimate leaves the chip 0.9 mW (2.4%) under its limit and the lane
1.6 mW under its own. The margin at the chip is small. If every group but
the SRAMs and the pads scaled with CLK, the chip would draw 38.5 mW, so the
grade's own sign-off power check at 7.50 ns decides. The chip's core
supply current rises with the power outside the pads, by about 7%, so
release 1.6's static drop of 0.26% should become about 0.28% against 2.0%.
The lane's current rises by about 5%, and its 0.027% stays about 0.03%
against 1.0%.

.. list-table::
   :header-rows: 1

   * - Item
     - Names
   * - Levels
     - doune_fbc4_133 (release 1.7, four fbc_lane_133) and fbc_lane_133, with
       all earlier levels as released
   * - Sources
     - the locked patches of eco/, doune_fbc3/, doune_fbc3_eco/ and
       doune_fbc4/, and the grade's own rtl.patch and tb.patch in
       doune_fbc4_133/
   * - Clocks
     - clk (7.50 ns in func, 40 ns in shift and capture), rx_clk, tx_clk,
       sck
   * - Modes
     - func, shift, capture
   * - Setting
     - CLK_PERIOD_NS, 7.5 for the grade

Update deadline guard as a metal-only ECO on the four-lane part
---------------------------------------------------------------

doune_fbc4_eco (release 1.8) is release 1.6's routed doune_fbc4 with one
fix built from its spare cells in metal alone, in the way release 1.5 added
CLIPPED to doune_fbc3. It changes no cell, place or fill of the base layers,
and it places the same four fbc_lane_lp lanes. The fix protects the tap
update when CLK is too slow for it. At four lanes the estimator's MAC and
update pass fit between a symbol's last tail word and the swap at sym_pos
572 only while a sample period holds 18.7 CLK cycles or more (section
Schedules at four lanes). Below that an update ends after its swap position,
the next MAC starts at once and its update writes the bank that is pending,
and the late swap then makes active a bank that is still being written. The
taps stop following the reference model, nothing at the pins shows it, and
the canceller adds an echo of its own. Release 1.8 holds the MAC back while a
swap is pending and reports a late update to the host as a new event,
UPDATE_LATE. The RTL change is doune_fbc4_eco/rtl.patch on release 1.6's
series, and the bench and model changes are the other patches in
doune_fbc4_eco/. doune_fbc4 (release 1.6) and doune_fbc4_133 (release 1.7)
stay as released.

The guard
~~~~~~~~~

The estimator starts a MAC on a full capture buffer only while no MAC or
update pass runs and no bank swap is pending. When both buffers are full,
buffer A goes first, as in release 1.6. Nothing else in the estimator
changes:

* A capture starts at sym_pos 577 - 16 LANES (513) of the symbol before its
  prefix, in the buffer after the one that the last start chose. The choice
  alternates even when a start is skipped. A start that finds its buffer
  not idle is skipped, as before. With the guard that buffer can only be
  full and waiting for its MAC, never under a MAC, which the estimator's
  capture_skip_full assertion checks.
* The update pass raises swap_pending when it writes its last tap, and the
  lanes swap banks at the next locked sample at sym_pos 572, as before. The
  MAC may start in the cycle after swap_pending falls.
* The estimator's no_update_while_pending assertion checks that no MAC or
  update pass runs while a swap is pending, and swap_after_update that no
  swap is taken while an update pass runs. The old update_before_swap
  assertion becomes the event below, since with the guard a late update is
  handled rather than forbidden.

Every update is therefore whole and starts from the taps that are active
when its MAC starts, and the pending bank is written only while it is
inactive and no swap is waiting for it.

UPDATE_LATE
~~~~~~~~~~~

UPDATE_LATE is IRQ_PENDING bit 5. It is set when a locked sample at sym_pos
572 finds a MAC or an update pass running or a capture buffer full, which is
the condition of release 1.6's update_before_swap assertion. The estimator
tests it in the cycle after it loads that sample (t_valid of the sample),
and the bit reads set from the next cycle, with IRQ one cycle later when
IRQ_ENABLE bit 5 is set. It is cleared by writing one to IRQ_PENDING bit 5,
and an event in the cycle of a clearing write keeps the bit set, as for the
other bits. RST_N clears both bits, and DP_RESET leaves them as they are.
IRQ_PENDING and IRQ_ENABLE read bits 5:0, so a write of 0xFFFF to
IRQ_ENABLE reads back 0x003F. The event tells the host that CLK is too slow
for an update every symbol, or that readbacks or CLK stops have taken the
update's margin. It is not an error: the taps are still right, and they are
updated every second symbol while the condition lasts.

Schedule with the guard
~~~~~~~~~~~~~~~~~~~~~~~

With c CLK cycles a sample period, the MAC takes 8,329 / c sample periods
from its start to its last accumulator write and frees its buffer then, and
the update pass takes 128 more at 20 cycles a sample or fewer (one
coefficient access a sample period). A readback of the lane that the update
is accessing takes that lane's slot and costs the update one more sample
period. A readback of another lane may be served in the same sample period,
since the lanes' sweeps are staggered, and costs it none or one. A symbol's last tail
word comes at sym_pos 575, and the swap position is 573 samples later.

At c >= 18.7 (CLK of 110.1 MHz or faster at the fastest RX_CLK, no
readback) every update ends before its swap position, so the previous swap
has always been taken when a capture becomes full, and no MAC waits. Every
sample, tap and register read is release 1.6's, cycle for cycle.

Below that, an update from the capture of symbol k ends after sym_pos 572 of
symbol k + 1, and UPDATE_LATE is set there. Its swap waits for sym_pos 572 of
symbol k + 2. The capture of symbol k + 1 became full at the end of symbol
k + 1 and waits, and the capture that would start at sym_pos 513 of symbol
k + 2 in that buffer is skipped. At the swap the MAC starts on the waiting
buffer, and its update ends 8,329 / c + 128 samples later, which for any c
from 17 to 18.59 is after sym_pos 572 of symbol k + 3. Its swap is taken at
sym_pos 572 of symbol k + 4, so the taps step every second symbol. At
every symbol's swap position in between, the update is still running or a
capture buffer is full (at the swap that is taken, the buffer of the
symbol after it), so UPDATE_LATE is set at every locked sym_pos 572 until
CLK is fast enough, while the taps step at every second one. Each update
correlates a capture that was made one or two symbols before it starts,
with the taps of that time, while it steps the taps that are active at its
start, which is a delayed gradient step. The reference model computes the
same schedule, and the testbench compares the taps with it word for word.

Between 18.59 and 18.7 cycles a sample (109.4 to 110.1 MHz at the fastest
RX_CLK) the update that starts at a swap ends within 576 samples, before
the next swap position, so after one late update the taps step at
consecutive swap positions for a while before the next late one. At
9.115 ns the taps step in the pattern step, step, step, none, none, 23 of
38 swap positions. Readbacks of the lane under update every 20 samples at
9.00 ns give a similar mix, about three steps in five. The model follows
these cases too, since it applies the same rules to the same cycle counts.

The lowest CLK is set by the per-sample schedule, not by the estimator. Read
pacing keeps up with RX_CLK only down to 17 cycles a sample (READ_GAP), which
is 100.0 MHz (10.0 ns) at the fastest RX_CLK and 95.2 MHz at the nominal
178.6 ns. At 17 cycles the MAC takes 490 sample periods, and the buffer that
it reads is next written 514 sample periods after its last tail word when
the MAC starts at once, or 517 after a swap when it starts there, so no
capture ever meets a buffer under the MAC. The estimator alone would carry
the guard's schedule down to 8,329 / 514 = 16.2 cycles a sample.

.. list-table:: Tap update at the fastest RX_CLK (170 ns), by the schedule and by the monitor of make fbc4-limits (test=workload, later updates)
   :header-rows: 1

   * - CLK
     - Cycles a sample
     - MAC and update pass, sample periods
     - Against the swap, 573 samples after the last tail word
     - Measured
     - Taps step
   * - 7.50 ns (133.3 MHz)
     - 22.7
     - 495.5, a bound
     - 77.5 to spare
     - 109.8 to spare (doune_fbc4_133)
     - every symbol
   * - 8.50 ns (117.6 MHz)
     - 20.0
     - 544.5
     - 28.5 to spare
     - 28.6 to spare (doune_fbc4 and the ECO)
     - every symbol
   * - 9.00 ns (111.1 MHz)
     - 18.9
     - 569.0
     - 4.0 to spare
     - 4.6 to spare
     - every symbol
   * - 9.00 ns, seven readbacks of the lane under update over the first
       update
     - 18.9
     - 575.95
     - 2.95 late
     - 2.4 late (test=late_readback)
     - the late update's swap a symbol later, then every symbol
   * - 9.08 ns (110.1 MHz)
     - 18.7
     - 573.0
     - 0
     -
     - every symbol, the limit
   * - 9.52 ns (105.0 MHz)
     - 17.9
     - 594.4
     - 21.4 late
     - 21.5 late, then 18.5 with the guard (test=late)
     - every second symbol
   * - 10.0 ns (100.0 MHz)
     - 17.0
     - 618.0
     - 45 late
     - not run
     - every second symbol, the lowest CLK

The monitor of make fbc4-limits watches the estimator beside the bench and
gives each update's end against its swap position (runs/limits_1.8.rst).
At 8.50 to 9.52 ns the MAC took 8,326 cycles from its start to the update's
first cycle and the update 127.5 to 128.2 sample periods, as derived. At
7.50 ns the update took only 95.8 sample periods. A lane's free stretch after
its sweep is then 6.7 cycles, long enough for a second access in some
periods, so one access a sample period is a bound above 20 cycles a sample
and the grade's margin is 109.8 samples rather than 77.5. At 9.52 ns
release 1.6's first update ends 21.5 samples after its swap position, its
update_before_swap assertion fires, its second update is written from the
old bank, and TX_D first differs from the model at sample 3,456, as the
failing case at the head of this section describes. The bench holds the
design's update ends to the model's within one sample period, the largest
difference seen being 0.55 sample periods (section Release 1.8 bench of the
verification plan).

Recovery after a stop below 117.6 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Below 117.6 MHz read pacing works off a backlog more slowly. With c cycles a
sample it gains c - 17 cycles a sample, and a sample may be read c - 10
cycles late. By the derivation of section Recovery after a CLK stop, the
j-th of W waiting samples is read up to c W + 14 - (c - 17) j cycles late, so
every sample from j = (c (W - 1) + 24) / (c - 17) on is on time. At W = 5
that sample is captured at most (109 - c) / (c - 17) RX_CLK periods after T.
A restart's hold still ends within four periods of T at 17 cycles a sample,
so new sample 68 comes within 75 periods at any CLK the part runs at. The
bound of 80 periods (section Recovery at four lanes) therefore holds down
to 18.14 cycles a sample, 106.7 MHz (9.37 ns) at the fastest RX_CLK, and at
105.0 MHz it is 107 periods. At 17 cycles a sample pacing gains nothing. A
backlog of up to four samples, which starts no restart, is then never worked
off, and every later sample is sent as zero while RX_CLK stays that fast,
until a restart or DP_RESET.

Because pacing counts its interval across the stop, where the last read
before the stop falls moves the whole backlog by whole cycles. The
testbench's three-edge stop shows it, timed here as the RTL runs, with no
setup at the synchronizers. Sample k - 1 is read on the third CLK
rising edge after R(k), a + 2 p after it, where a (0 < a <= p) is the time
from R(k) to the next rising edge. The stop time is R(k) + 140 ns, 30 ns
before R(k+1), and CLK stops low at its first falling edge at or after it
(interface specification, section Underrun). Its last rising edge is
therefore the last one before R(k) + 140 ns + p / 2, which is q rising edges
after that read, with q the largest integer below (140 - a) / p - 1.5. The
first read after T comes on rising edge f = max(3, 17 - q), and sample
k + j is read on rising edge f + 17 j, (f + 17 j - 0.5) p after T. Its count reaches the transmit FIFO
five cycles later and must do so before R(k + j + 2), 170 j - 180 ns after
T, so sample k + j is sent as zero for every j up to
(180 + (f + 4.5) p) / (170 - 17 p) (p in ns).

.. list-table:: Three-edge stop of test=underrun at the fastest RX_CLK, by the derivation and by the CLK phase sweep (run record CLK limit runs of the four-lane parts, section Stop recovery by CLK phase)
   :header-rows: 1

   * - CLK
     - a
     - q
     - f
     - Last sample sent as zero
     - CLK phases of 96 in the sweep
   * - 8.50 ns (117.6 MHz)
     - below 8.25 ns, from 8.25 ns
     - 14, 13
     - 3, 4
     - k+9, k+9
     - 93, 3
   * - 9.00 ns (111.1 MHz)
     - below 0.50 ns, from 0.50 ns
     - 14, 13
     - 3, 4
     - k+14, k+15
     - 5, 91
   * - 9.52 ns (105.0 MHz)
     - below 1.96 ns, from 1.96 ns
     - 13, 12
     - 4, 5
     - k+31, k+33
     - 20, 76
   * - 9.80 ns (102.0 MHz)
     - below 7.70 ns, from 7.70 ns
     - 12, 11
     - 5, 6
     - k+80, k+83
     - 75, 21
   * - 10.0 ns (100.0 MHz)
     - any
     - 11 or 12
     - 5 or 6
     - none recovered
     - 4 of 4, every sample from k to k+1,156 zero and no restart

At 9.00 ns every sample from k+16 on is still sent with its value, as the
interface specification's example has it at 117.6 MHz.

Mode changes with a swap pending
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - What happens
   * - Lock lost
     - captures under way are abandoned and full buffers wait; the swap
       waits for lock and the next locked sample at sym_pos 572, and the MAC
       for the swap. No event is set while unlocked.
   * - DP_RESET
     - clears the estimator, the lanes' banks and swap_pending; the captures
       and the update start again from the next lock. UPDATE_LATE and its
       enable keep their values.
   * - Restart after a CLK stop
     - releases lock and keeps the estimator's state, so it is handled as a
       lost lock; samples dropped by the restart are never captured.
   * - Coefficient readback during a late update
     - goes ahead of the update's accesses as before and delays the update
       by one access. A read of the pending bank while a swap is pending
       returns the complete next tap set, because that bank is no longer
       written.
   * - CANCEL_EN or ADAPT_EN cleared
     - captures under way are abandoned, as in release 1.6, but a full
       buffer is not, and the swap does not look at the enables. A pending
       swap is still taken and a waiting buffer still goes through the MAC
       and its update. Below 110.1 MHz the taps can therefore change twice
       after the clear, the last time at the third locked sym_pos 572
       after it (2.9 symbols after the clear in a 10.0 ns case), against
       once in release 1.6. UPDATE_LATE can be set in that time.
   * - A clearing write meets the event
     - the bit stays set.

Scan and test
~~~~~~~~~~~~~

The two new registers, the pending and enable bits, are spare scan flops
with reset, stitched into the scan chains by metal. Scan shift and capture
treat them as any other register, and the scan shift simulation runs
through all four chains of the ECO's routed netlist.

Building the guard from spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched RTL was synthesized with doune_fbc4's script and settings:
20,319 cells and 3,213 registers at the chip level, against 20,302 and
3,211, with every register of release 1.6 under its name. The netlist
comparison of release 1.5 (section Building the change from spares) finds 19
changed endpoints and two new registers, irq_pending[5] and irq_enable[5].
Seventeen of the changed endpoints are the MAC's control registers
(mac_busy, mac_buffer, mac_issuing, mac_kind, mac_i and mac_k), because
synthesis folds the start condition into each counter's next state. Copying
those cones whole gave 81 cells, and five of them found no free spare of
their master within 300 um. The comparison therefore takes two more
options. One puts a single gate on an existing routed net inside the cones
of several changed endpoints when that gate alone makes all of them right:
the net of release 1.6's start condition, which has one load, becomes the
OR of itself and swap_pending's output, in one or2. The other taps an
existing net only where its cone has the structure of release 1.6's net of
that name, because placement repair in 1.6 swapped an inverter pair and left
one net carrying the complement of its synthesized namesake. The remaining
changed endpoints are irq and rdata[5] in the register block.

.. list-table::
   :header-rows: 1

   * - Logic
     - Cells of the patch
     - Existing nets it reads
   * - MAC start held while a swap is pending
     - 1 or2
     - the start condition's net, swap_pending
   * - UPDATE_LATE, irq_pending[5] and irq_enable[5] with their next state,
       irq and rdata[5]
     - 2 flops and 31 gates
     - the estimator's sample_valid, sample_locked, sample_pos,
       update_state, mac_busy and capture states, the IRQ_PENDING write
       strobe, access_wdata[5], the address decodes, the settings gate's
       clock, the pending and enable terms of bits 0 to 4 and the read
       multiplexer's nets

The 34 cells map onto 43 spares in seven clusters. Cells that the mix
lacks, or that run short within reach, are rebuilt first, each checked over
its whole truth table: two nand4 (as an and2 with a nand3, and as an or2 of
two nand2), a nor4 (as an and2 of two nor2), two a22oi (as a mux2 with an
a21oi, and as an and2 of two nand2), an and2 (as an inv with a nor2b), and
buf_1 and buf_4 (as a buf_2 and an and2 with both inputs on one net). By
master the spares used are 7 nand2, 6 nor2, 5 inv, 5 and2, 3 or2, 3 nand3,
3 a22oi, 2 nor2b, 2 nand2b, 2 buf_2, one each of nor3, mux2 and a21oi, and
2 sdfrbpq. The clusters used are spare_21 (12 cells), spare_11 (8),
spare_17 (7), spare_00 (6, at the register block), spare_01 (5, at the
estimator's control), spare_15 (3) and spare_13 (2). The mean distance from
a spare to the centre of the pins it joins is 117.8 um and the largest
283.4 um (irq_pending[5]), within the reach of 300 um. Four cells of release
1.6 are left in place with no load. The check of the patched database
against the patched RTL proves them equal before any wire is drawn.

.. list-table::
   :header-rows: 1

   * - New flop
     - Spare
     - Clock leaf
     - Scan chain
   * - irq_enable[5]
     - spare_21_sdfrbpq_1_1, 61.4 um from its pins
     - a leaf of the settings gate's tree, the leaf of coef_select[2]
     - chain 1, between coef_select[2] and rb_word[0]
   * - irq_pending[5]
     - spare_11_sdfrbpq_1_1, 283.4 um from its pins
     - a leaf of the free-running CLK tree, beside the estimator's e_q[9]
     - chain 0, between the estimator's e_i[5] and e_q[1]

The chains held 1,743, 1,744, 1,744 and 1,744 flops in release 1.6 and hold
1,744, 1,745, 1,744 and 1,744 after the ECO. The figures of this section
come from the ECO's work build (make eco4-map, eco4-patch and
eco4-equiv-patch) and are repeated by every make signoff.

The ECO's targets at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These were set from the patch before the first ECO route. No cell is added,
removed or moved, and the [frozen] table keeps the ports, pins, pin order,
outline and base layers of release 1.6's routed chip. Wires change on Metal1
to Metal3 with Via1 and Via2 alone, for the reasons given for release 1.5,
and Via3 to TopMetal2 are held.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - nets that the patch touches: 43 new nets on spare outputs, and 80 of
       release 1.6's that gain or lose a pin, the spares' tie nets, clock
       leaves, scan enable and chain links among them
     - 123
   * - held nets released on Metal1 to Metal3 where a spare pin is covered
       by another net's Metal2, as release 1.5 needed (20 at 42 spares)
     - about 20
   * - neighbours that the detailed router moves aside
     - 0, since every other net is held as it was
   * - total
     - about 143, and the ceiling is 150

.. list-table::
   :header-rows: 1

   * - Item
     - Names
   * - Levels
     - doune_fbc4_eco (release 1.8, on release 1.6's routed doune_fbc4, four
       fbc_lane_lp as released), with all earlier levels as released
   * - Sources
     - release 1.6's series (the locked patches of eco/, doune_fbc3/,
       doune_fbc3_eco/ and doune_fbc4/) and the ECO's own rtl.patch,
       tb.patch and model.patch in doune_fbc4_eco/
   * - Registers
     - IRQ_PENDING bit 5 UPDATE_LATE, IRQ_ENABLE bit 5
   * - Clocks, modes
     - as doune_fbc4, clk at 8.50 ns in func
   * - ECO figures
     - cells_added, cells_removed and cells_moved at most 0, nets_rerouted
       at most 150, Metal1 to Metal3 and Via1 and Via2 alone

SPI access handshake
--------------------

In the parts released before 1.10 the SPI port flips its request toggle and
overwrites the held command, address and data at every access bit, and the
register file takes an access when the synchronized toggle changes. Nothing
comes back. While CLK runs the next request is always hundreds of
nanoseconds away, but while CLK is stopped two frames flip the toggle twice
and neither access is made, an odd number makes one access with the last
frame's fields, and a read made in the stop shifts out rdata as it stood,
which is the previous read's value.

The fix is the acknowledge that the architecture plans. The register file
copies the access's toggle into ack_toggle in the cycle in which the write
is made or rdata is written, the fourth CLK edge after the access bit. The
SPI port synchronizes it on SCK (u_spi.u_ack_sync, cleared by RST_N alone)
and holds an access as pending while req_toggle and the synchronized
acknowledge differ. At the edge that samples bit 24 a frame that finds an
access pending is refused. It makes no request, and MISO shows BUSY in bit
23. A read taken at bit 24 whose acknowledge has not been seen by the edge
that samples bit 17 shows NO_DATA in bit 16, and rdata is loaded into the
shifter only when NO_DATA is low. So one access is held at a time, and the
held fields and rdata stay still from the request to the load that uses
them, with CLK running or stopped. The interface specification, section
Access handshake, gives what the host sees.

While CLK runs the acknowledge takes at most 5 CLK cycles. A read needs it
by the edge that samples bit 18, 6 SCK periods after bit 24, and the next
frame needs a write's by the edge that samples bit 26, at least the 200 ns
gap and 5 SCK periods after its bit 0, so BUSY and NO_DATA stay low at any
CLK period below 120 ns. The register file's
assertion checks that no request meets an unacknowledged access. It can only
see two requests that reach CLK a cycle apart, so the bench's test=spi_stop
checks the handshake at the pins: each frame's BUSY, NO_DATA and data
against the outcomes that the CLK edges since the last access bit allow, and
the registers read back once CLK runs. test=spi runs it after its own frames.

The change is spi_crossing/rtl.patch, with the bench in spi_crossing/tb.patch
(spi_crossing/tb_eco.patch on release 1.1's bench, whose context differs).
One RTL patch applies to every part's series. The crossing waivers, with
reasons that hold across a CLK stop, are in signoff/spi_handshake.toml.

Parts revised with the handshake
--------------------------------

Each part in the field is revised by building it in full from its
release's series with the handshake on top, so that its layout is made once
with every fix in the RTL. Pads, pins, floorplan scripts, macro arrangement,
spare plan, lanes, modes, limits and flow settings stay those of the
release it replaces, but for the route settings below, and the released
parts are built from their release commits.

.. list-table::
   :header-rows: 1

   * - Release
     - Part
     - Series
     - Replaces
   * - 1.10
     - doune_fbc4, four fbc_lane_lp
     - release 1.6's, release 1.8's update deadline guard
       (doune_fbc4_eco/ patches) and the handshake
     - 1.6 and its metal-only ECO 1.8
   * - 1.12
     - doune_fbc3, three fbc_lane_lp, with spare cells
     - release 1.4's, release 1.5's CLIPPED (doune_fbc3_eco/ patches) and
       the handshake
     - 1.4 and its metal-only ECO 1.5
   * - 1.13
     - doune_fbc, two fbc_lane
     - the frozen RTL, release 1.1's automatic restart and pacing (eco/
       patches) and the handshake
     - 1.0 and its functional ECO 1.1
   * - 1.11
     - doune_fbc4_133, four fbc_lane_133
     - release 1.7's (release 1.6's and the grade's doune_fbc4_133/
       patches) and the handshake
     - 1.7

Release 1.10's guard late update runs are an extra bench of its sign-off
run and run again on its routed netlist (make fbc4-gatesim-late), as they
did for release 1.8. Release 1.13 has no spare cells, as release 1.0 had
none, and its bus plan adds the restart's buses (flow/chip/bus_plan_restart.toml).
Release 1.11 keeps release 1.7's lane fbc_lane_133 as it was signed off,
since the handshake changes only the chip's own units.

Two revisions take route settings that their releases did not have. Both
are off by default, so the route stage of the other parts runs as before.
Release 1.10 keeps a slew margin of 10% in the route stage's design repair,
and releases 1.10 and 1.11 repeat the clock tree stage's scan-mode hold
repair on the global routes, since detailed routing took the last 5 to 7 ps
from a scan path between the rx_clk and clk registers. Release 1.11 also
times its global routes with the wire capacitance that extraction gives
(flow/chip/layer_rc.tcl): 0.113 fF/um on Metal1 and 0.134 on Metal5, where
the platform's values are zero and 0.086. The global router runs some long
nets on Metal1 along the core's north edge, and the detailed router moves
them to Metal5, so with the platform's values repair sees a third of those
nets' load. The values are a least-squares fit of 11,859 routed nets of
releases 1.10, 1.12 and 1.13 to their extraction (scripts/layer_rc_fit.py),
which put Metal2 to Metal4 and TopMetal1 within 15% of the platform's own.

Parts revised for the core ring's spacing
-----------------------------------------

Releases 1.0 to 1.13 draw the core ring's VDD and VSS rings 12 um wide and
4.0 um apart on both layers. Their north and south sides, on TopMetal2, run
the core's whole width side by side, and so break the kit's rule TM2.bR (at
least 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more
than 50.0 um) in two places a chip. The sign-off command's DRC passes them,
because the kit's deck holds TopMetal2 against the wide part of itself, and
the copy of each ring shields the other ring from the check.

Each part is revised by building it in full from the series of the release
that it replaces, with the ring's TopMetal2 sides 11 um wide and 5.0 um
apart (section Power). Their outer edges stay where they were, so the
TopMetal1 straps keep their ends, the TopMetal1 ring and every shape on the
layers that signals use stay as they were, and placement and routing follow
as before. The TopMetal1 to TopMetal2 via arrays on those sides lose a row,
the VDD supply pad links on TopMetal2 end 1 um sooner, at the narrower
ring's inner edge, and the VSS supply pad links keep their TopMetal1 strips, with their
TopVia2 arrays on the north side 1 um further from the core, inside the
ring. Everything else stays that release's: RTL, lanes, pads, pins,
floorplan, macro arrangement, spare plan, grid straps, modes, limits and
flow settings.

.. list-table::
   :header-rows: 1

   * - Release
     - Part
     - Replaces
   * - 1.14
     - doune_fbc4, four fbc_lane_lp
     - 1.10
   * - 1.15
     - doune_fbc4_133, four fbc_lane_133
     - 1.11
   * - 1.16
     - doune_fbc3, three fbc_lane_lp, with spare cells
     - 1.12
   * - 1.17
     - doune_fbc, two fbc_lane
     - 1.13

An own check among each chip's own checks, make wide-space, holds the chip's
GDS to the rule: every TopMetal2 edge against the parts of TopMetal2 wider
than 5.0 um, without shielding, with the rule's values from the kit's rule
table, and outside inductor markers. Its cases (make wide-space-bad) give a
miss for two 12 um lines 4 um apart, for a run of 51 um and for a wide line
beside a narrow one, and none for 5 um, for a run of exactly 50 um, for two
lines of exactly 5.0 um and under an inductor marker. The lanes have no
TopMetal2. The 10 MHz part, in development, shares the chip's grid script
and so takes the same ring from its next build. Its figures of the ac44aa7
work build were made with the rings 4.0 um apart.

10 MHz profile derivative
-------------------------

doune_fbc10 (release 1.9) is the four-lane part for the WiMAX 10 MHz
profile: 11.2 MSps, a 1024-point FFT and a 128-sample prefix, so symbols of
1,152 samples (102.9 us). It keeps doune_fbc4's 64 taps at lags 4 to 67,
which now span 5.7 us of echo, and doune_fbc4's pads, pins, pin sides,
modes, scan chains, uncertainty, output loads, IR split and SPI, with CLK at
117.6 MHz (8.50 ns) from its pad. Samples still leave TX_D exactly four
RX_CLK periods after their capture. The function is release 1.8's, with the
update deadline guard and UPDATE_LATE built by synthesis, and the derivative's
own patches in doune_fbc10/ on top of release 1.8's series (make
fbc10-sources). The lane is a new hardened partition, fbc_lane10, with two
complex multipliers and spare cells of its own. Every released level stays
buildable as released.

Doubling the sample rate halves every per-sample budget, so most of this
section is schedules. At the fastest RX_CLK of 85.0 ns a sample period is 10
CLK cycles, and two receive FIFO reads can come 9 cycles apart with a cycle
of synchronizer jitter. Every per-sample schedule below is built for 9
cycles between reads, and the per-symbol figures are given at 9 cycles a
sample as a bound and at 10 as the sustained rate.

.. list-table::
   :header-rows: 1

   * - Item
     - doune_fbc4 and its ECO
     - doune_fbc10
   * - Sample rate, FFT, prefix, symbol
     - 5.6 MSps, 512, 64, 576
     - 11.2 MSps, 1024, 128, 1,152
   * - RX_CLK fastest, nominal, slowest
     - 170.0, 178.6, 188.0 ns
     - 85.0, 89.29, 94.0 ns
   * - CLK cycles a sample at the fastest RX_CLK
     - 20, 19 between reads
     - 10, 9 between reads
   * - Positions (pos, pred, sym_pos)
     - 10 bits, 0 to 575
     - 11 bits, 0 to 1,151 (POS_W = 11)
   * - Moving sum P, metric M
     - 38 + 38 bits, 39 bits
     - 39 + 39 bits, 40 bits (METRIC_W = 40)
   * - Residual SRAM, product window
     - 512 words, 64 words
     - 1,024 words in two banks, 128 words
   * - Capture region, accumulator
     - 127 words, one 64x64
     - 191 words, two 2-port 64x32
   * - Swap position, capture start
     - sym_pos 572, 513
     - sym_pos 1,148, 1,089

The formats of section Formats hold, except that P has 39 bits a part and M
40, since the window sums 128 products of 32 bits, and that the transmit and
residual mismatches of the estimator have 13 bits a part.

Transmit FIFO deadline
~~~~~~~~~~~~~~~~~~~~~~

The slot of sample n must be in the transmit FIFO when its written count
passes the synchronizer ahead of the check and read at F(n+3). In release
1.8 both synchronizer stages are on rising edges, so the write must land
before R(n+2), one period after the receive FIFO write at R(n+1). At 10
cycles a period the budget of section Schedules and budgets fills that
period exactly: 4 cycles for the receive pointer synchronizer and read, and
6 for the cancel path and its slot write, with nothing left for the
crossing's wire or for any station.

doune_fbc10 therefore takes the first stage of the written count's
synchronizer on the falling edge of rx_clk (rx_clk_n) and the second on the
rising edge. The check and read stay at F(n+3), so the count must reach the
first stage by F(n+2), 1.5 periods (15 cycles) after R(n+1). fbc_tx_fifo
today sends wr_gray through fbc_sync on rx_clk, and rd_ok is formed from the
second stage and rd_count (rx_clk_n) between R(n+3) and F(n+3). Only the
first stage's clock changes. The synchronizer is still two flops with
nothing between them, the second stage now has half a period (42.5 ns) to
settle, and rx_clk_n belongs to rx_clk's domain for the crossing check, as
the read count already does. In test mode both stages are on clk, as every
rx_clk and rx_clk_n register is.

Sample n, at the fastest RX_CLK, with times from R(n):

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Edge or cycle
     - Step
   * - 0
     - R(n)
     - I captured
   * - 42.5
     - F(n)
     - Q captured
   * - 85.0
     - R(n+1)
     - written into the receive FIFO, its write pointer moves
   * - 119.0 at the latest
     - 4 cycles later
     - in the receive FIFO output register
   * - 144.5 to 153.0 in the RTL, 170.0 by the budget
     - 5 cycles after the read (6 budgeted)
     - slot written and the written count moved
   * - 170.0
     - R(n+2)
     - a rising-edge first stage could miss it here
   * - 212.5
     - F(n+2)
     - first stage takes the count
   * - 255.0
     - R(n+3)
     - second stage
   * - 297.5
     - F(n+3)
     - slot n checked and read, I launched
   * - 340.0, 382.5
     - R(n+4), F(n+4)
     - TX_CLK edges for I and Q, four periods after capture

The receive FIFO output register loads two cycles after the first stage of
its pointer synchronizer takes the new write pointer, and the RTL's cancel
path reaches the slot 5 cycles after that (fetch, subtract and clip, gain,
round and clip, slot). In the RTL the first stage takes the pointer at the
first CLK edge after R(n+1), so the slot is written 7 cycles after that
edge, 144.5 to 153.0 ns after R(n). Measured on the RTL in the testbench's
phase case, whose CLK of 9.44 ns sweeps that edge across the whole cycle,
every slot is written 7.00 to 8.00 cycles after the receive FIFO write. A
pointer that changes too close to the edge can be taken one edge later in
silicon, which puts the slot at 161.5 ns at the latest, and the budget's 4
cycles for the synchronizer and read include that cycle. The budget's 10
cycles end at 170.0 ns. From there to F(n+2) are 42.5 ns, 5 cycles. The
constraints bound the count's crossing at one CLK period, so 4 cycles (34
ns) remain at 117.6 MHz. The part must also work at the lowest CLK of
section Update deadline guard at 10 MHz, 105.9 MHz (9.44 ns), where the
budget's 10 cycles end at 179.4 ns and the crossing at 188.9 ns, 23.6 ns
before F(n+2). A layout may therefore add at most 2 stations on the cancel
path or the transmit side. A count never reaches the first stage as early as
F(n+1) (127.5 ns), and if it did the reader would still take slot n only at
F(n+3), because it reads the slots in order by its own count.

So the pin-to-pin latency stays exactly four periods, and a sample is late
only when its slot is written after F(n+2) less the crossing.

Lane sweep
~~~~~~~~~~

fbc_lane10 has fbc_lane_lp's ports (``smp_``, ``sum_`` and ``coef_``, with the bank tag),
its SRAM map (banks in words 0 to 31, the packed copy in words 32 to 47,
two taps a word), its clear of 48 words after reset, its swap at a sweep
boundary and its 24-bit sum cascade. It differs in the sweep. Each cycle of
a sweep reads one packed word of its bank, and two complex multipliers take
taps 2i and 2i+1 from word i, so the 16 taps are read in 8 cycles. Each
multiplier forms the product of fbc_lane_lp exactly, and the accumulate
stage adds both products, so the contribution ``A >>> 11`` is unchanged.

With the sample valid at the lane's input registers in cycle v and the shift
at the edge that ends cycle v + 1 (edge V):

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
     - Edge
   * - smp_in_valid, input registers load
     - v
     - V - 1
   * - in_valid, delay line shifts, sweep starts
     - v + 1
     - V
   * - smp_out_valid to the next lane
     - v + 2
     -
   * - SRAM reads of packed words 0 to 7
     - v + 2 to v + 9
     - V + 1 to V + 8
   * - read word and taps 2i, 2i + 1 registered
     - v + 3 to v + 10
     - V + 2 to V + 9
   * - two products registered
     - v + 4 to v + 11
     -
   * - accumulate both products
     - v + 5 to v + 12
     -
   * - accum_done, contribution loads
     - v + 13
     -

Tap 15 is taken at V + 9. The next shift moves the delay line at the edge
that ends its own cycle v + 1, so a shift 9 cycles after the last one moves
it at V + 9, and tap 15 still takes its old value there. A shift 8 cycles
after the last would move it at V + 8 and start its reads while word 7 is
still needed. The least shift spacing is therefore 9 cycles, both for the
taps and for the SRAM port, and the lane's own assertion holds shifts at
least 9 cycles apart (SHIFT_GAP = 9).

A sample period of S cycles between shifts leaves S - 8 free SRAM cycles
after each sweep, 1 at 9 cycles, 2 at 10 and 3 at 11. The coefficient port
is served only in those cycles. A read takes one free cycle and answers two
cycles later, as in fbc_lane_lp. A write takes two free cycles, the full
word and then its masked packed half, and answers two cycles after the
packed half. Since the 8 sweep reads come back to back, the packed half of
a write served in the last free cycle of a period waits for the first free
cycle of the next. The estimator keeps one request outstanding for each
lane. An answer is seen 3 cycles after the free cycle that served it, and a
request raised within 5 cycles of the answer is registered by the lane in
time for the next free cycle, 9 or more cycles on. The estimator must meet
that, so that no free cycle is lost:

.. list-table:: Port cycles a lane, at the fastest RX_CLK
   :header-rows: 1

   * - Cycles between shifts
     - Free port cycles a period
     - Read
     - Write
   * - 9
     - 1
     - 1 sample period
     - 2 sample periods
   * - 10
     - 2
     - 1 sample period
     - 1 sample period
   * - 11
     - 3
     - 1 sample period
     - 1 sample period

A coefficient access therefore waits at most two sweeps (about 18 cycles)
and never delays a sweep. A readback answers within about 30 cycles of its
COEF_SELECT write reaching the estimator, well under the 1 us of
STATUS.COEF_BUSY.

Sum cascade and the estimate queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cascade keeps fbc_lane_lp's two cycles a lane: a lane adds its
contribution in the first cycle in which a contribution is pending and its
registered sum input is valid, and drives sum_out_valid in the next. Lane k
sees its sample in cycle v = 2k after the cancel path's t_valid (cycle 0).
The chip raises the last lane's sum_in_valid in the cycle of that lane's
accum_done, as doune_fbc4 does, which is now 11 cycles after the sample
leaves the last lane.

.. list-table::
   :header-rows: 1

   * - Lane
     - accum_done
     - sum_add
     - sum_out_valid
   * - 3
     - 19
     - 20
     - 21
   * - 2
     - 17
     - 22
     - 23
   * - 1
     - 15
     - 24
     - 25
   * - 0
     - 13
     - 26
     - 27

Lane 0's sum for index m + 4 is valid in cycle 27 after t_valid of sample m
and enters the estimate queue at the end of that cycle. Sample m was read in
cycle -4, so sample m + 4 finds its estimate if it is read 32 or more cycles
after sample m. Four reads are at least 39 cycles apart at the fastest
RX_CLK (four periods of 10 cycles less one of jitter), and 36 after a
backlog that read pacing spaces by 9 cycles, which leaves 7 and 4 cycles.

The cascade has one hazard that fbc_lane_lp never met. Lane 0 holds its
contribution from cycle 14 until it adds it in cycle 26, 13 cycles, while
its next accum_done comes 9 cycles after the last, in cycle 22. Lane 1 waits
from 16 to 24 and meets its next accum_done in cycle 24. With
fbc_lane_lp's single contribution register, lanes 0 and 1 would overwrite a
contribution before adding it (the sum_order assertion), and a single
register only works with shifts 14 or more cycles apart. fbc_lane10
therefore holds two contributions: an accum_done that finds one pending
loads the second, and each sum_add takes the older. Lane 0 waits 13 cycles
at most, under two shift spacings of 9, so two are always enough, and lanes
2 and 3 never use the second. Its assertion holds that no accum_done finds
both full. The last lane's sum valid pulse in fbc_core must likewise survive
a new sample leaving the last lane before the previous pulse (the next
sample leaves at cycle 17, the pulse is due at cycle 19), as tail_late does.

Four lanes of contributions of at most 2^20 stay within 2^22, so the 24-bit
sums still need no saturation.

Symbol timing
~~~~~~~~~~~~~

For residual sample n:

* ``old[n] = r16[n-1024]``, read from address n mod 1024 of the residual
  memory, or zero for n below 1024, and r16[n] is then written there.
* ``p[n] = r16[n] * conj(old[n])``, 32 bits a part as before.
* p[n-128] is read from address n mod 128 of the window, or zero for n
  below 128, and p[n] is written there.
* ``P[n] = P[n-1] + p[n] - p[n-128]`` and ``M[n] = |P.i[n]| + |P.q[n]|``.

The peak marks the last sample of a symbol as before. pos[n] = n mod 1152,
a peak counts if M is at least PEAK_MIN * 65,536, and the distance between
positions a and b is ``min(abs(a - b), 1152 - abs(a - b))``. Acquisition
searches end at pos 1,151, and lock takes ACQ_AGREEMENTS = 2 agreements
within ACQ_TOLERANCE = 2. A tracking search ends at the first sample whose
pos is (pred + 576) mod 1152 and that comes more than 576 samples after the
previous end, the peak's offset is ``((pk - pred + 576) mod 1152) - 576``, a
hit lies within TRACK_TOLERANCE = 8, the offset sum moves pred at +-8
(TRACK_STEP_SUM) and the fourth miss in a row (TRACK_MISSES) releases lock.
While locked, ``sym_pos[n] = (pos[n] - pred - 1) mod 1152``. For example,
with a prefix at samples 2,000 to 2,127 and its copy at 3,024 to 3,151, the
peak is at 3,151 (pos 847), pred = 847, the tracking search ends at pos 271
and sample 3,152 has sym_pos 0.

The residual memory is two RM_IHPSG13_1P_512x32 banks. Address bit 9
chooses the bank, and each access enables only the bank that holds its
address. Each bank's read data goes straight into a register at its own
pins, and a 2:1 select after those registers passes the bank that was
read. No path is multicycle. The window is one
RM_IHPSG13_1P_256x64 of which words 0 to 127 are used.

In doune_fbc4 symbol timing loads its outputs for the next sample 15 cycles
after r_valid, which the 17-cycle read pacing covers. At 9 cycles between
samples the cancel path's output stage reads sym_pos_next and locked for
sample n + 1 in cycle 8 after sample n's r_valid, so the state for n + 1,
which depends on the search that sample n may end, must be loaded at the
latest at the edge that ends cycle 7. So the memories are read a sample
ahead: after its own writes, sample n reads old[n+1] and p[n+1-128] into
registers, and sample n + 1 starts its products in its first stage. The
pipeline is 7 stages, each loading at the edge that ends its cycle:

.. list-table::
   :header-rows: 1

   * - Stage (cycles after r_valid)
     - Work
     - SRAM access
   * - 1
     - the eight 16 x 8 halves of the four cross products, from r16[n] and
       old[n]
     - residual write of r16[n] at n mod 1024
   * - 2
     - p[n] from the halves
     - residual read of old[n+1] at (n+1) mod 1024, and its bank registered
   * - 3
     - P[n] from P[n-1], p[n] and p[n-128]
     - window write of p[n] at n mod 128, and the residual word into the
       register at its bank's pins
   * - 4
     - M[n], and the bank select of old[n+1] into its register
     - window read of p[n+1-128] at (n+1) mod 128
   * - 5
     - M[n] against PEAK_MIN, and each 20-bit half of M[n] against the same
       half of the search's best
     - the window word into the register at its pins
   * - 6
     - the halves joined into the comparison with the best, the peak
       chosen, best so far, and at a search end lock, agreements, misses,
       offset and pred
     -
   * - 7
     - pos, the outputs for n + 1, and p[n+1-128] from the window word, or
       zero before the window is full
     -

Each cross product is formed as two 16 x 8 halves, on old's unsigned low
byte and its signed high byte, as in release 1.8, because a whole 16 x 16
product missed 8.5 ns by 0.55 ns once placed, and the halves are added in
stage 2. The comparison of the 40-bit metric with the best is split over
stages 5 and 6 for the same reason, since as one compare and choice in
stage 5 it missed 8.5 ns by up to 2.83 ns at placement, with the search and
the metric placed apart. Both memories' read data go straight into registers at their
pins, and the zero for a word not yet written is chosen after them, in
stage 4 for the residual and in stage 7 for the window. Each memory makes
its two accesses a sample in adjacent stages, the residual in stages 1 and
2 and the window in stages 3 and 4, so samples 9 cycles apart never meet on
a port, and the module's own assertion holds r_valid at least 9 cycles
apart. Neither memory feeds the metric before it has been written since
reset, as before.

Estimator
~~~~~~~~~

For a prefix at sym_pos 0 to 127, ``e[n] = r12[n] - r12[n+1024]`` and
``u[m] = t[m] - t[m+1024]``, and for d = 4 to 67

``C[d] = sum over n = 0 to 127 of e[n] * conj(u[n-d])``.

Capture
    Capture buffers A and B are one RM_IHPSG13_1P_256x64 each, used ping-pong
    as before, each with one region of 191 words (128 + 16 LANES - 1). The
    word written for sample n pairs t[n-4] with r12[n], in bits 47:36 t.i,
    35:24 t.q, 23:12 r.i and 11:0 r.q. A capture writes the samples with
    sym_pos 1,089 of the previous symbol to 127 at address
    ``a = (sym_pos - 1089) mod 1152``, so addresses 0 to 190. In the tail,
    sym_pos 961 to 1,151, each sample reads word a = sym_pos - 961 back and
    writes the mismatch in its place, 13 bits a part: ``u = t_word - t[n-4]``
    in bits 51:39 (u.i) and 38:26 (u.q), ``e = r_word - r12[n]`` in bits
    25:13 (e.i) and 12:0 (e.q). Since the tail sample at sym_pos s + 1024
    uses the address of the prefix sample at s, word a then holds e[a - 63]
    and u[a - 67], counted from the prefix's first sample. The MAC never
    reads the tail and never forms a difference.

    A capture starts at sym_pos 1,089 while locked with CANCEL_EN and
    ADAPT_EN set, in the buffer after the one that the last start chose, and
    is abandoned if lock is lost, pred changes or an enable is cleared at
    any sample up to its last tail word. A start that finds its buffer full
    and waiting is skipped, and when both are full A goes first, as in
    release 1.8. The capture of one symbol's tail (sym_pos 1,089 to 1,151)
    runs beside the next capture's first 63 words, in the other buffer.

MAC
    Once the last tail word is written, for n = 0 to 127 and, inside it,
    k = 0 to 63 (d = 4 + k), one product a cycle: read capture word
    n + 63 - k, which holds u[n - d]. The first read of each n (k = 0, word
    n + 63) also holds e[n], which is kept in a register for that n's 64
    products. ``C[k].i += e.i*u.i + e.q*u.q`` and
    ``C[k].q += e.q*u.i - e.i*u.q``, each product exact, each sum clipped to
    32 bits after every addition, and n = 0 writes without reading. The MAC
    starts 6 cycles after the sample at sym_pos 1,151 leaves the cancel path,
    once that sample's tail word is written, and issues its 8,192 products
    in as many cycles. Each product passes the capture word at the pins,
    e and u, the half products, the product pair and the sum, so the last
    sum is written 6 cycles after the last issue, 8,204 cycles after that
    sample. Each of the four products (e.i*u.i, e.q*u.q, e.q*u.i and
    e.i*u.q) is formed as two halves, e times the unsigned low 7 bits of u
    and e times its signed high 6 bits, and the product pair adds the eight
    halves, since a whole 13 x 13 product in one stage missed 8.5 ns by
    0.64 ns at placement.

Accumulator
    Two RM_IHPSG13_2P_64x32_c2 behind one wrapper, fbc_sram_2p_64x64, hold
    C.i (bits 63:32 of the wrapper's word) and C.q. Port A reads word k
    three cycles after its product is issued, beside the half products,
    and port B writes the new sum to word k three cycles after that read, in
    step. A word is read again only 64 products later, so the two ports
    never meet on a word, which the macro's own logic would not resolve.
    Both A_DLY and B_DLY are tied high, and port A's data goes straight into
    a register at its pins.

Update
    For tap j = 0 to 15, the estimator reads word j of the active bank from
    all four lanes (requests to lanes 0 to 3 in successive cycles on the
    shared bus, each lane holding its own request), then writes
    ``w_new = sat_24(w + (C[16 l + j] >>> mu))`` to word j of the other bank
    of lane l, the same way. A lane's write is issued as soon as that lane's
    read has answered, without waiting for the other lanes, so each lane
    moves through its 16 taps at its own pace, three port cycles a tap.
    When tap 15 of every lane is written, a swap is pending. Readback
    requests go ahead of update accesses, as before.

Swap
    The bank tag flips with the first locked transmit sample at sym_pos
    1,148 (SYMBOL_LEN - FIRST_LAG) while a swap is pending. Its sweep serves
    index n + 4, the next prefix's first sample.

Release 1.8's guard stays: no MAC starts while a MAC or update runs or a
swap is pending, and UPDATE_LATE is set when a locked sample at sym_pos
1,148 finds a MAC or update running or a capture buffer full.

Schedules at 10 MHz
~~~~~~~~~~~~~~~~~~~

Per sample, at 9 cycles between receive FIFO reads:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Receive pointer synchronizer and FIFO read
     - 4
   * - Cancel path to the transmit FIFO slot
     - 6 at most (5 in the RTL)
   * - Slot write to the count's first stage at F(n+2)
     - 5, one of them the crossing's bound, so 4 for stations at 117.6 MHz
       and 2 at 105.9 MHz, which is the limit
   * - Lane sweep after the shift, 8 reads
     - 8, leaving 1 free port cycle (2 at 10 cycles a sample)
   * - Sum cascade, 2 cycles a lane, to lane 0's sum
     - 27 after t_valid, so sample m + 4 needs 32 cycles after sample m's
       read and comes 36 or more
   * - Symbol timing, outputs for the next sample
     - 7 stages, two accesses of each memory
   * - Capture, prefix region
     - one write
   * - Capture, tail region
     - a read and a write of the same word

Per symbol, from the last tail word (sym_pos 1,151):

.. list-table::
   :header-rows: 1

   * - Step
     - At 9 cycles a sample
     - At 10 cycles a sample
   * - MAC, 8,204 cycles
     - 912 samples
     - 821 samples
   * - Update, 16 taps of 3 port cycles a lane
     - 48 sample periods (1 free cycle a period)
     - 32 sample periods (2 free cycles a period)
   * - Swap position, 1,149 samples later (sym_pos 1,148)
     - 189 samples to spare
     - 296 samples to spare
   * - In operation, less 2 for readbacks and 5 for a CLK stop that read
       pacing recovers
     - 182 samples to spare
     - 289 samples to spare
   * - Buffer free, 1,090 samples after its last tail word (sym_pos 1,089 of
       the next symbol)
     - 178 samples to spare
     - 269 samples to spare

These figures rest on the MAC's 8,204 cycles (section Estimator), on an
update that uses every free port cycle of its lanes, and on samples exactly
9 or 10 cycles apart. Measured on the RTL, the testbench's phase case (CLK
9.44 ns, 9.004 cycles a sample) ends each update 189 samples before its swap
position (190 in one symbol), and its workload case (8.50 ns, 10 cycles)
296. The update takes 48.9 and 32.7 sample periods there from the last sum,
its start and end included, and 33.1 with a readback. At least 58 samples
(5% of a symbol) must be left before the swap position, so the MAC and
update meet their deadline with three times that at the bound. Sustained
reads 9 cycles apart cannot happen, since the fastest RX_CLK averages 10.0
cycles, so the 10-cycle column is what the monitor of a limit run should
measure. A readback takes one port cycle from the lane it reads, and 10 MHz
SPI frames allow one readback every 3.4 us, 40 samples, so at most two fall
in an update of 48 sample periods. A CLK stop that read pacing recovers
holds back at most 5 samples (section Recovery at 10 MHz), in which the MAC
and update get no cycles. The round overhead of the update (the accumulator
read and the new weight ahead of each write) lies inside the 5 cycles of
turnaround of section Lane sweep and costs no port cycle.

The sums of the MAC need the clip of section Estimator. A mismatch of 13
bits is at most 4,095 in magnitude, so a product pair reaches 2^25, and 128
of them can pass 2^31.

Update deadline guard at 10 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With c CLK cycles a sample, the MAC and update take 8,204 / c + U of the
1,149 samples before the swap position, where U is the update's sample
periods. At one free port cycle a sample U is at most 48, so the estimator
alone would keep an update every symbol down to
8,204 / (1,149 - 48) = 7.45 cycles a sample, 87.7 MHz at 85.0 ns. That
figure lies below the per-sample floor. The lanes accept shifts 9 cycles
apart and no closer, read pacing holds reads 9 cycles apart (READ_GAP), and
symbol timing's 7 stages need the same 9, so the part works only at 9 or
more cycles a sample, CLK at 105.9 MHz (9.44 ns) or faster at the fastest
RX_CLK, 100.8 MHz at the nominal 89.29 ns. Below 9 cycles a lane has no
free port cycle at all, and read pacing falls behind RX_CLK, so samples are
late or dropped and restarts release lock, before the update could run out
of time.

At the floor the MAC and update end 189 samples before the swap position,
182 in operation. A capture buffer is then never full at a swap position,
because the next capture ends at sym_pos 1,151, three samples after it. So
with readbacks at the SPI's rate and CLK stops that read pacing recovers,
UPDATE_LATE cannot be set at any CLK that the per-sample schedule carries,
and the guard of release 1.8 stays in the RTL only as the protection that
it is. The taps step every symbol at every CLK from 105.9 to 117.6 MHz at
the fastest RX_CLK. No bench run can set UPDATE_LATE by CLK alone, and the
late-update cases of release 1.8 have no counterpart at this profile.

Memories at 10 MHz
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Kit macro
     - Size (um)
     - Words used
     - Clock-to-output (ns)
     - Left of 8.50 ns (ns)
   * - lane k coefficients, in fbc_lane10
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 48 of 64
     - 5.15
     - 2.52
   * - residual banks 0 and 1
     - RM_IHPSG13_1P_512x32_c2_bm_bist, two
     - 416.64 x 191.34 each
     - 512 each
     - 6.38
     - 1.22
   * - product window
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 128 of 256
     - 5.15
     - 2.52
   * - capture A and B
     - RM_IHPSG13_1P_256x64_c2_bm_bist, two
     - 784.48 x 118.78 each
     - 191 of 256, 52 of 64 bits
     - 5.15
     - 2.52
   * - accumulator, C.i and C.q
     - RM_IHPSG13_2P_64x32_c2, two
     - 702.83 x 74.87 each
     - 64 each
     - 5.21
     - 2.45

The clock-to-output figures are the first entries of the kit's slow-corner
Liberty (1.08 V, 125 C), and the last column takes off the 5% derate, the
setup uncertainty of 0.255 ns and 0.32 ns of register setup (the figure that
the timing reports of the 7.50 ns grade give for these read registers). At
the clock slew of the routed chips (about 0.19 ns) and their 4 to 10 fF
each figure is 0.05 to 0.08 ns longer. The sizes are the kit's LEF, and
every macro has its signal pins along one long edge on Metal2.

A single RM_IHPSG13_1P_1024x32 (416.64 x 336.46 um) would hold the residual
in one macro, but its clock-to-output is 7.25 ns, which leaves 0.31 ns of
the period for clock skew and wire, and 0.24 ns at the routed clock slew.
The two 512-word banks leave 1.22 ns, the residual read's figure of
doune_fbc4, and cost one 2:1 select after the read registers. We use the
banks.

The chip holds seven SRAMs and the four lanes one each, eleven in all. Every
SRAM output goes straight into a register at its pins, both residual banks,
the window and the accumulator's port A included, and no SRAM is clocked
later than its read registers or more than 0.4 ns ahead of them (section
Registers at the SRAM pins and TX_D at four lanes). The 2-port macro has no
bit mask and no BIST port, and its wrapper ties A_DLY and B_DLY high. The
1-port macros keep their bit masks open, except for the lane's packed
writes, as before.

Converter timing at 10 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

RX_D changes 5 to 20 ns after each RX_CLK edge and is taken at the next
edge, 42.5 ns later at the fastest RX_CLK, so it keeps 22.5 ns of setup less
the difference between its pad path and the RX_CLK insertion to the capture
registers. In doune_fbc4 that difference was 0.48 ns in RX_D's favour (45.23
ns of setup slack against 45 ns), so about 22.7 ns is expected. Hold does
not depend on the period, and the minimum input delay stays 5 ns, so the
hold slack stays doune_fbc4's, 2.48 ns at the slow corner and 3.91 ns at the
fast one (its sign-off timing in the clean make signoff of release 1.8).

TX_D must change between 5 and 22.5 ns after each TX_CLK edge at the pins,
at every corner, into 10 pF. With the setup and hold uncertainty that is
5.05 to 22.245 ns. The change at the pins is the launch register's clock
against TX_CLK at its pin, the register, the DDR XOR, the fbc_delay chain
and the pad. doune_fbc4's routed chip gives these windows
(its timing check in the clean make signoff of release 1.8, earliest and
latest change after the edge, derates included):

.. list-table::
   :header-rows: 1

   * - Corner
     - TX_D[11:4] (ns)
     - TX_D[3:0] (ns)
     - Required at doune_fbc10 (ns)
   * - slow, 1.08 V, 125 C
     - 15.3 to 20.5
     - 19.6 to 24.2
     - 5.05 to 22.245
   * - typical, 1.20 V, 25 C
     - 9.7 to 12.7
     - 12.3 to 15.0
     - 5.05 to 22.245
   * - fast, 1.32 V, -40 C
     - 6.4 to 8.6
     - 8.1 to 10.1
     - 5.05 to 22.245

A delay stage takes 0.63 ns late at the slow corner and 0.24 ns early at the
fast one in that layout. Bits 11 to 4 carry nothing but the chain between
the XOR and the pad, and with doune_fbc4's 28 stages they fit with 1.72 ns
of setup at the slow corner and 1.33 ns of hold at the fast one, so a routed
chip takes from 23 to 30 stages.

Timing before the clock tree is built allows fewer. Synthesis and placement
take TX_CLK as an ideal clock at its pin, without the 4.46 ns of its own
output pad, while the TX_D path carries its pad, so launch register, XOR,
chain and pad must fit in 22.245 ns at the slow corner. With 28 stages
they arrived at 24.47 ns at synthesis and missed by 1.10 ns at placement.
A stage takes 0.68 ns at synthesis, whose late derate is 1.10, so 24
stages are the most that meet there, and doune_fbc10's fbc_delay has 24.
From the windows above, the routed chip then keeps about 4.3 ns of setup at
the slow corner and 0.4 ns of hold at the fast one on bits 11 to 4, and
the multiplexers of bits 3 to 0 move their window about 0.3 ns later.

Bits 3 to 0 in doune_fbc4 carry the scan output multiplexers and six more
delay cells that hold repair put between the XOR and the RTL's test
multiplexer. The flow closes the chain's nets to repair by walking back
from each pad, and that walk stops at the test multiplexer, so the nets in
front of it stayed open. The six cells add 3.7 ns at the slow corner, and
24.2 ns misses 22.245 ns. The
derivative's flow must therefore close the whole path from the DDR XOR to
the pad to repair, test multiplexers included, so that bits 3 to 0 differ
from the others only by their multiplexers (about 0.3 ns). The TX_D launch
registers stay within 250 um of their pad pins, as in doune_fbc4, and the
sign-off timing check holds the window of every bit at every corner.

The output delays in the locked limits (20 ns setup, -5 ns hold, both edges)
state the same window, and the cancel path's 6 cycles are 51 ns at 8.50 ns.
The latency is four periods, 340 ns at 85.0 ns and 357.2 ns at the nominal
89.29 ns.

Recovery at 10 MHz
~~~~~~~~~~~~~~~~~~

Read pacing
    READ_GAP falls from 17 to 9, the least spacing that the lanes, symbol
    timing and the estimator's tail accesses accept. Normal reads come 9 to
    11 cycles apart at the fastest RX_CLK and 10 to 12 at the slowest, so
    pacing never holds one back. The five-bit interval count is unchanged.

Hold
    The restart's hold must let every lane sum already under way reach the
    estimate queue while its pointers are held. A t_valid in the hold's
    first cycle gives its sum in cycle 27 of the hold, so 28 cycles would
    do. HOLD_CYCLES stays 64, which leaves 36 cycles and keeps the restart's
    count and its six-bit width as they are. The hold then lasts 6.4 RX_CLK
    periods at the fastest RX_CLK instead of 3.2. A hold of 32 cycles would
    shorten the bound below by about three periods but leave only 4 cycles
    over the lane sums, which a lane pipeline a stage or two longer than
    planned would take.

Quiet samples
    The lanes hold 16 LANES = 64 transmit samples from before the stop, and
    an estimate uses lags up to 67, so new samples 0 to 66 would need a zero
    estimate and the rule of 16 LANES + 4 = 68 samples holds as before,
    with its seven-bit count.

The bound of section Recovery after a CLK stop follows at 117.6 MHz and the
fastest RX_CLK, 10 cycles a sample, with CLK running again at time T. A
sample normally reaches its slot at most 9 cycles after it enters the
receive FIFO (161.5 ns after R(n), section Transmit FIFO deadline), and its
deadline is F(n+2) less the crossing, 14 cycles, so a sample may be read 5
cycles late and still be sent. The first waiting sample is read in cycle 3,
unless pacing, whose interval counts running cycles across the stop, holds
it back until 9 cycles after the last read before the stop, so in cycle 9 at
the latest. The j-th waiting sample is read at most 9 + 9 j cycles after T,
and with W waiting it is read up to 10 (W - 1) + 16 - j cycles late, since
pacing gains one cycle a sample. At W = 5 every sample from j = 51 on is on
time, and it is captured at most 46 RX_CLK periods after T. A restart holds
from cycle 3 to cycle 66, 561 ns or 6.6 periods after T. The rx_clk side
leaves reset on the second rising edge after that, new sample 0 is captured
on the third, at most 10 periods after T, and new sample 68 at most 78
periods after T. So from the sample captured 80 RX_CLK periods (16 LANES +
16) after CLK runs again, every sample leaves TX_D exactly four periods
after its capture with the reference model's value, the same count as
doune_fbc4 and half its time.

Pacing gains less at a lower CLK. With c cycles a sample it gains c - 9
cycles a sample, a sample may be read 1.5 c - 10 cycles late, and with five
waiting every sample from j = (3.5 c + 16) / (c - 9) on is on time. The bound
of 80 periods therefore holds with CLK at about 113 MHz (8.87 ns) or faster
at the fastest RX_CLK. At 9.00 ns (9.44 cycles a sample) pacing puts every
sample on time only from j = 111, captured 106 periods after T. At the lowest
CLK of 105.9 MHz pacing gains nothing, so a backlog of up to four samples,
which starts no restart, is never worked off, and every sample is sent as
zero until a restart or DP_RESET.

These bounds are derived, and no testbench case reaches them. Its stops
begin 5 ns before an RX_CLK edge, about 6.5 cycles after the last read, so
pacing holds no read back there. In its underrun case the waiting samples
are read in cycles 3 + 9 j after each stop that pacing recovers, and after
the five-edge stop with CLK at 9.00 ns every sample from j = 73 on is sent
on time, inside the bound of 111.

The hold ends 66 to 68 CLK cycles after CLK runs again. Where an RX_CLK
rising edge R(j) lies from 20 ns before the 66th cycle to 20 ns after the
68th, new sample 0 is captured at R(j+2) or R(j+3). That window is 57 ns of
the 85 ns period, so a testbench that checks where new sample 0 comes must
place its stops so that the hold ends at least 20 ns clear of every edge.

A stop recovered by pacing costs the tap update one sample of its margin
for each sample that waited, 5 at most, which the table of section Schedules
at 10 MHz takes off.

Registers at 10 MHz
~~~~~~~~~~~~~~~~~~~

The register map is doune_fbc4_eco's (release 1.8), with UPDATE_LATE at
IRQ_PENDING and IRQ_ENABLE bit 5, and the ID register unchanged (0xFBC1).
What differs:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - doune_fbc4_eco
     - doune_fbc10
   * - 0x08
     - LANES
     - reads 4
     - reads 4
   * - 0x09
     - SYMBOL_END
     - pred, bits 9:0, 0 to 575
     - pred, bits 10:0, 0 to 1,151
   * - 0x0F
     - PROFILE
     - unlisted, reads 0 and ignores writes
     - read only, reads 10 (0x000A), the channel bandwidth in MHz; writes
       are ignored

fbc_regs answers every unlisted address with zero from the default of its
read multiplexer and ignores writes there from the default of its write
decode, so every five-MHz part reads 0 at 0x0F and software can tell the
profiles apart by that register alone.

Spare cells at 10 MHz
~~~~~~~~~~~~~~~~~~~~~

The chip's own logic carries clusters of release 1.4's 22 cells, placed by
the same stage and rule, the first two at the register block and the cancel
path's output stage. doune_fbc4 reached 291.8 um with 24 clusters, and the
chip's own logic here spreads over about 1.9 mm2 against 1.4 mm2, so
doune_fbc10 starts with 32 clusters: 704 spare cells and 224 ties,
11,960 um2, 0.35% of the core. The count is raised at the first placement
if the largest distance from a register of the chip's own logic to an idle
spare flop exceeds 300 um.

fbc_lane10 is the first lane with spares of its own, so that a fix inside a
lane can be made in metal. Its logic lies west of x 885 um, and the SRAM's
read word registers run along the SRAM's pin edge to the lane's east end,
inside the keep-out below that edge. The first cluster is placed at the
coefficient port's request registers and the others at the registers
farthest from those chosen, as at the chip, and a register inside a
keep-out gets its cluster at the nearest clear point. Farthest-first puts
clusters at the lane's ends, where half their reach falls outside it, so
four clusters would leave a register 335 um from an idle spare flop and the
lane carries eight: 176 spare cells and 64 ties. Two figures of the lane's
own checks hold them:

* every lane register within 300 um of an idle spare flop;
* every input and output pin of every spare reachable by a Via1 clear of
  other nets' Metal2, since release 1.5's ECO found seven spare pins under
  other nets' Metal2. The spare stage lays a one-wire Metal2 obstruction on
  the track of each spare pin, except five inputs that the cell's own
  Metal1 closes in (flop CLK, RESET_B and SCE, mux2 S, or2 B), which only
  their tie's via reaches.

The two padding sites beside each spare and tie hold sg13g2_fill_2, so that
the wells of the cells on either side meet.

The chip applies the second rule to its own clusters too. Spare flops have
their clocks tied and stay off the scan chains, and the chip's stitching
takes each lane's segment length from fbc_lane10's netlist without them.

Size at 10 MHz
~~~~~~~~~~~~~~

The cell counts are estimates from doune_fbc4's first synthesis, corrected
at the derivative's first synthesis: about 24,000 cells at the chip level
without its lanes (doune_fbc4's 20,302, with the 11-bit positions, the
40-bit metric, the residual banks' registers and select, the tail
mismatches, the 2-port accumulator and PROFILE), and about 7,500 for
fbc_lane10 with its spares (fbc_lane_lp's 5,475, with the second pair of
complex products and its adders, the second contribution register and 88
spares). The locked ceilings are twice these, 48,000 and 15,000. Areas take
doune_fbc4's 18.20 um2 a chip cell and 19.22 um2 a lane cell, flops at their
scan size:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Chip cells, about 24,000
     - 436,700
   * - Chip SRAMs (two 512x32, three 256x64, two 2-port 64x32)
     - 544,200
   * - Lane cells, four lanes of about 7,500
     - 576,400
   * - Lane SRAMs, four 64x64
     - 202,000
   * - Total
     - 1,759,300

At 52% that asks for a core of 1,839.4 um square, which 487 rows and 3,833
sites round to 1,839.84 x 1,840.86 um (51.9% from these figures, 52.3% with
the chip's spares). A core of about 1,780 um would put the same contents at
55.5%, outside the floorplan check's 52 +- 2. With the core ring gap, pad
cells, bond pads and seal ring the die grows by 746.16 um as in doune_fbc4,
to about 2,586 um square (6.69 mm2). Fifteen pads of 80 um fit each side
between the corner cells. The outline goal is set from the first full pass.

The first synthesis of the derivative's patched RTL (synthesis script of
every level, 8.50 ns, run record runs/doune_fbc10.rst) gave 21,286 cells at
the chip level without its lanes, 3,362 of them registers, and 9,297 cells
in fbc_lane10 without its spares, 1,071 of them registers. The chip comes in
about 11% under the estimate and the lane about 24% over it, about 9,470
with its 176 spares, since each of its two complex multipliers is as large as
fbc_lane_lp's one and the second contribution register and its adders come
on top. Both stay well inside the locked ceilings. The lane's cells and
SRAM come to about 198,700 um2 at scan size, 2% over the estimate, so its
outline grows with them at the first full pass. With the timing fixes of
the chip's units (run record of doune_fbc10, section Timing of the chip's
units) the chip level has 21,325 cells, 3,460 of them registers.

fbc_lane10 is sized from its first synthesis. Its outline is 1,236.48 x
309.96 um, a core of 80 rows of 1,226.88 um, where its 144,390 um2 of cells,
2,990 um2 of spares and the 50,489 um2 SRAM come to 53.3%. The lane is
lower than fbc_lane_lp, so that four stacked lanes (1,239.84 um) leave the
chip's estimator and symbol timing bands about 75 um each.

Floorplan at 10 MHz
~~~~~~~~~~~~~~~~~~~

The four fbc_lane10 stand unrotated in one stack against the launch column,
lane 0 at the bottom, with their pins on the west edge toward the hub. Each
lane's SRAM lies along its north edge with its pins down into its own logic
and its read word register at its pins. The hub column west of the stack
(x 0 to 515.5 um) holds the receive interface and FIFO beside RX_D, the
cancel path at its south end next to lane 0, the registers and SPI and the
estimator's update and port logic. The launch column east of the stack
(69.6 um) holds the transmit interface with the TX_D launch registers
beside their pads. Every chip SRAM has its pin edge toward its own logic and
its read registers in the rows in front of its pins. Across the stack's
height of 1,239.84 um the core of 1,821.96 um leaves 582.1 um for every
other row of macros and bands, which the two candidates below share out
differently. Both were placed from the netlist with the timing fixes of the
chip's units and judged at placement as doune_fbc4's trials were (worst
slack by unit, global route overflow, the register distances and the spare
figure), and after a first route (runs/doune_fbc10_layout.rst). The north
arrangement is the chip's, since its estimator met after routing where the
south one's missed by 1.12 ns.

South
    doune_fbc4's arrangement with the accumulator moved under the stack.
    Captures A and B lie along the south edge (MX, pins north into the
    estimator band), and the two accumulator banks sit above that band,
    aligned with the stack's east edge (R0, pins south into the same band),
    40 um below lane 0. The window lies along the north edge over the
    stack's east part (R0, pins south into the symbol-timing band), and the
    residual banks stand one above the other in the hub column's north end
    with a band between them (R0, pins south). t and r leave the cancel path
    about 150 um from the capture word register, and r climbs the hub column
    to symbol timing, as in doune_fbc4.

North
    The mirror for the estimator: captures A and B along the north edge
    (R0, pins south into the estimator band) and the accumulator banks under
    that band, over the stack (MX, pins north). The window lies along the
    south edge under the stack (MX, pins north into the symbol-timing band),
    and the residual banks stand at the hub column's south end (MX, pins
    north), so that r runs a short way from the cancel path to symbol
    timing while t and r climb about 1,400 um to the captures, and the
    estimator's update logic sits nearest lane 3.

.. list-table:: Macros of the north arrangement as routed, core coordinates (um, origin south-west)
   :header-rows: 1

   * - Instance
     - Orientation
     - x
     - y
   * - capture A
     - R0
     - 0 to 784.48
     - 1,703.18 to 1,821.96
   * - capture B
     - R0
     - 824.64 to 1,609.12
     - 1,703.18 to 1,821.96
   * - accumulator C.i, C.q
     - MX
     - 0 to 702.83, 743.04 to 1,445.87
     - 1,534.68 to 1,609.55
   * - lanes 0 to 3
     - R0
     - 515.52 to 1,752.00
     - 253.26 + 309.96 k
   * - product window
     - MX
     - 913.92 to 1,698.40
     - 0 to 118.78
   * - residual banks 0, 1
     - MX
     - 0 to 416.64, 456.96 to 873.60
     - 0 to 191.34

The symbol timing band takes its least height, one and a half channels
(61.9 um), and the estimator band the rest (93.6 um). With the height shared
evenly the placer split the estimator's multiply-accumulate across the
accumulator SRAM, and weak drivers routed around it (runs/doune_fbc10_layout.rst,
section Band split). Both bands are wider than one and a half channels, so
they keep no soft blockage, while the 40 um channels between macros do.
The residual banks stand side by side at the south edge, a channel apart,
with their read registers and the bank select in the symbol timing band in
front of their pins. The limits on register distances are doune_fbc4's: chip SRAM read
registers within 100 um of their pins, TX_D launch registers within 250 um
of their pad pins, and every register within 300 um of an idle spare flop,
in the chip and in each lane.

.. list-table::
   :header-rows: 1

   * - Item
     - Names
   * - Levels
     - doune_fbc10 (release 1.9, four fbc_lane10) and fbc_lane10, with all
       earlier levels as released
   * - Sources
     - release 1.8's series and the derivative's chip.patch, lane.patch,
       estimator.patch, symsync.patch, model.patch and tb.patch in
       doune_fbc10/
   * - Clocks
     - clk (8.50 ns in func, 40 ns in shift and capture), rx_clk and tx_clk
       (85.0 ns), sck (100 ns)
   * - Modes, lane port prefixes
     - func, shift, capture; ``smp_``, ``sum_``, ``coef_``, ``scan_``
   * - Figures
     - bench_msps from the workload run, at least 11.2
   * - Build folders
     - build/fbc10, build/doune_fbc10, build/fbc_lane10,
       build/synth/doune_fbc10, build/synth/fbc_lane10

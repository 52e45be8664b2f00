Doune-FBC design review
=======================

The architecture was reviewed against the requirements before any design work,
by reviewers who had no part in it, working concrete cases through it. A
second reading of the plan added the R2 cases. The R3 cases come from a
review of release 1.1's recovery after a CLK stop (specification, section
Recovery after a CLK stop), made on the requirements and the specification
alone before the RTL patch was written. The R4 cases come from a review of
the three-lane derivative doune_fbc3 (specification, section Three-lane
derivative), made on the requirements and the specification alone before
its layout was committed. The R5 cases come from a review of release 1.3's
power recovery (specification, section Power recovery of the three-lane
part), made on the requirements and the specification alone before any RTL
patch of the revision, and the R6 cases from a second such review of the
section as R5 left it. The later reviews, of release 1.4's spare cells (R7),
the four-lane derivative (R8) and its speed grade (R9), have sections of
their own below. Each finding gives the failing case, its severity, the fix
that the specification now carries, and the test or run that covers it. A
row marked open names what is still missing.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A transmit slot written at about R1 + 85 ns has its count in the second
       synchronizer stage only at R3, so a rising-edge read at R3 sees the old
       count and every sample underruns, or the latency grows to five periods.
     - The slot is checked and read on the falling edge F(n+3), which launches
       I toward R(n+4). The slot must be written within one RX_CLK period of
       the receive FIFO write (specification, section Sample flow).
     - test=workload (every sample's latency, no underrun, 170 ns),
       test=slow (188 ns), test=phase (receive pointer crossing at its latest,
       so the cancel path meets its deadline at the worst phase),
       test=underrun (two slots written late go out as zero in their own
       periods, and the samples after them keep four periods).
   * - DR-2
     - serious
     - With lags outer and C in a register, each product needs four capture
       reads: 12,160 cycles a symbol against a 9,975-cycle window at three
       lanes.
     - n outer with e held, lags inner, two capture reads a product, C
       accumulated by read-modify-write in the accumulator SRAM: 6,272 cycles
       at three lanes, 8,320 at four.
     - The model's schedule check at LANES = 3 and 4; the estimator's RTL
       assertion that a capture never starts into a buffer in use;
       test=workload, whose tap updates are compared with the model.
   * - DR-3
     - serious
     - The correlation peak marks the end of a symbol, not the end of its
       prefix. Taken as the prefix end, the prefix and tail regions hold the
       wanted signal and the taps drift to cancel it.
     - The peak is the symbol's last sample, sym_pos 0 follows it, and the
       capture windows are scheduled from the prediction.
     - test=symsync (prefix at a known sample, SYMBOL_END checked), the model's
       self-test on the specification's example, test=workload.
   * - DR-4
     - serious
     - A two-flop synchronizer on the sck domain's reset eats the first two
       bits of the first frame after RST_N.
     - The sck domain is cleared asynchronously while RST_N is low or CS_N is
       high and released by CS_N falling, timed as recovery.
     - test=spi (first frame after RST_N, after a cut frame), test=rst
       (a register access in the first cycle after RST_N), test=dp_reset,
       test=underrun (register reads in the first frame after RST_N).
   * - DR-5
     - serious
     - While the datapath reset bit holds the lanes in reset, a coefficient
       read waits forever and the SPI port can never clear the bit.
     - While DP_RESET is set, a readback answers zero at once without a lane
       request.
     - test=dp_reset (readback while set, then after clearing),
       test=workload (readback while set after the taps were learned, then
       both banks read zero after clearing).
   * - DR-6
     - serious
     - Bond pads and seal ring lie outside the pad cells, so a 1,835 um die
       leaves the core at 82% or the bond pads off the die.
     - Die about 2,115 um square around a 1,375 um core, recomputed from
       synthesis.
     - The floorplan check in CI (core square, utilization, die from the pad
       ring); the chip's whole sign-off run (placement, routing inside the
       die, drc).
   * - DR-7
     - serious
     - A lane packed into 830 x 230 um sits at 70% while the chip's own logic
       sits near 26%, and the count by outline reads 61%.
     - 52% is the flat figure over both levels' cells and the SRAMs, measured
       by our own script, and each lane is sized at about 52% of its own
       contents.
     - The floorplan check in CI on both levels; the lane's placement run
       record.
   * - DR-8
     - minor
     - Hold at the SRAM data and mask pins needs up to 1.08 ns slow and
       0.42 ns fast, above the plan's first figures.
     - The larger figures, plus any early SRAM clock skew, are the hold-repair
       target.
     - Hold at the fast corner in each level's whole sign-off run (lane
       +0.077 ns, chip +0.042 ns).
   * - DR-9
     - minor
     - A residual of -32,768 on I and Q makes a product of 2^31, which
       overflows the window word.
     - The residual clips to plus or minus 32,767.
     - test=fullscale compared with the model; the model's assertion.
   * - DR-10
     - minor
     - After reset no estimates exist for indices 0 to 3, so a cancel path
       that waits for its estimate stalls.
     - The estimate queue starts with zero estimates for indices 0 to 3.
     - test=rst and test=dp_reset (samples from the new sample 0 checked).
   * - DR-11
     - minor
     - A registered scan enable in the lane shifts every lane register a cycle
       late.
     - clk, rst_n, test_mode, scan_en and scan_in are exempt from the
       registered-input rule.
     - The scan shift simulation through every chain of the final netlist
       (four chains of 1,253 flops, each holding a lane as one segment).
   * - DR-12
     - minor
     - A bank swap between a prefix and its tail cancels them with different
       taps.
     - The swap waits for the symbol boundary after an update completes.
     - test=workload compared with the model's swap timing, test=drift
       (no swap follows the capture that the move of pred abandons).
   * - R2-1
     - serious
     - CS_N rising cleared the request toggle with the rest of the sck domain,
       so the core saw a second access with cleared fields.
     - CS_N clears only the bit counter and shifter. The toggle and the held
       command, address and data are cleared by RST_N alone.
     - test=spi (write, CS_N high, read back, second register unchanged); an
       assertion in the registers that no two accesses come closer than one
       frame.
   * - R2-2
     - serious
     - On real OFDM about four symbols in ten peak off the last sample, so lock
       that needs a repeated position is released every few symbols.
     - Acquisition accepts peaks within 2 samples, tracking accepts offsets up
       to 8, the prediction moves only on an offset sum of 8, and lock is
       released after four misses in a row.
     - test=workload (LOCK held to the end on OFDM with random data),
       test=drift (hits of +3 and +5 move pred), test=symsync (a counted
       peak that does not agree restarts acquisition, and lock is released
       at the fourth miss after a hit, LOCK's rise and fall timed against
       the model), the model's symbol-timing cases.
   * - R2-3
     - serious
     - A swap at the symbol boundary leaves the first four prefix samples on
       the old taps, and a common swap pulse can land between the lanes'
       sweeps.
     - The bank tag flips with the transmit sample at sym_pos 572, whose sweep
       serves the first prefix sample, and travels down the lane chain with
       the samples.
     - test=workload compared sample by sample with the model, which swaps at
       the same sample.
   * - R3-1
     - serious
     - Reads paced 17 cycles apart shift the lanes every 17 cycles, while the
       specification allowed a lane sweep 19 cycles. If a tap were taken a
       cycle after its coefficient, tap 15 would see the next shift's value
       and every estimate during a backlog would be wrong.
     - The specification now states when the lane takes each tap (j + 3
       cycles after the shift, tap 15 at the edge of a shift 17 cycles
       later, still the old value), that a coefficient access never delays
       a sweep, and that the lane accepts shifts 17 cycles apart, which its
       own assertion holds.
     - test=underrun (three samples read 17 cycles apart after the stop with
       a tap update under way, every sample from k+16 compared with the
       model, whose estimates would differ after one wrong tap; the lane's
       spacing assertion on).
   * - R3-2
     - serious
     - The restart text named only the interfaces and the FIFOs' clk sides.
       Read literally, the receive FIFO's write pointer and the transmit
       FIFO's out-of-step flag survive, the read side finds eight stale
       entries again and restarts without end, or TX_D stays zero.
     - The restart holds the whole rx_clk side in reset from its first
       cycle, as DP_RESET does: both interfaces and the rx_clk sides of both
       FIFOs with the out-of-step flag. The out-of-step rule is restated
       for the time before a restart.
     - test=overrun (a 12-period stop with the transmit side eight samples
       ahead, every sample after the restart compared with the model).
   * - R3-3
     - minor
     - A stop across four rising edges that begins just after a write leaves
       five samples waiting, which may restart, against the claim that four
       edges always recover by pacing.
     - The mechanisms are stated by the number of samples waiting when CLK
       runs again, with the extra sample that a stop starting just after an
       edge may leave.
     - The specification's derivation; test=underrun (three waiting, then
       seven, which restarts) and test=overrun (eight waiting).
   * - R3-4
     - minor
     - The underrun example said that sample k+2 may be sent, but with
       pacing it always reaches the transmit FIFO over 200 ns late.
     - The example now gives samples k to k+9 as zero in the testbench's run
       and every sample from k+16 on as required to be sent.
     - test=underrun (k and k+1 must be zero, every sample from k+16 exact).
   * - R3-5
     - minor
     - A restart in the third cycle after CLK runs holds the receive side in
       reset before its write side can find the FIFO full, so the text's
       drops after CLK runs again with six waiting, and the bound's case for
       them, cannot happen.
     - Drops are stated as happening only while CLK is stopped, or with
       eight waiting in the first cycles after, and the late-restart case
       is removed from the bound.
     - test=overrun (drops while stopped, found-full overrun event).
   * - R3-6
     - minor
     - LOCK was specified to follow its deciding sample within one period,
       which pacing breaks, and a restart has no deciding sample.
     - The one-period rule holds in operation. After a stop LOCK may change
       up to the bound later, and a restart makes LOCK fall within 4 CLK
       cycles.
     - test=underrun (LOCK held through the stop), test=overrun (LOCK low by
       R(k+13), rising again at the model's relock within one period).
   * - R3-7
     - minor
     - The 48-period bound holds at two lanes only, since the quiet samples
       grow with LANES.
     - The bound is given as 16 LANES + 16 periods, 48 at LANES = 2.
     - The specification's derivation.
   * - R3-8
     - minor
     - Neither reset table had a row for the automatic restart.
     - Both tables now have one, and the table of requests that meet has the
       restart with a readback, DP_RESET and a register write.
     - test=overrun (restart in mid-traffic, the first sample after it and
       every later one compared with the model).
   * - R3-9
     - minor
     - A sample read late is sent as zero, but its computed value enters the
       lanes and the capture buffer, so for up to 35 samples the estimate
       subtracts echo that was never sent, and a capture over the stop steps
       the taps with that error once.
     - None in the chip. The core cannot know exactly which samples the
       transmit side sends late, since that is decided in the rx_clk domain.
       The reference model does the same as the chip, and the specification
       states the weakness.
     - Listed as a weakness; test=underrun compares the chip with the model.
   * - R3-10
     - minor
     - After CLK runs slowly for a while, restarts may follow one another,
       and how many samples the core processed before each cannot be seen at
       the pins, so the reference model's values after it are unknown.
     - The specification limits the claim: after a slow stretch the timing
       and the rule of own value or zero hold from the bound, and the values
       only for the stream that the core processed.
     - Not tested: the testbench checks stops, not slow stretches.
   * - R4-1
     - serious
     - The interface's derivative table said that new samples 0 to 51 are
       sent as zero after DP_RESET. DP_RESET clears both banks, so every
       estimate is zero and a received 100 leaves as 100 at GAIN 0x0100. A
       testbench written from the table would fail test=dp_reset on 52
       samples.
     - The row now covers the automatic restart alone, and the interface
       says that DP_RESET and RST_N send no quiet samples.
     - test=dp_reset and test=overrun on the three-lane cases (new samples 0
       to 51 compared with the model after DP_RESET, zero after a restart).
   * - R4-2
     - minor
     - The specification put the lane's sum outputs at its north-west corner
       beside the sample outputs. The sums run down the stack, so with that
       order lane 2's sum output and lane 1's sum input would be 650 um
       apart, twice over.
     - The pin order is stated by group: sample in and sum out at the
       south-west corner, sample out and sum in at the north-west corner,
       which is what the lane's abstract has. Each hop between lanes is then
       under 30 um.
     - The bus plan's sum cascade row, with its routed length, and the
       floorplan check's lane pins.
   * - R4-3
     - minor
     - The stack rises past the residual SRAM, so symbol timing's wires reach
       its band from the hub only through the 40 um gap beside that SRAM
       (84 tracks on each of Metal2 and Metal4), which already needs 103 of
       them. The first layout's tightest global-route area (102%) was there,
       and some wires went round the SRAM through the core ring's gap.
     - The gap is 59.5 um (124 tracks a layer), which narrows the east
       column to 77.8 um. The transmit crossing takes the channel under the
       stack.
     - Global route of the derivative (run record) and the bus plan rows of
       symbol timing.
   * - R4-4
     - minor
     - Symbol timing's pipeline runs from the window's pins, up to 814 um
       east of the hub corner, to the peak search in the hub, longer than a
       third of the core, and it was not among the long buses.
     - Listed in the derivative's bus plan with its routed slack. It needs
       no station at the routed slack, and a station would change the RTL
       for a bus that closes.
     - The bus plan of doune_fbc3 (routed slack of every symbol timing row).
   * - R4-5
     - minor
     - The SRAM read and hold figures of section Memories come from the
       fastest clock-slew entries of the Liberty tables. At 0.19 ns of clock
       slew the 512x32 read leaves about 1.1 ns rather than 1.3, and the
       address needs 1.02 ns of hold at the slow corner.
     - The figures stand as estimates. The routed read slack and the hold at
       every SRAM input come from sign-off, at the real slews.
     - Sign-off slack of doune_fbc3 at both corners and the own figure of
       each SRAM's read setup and input hold.
   * - R4-6
     - minor
     - A word number of 32 or more cannot be written, since bit 5 of
       COEF_SELECT is the lane field's low bit: 0x0020 reads lane 1, word 0.
     - The clause is gone. A lane of LANES or more answers zero at once
       without a lane request, as a readback under DP_RESET does.
     - test=spi and test=dp_reset (readback of lane LANES and of lane 2).
   * - R4-7
     - minor
     - 1,504.44 um is no whole number of 0.48 um sites, so the core cannot be
       square to the site.
     - The core is 1,504.32 x 1,504.44 um, as the floorplan makes it, at
       51.8%.
     - The floorplan check in CI (core square within one row).
   * - R4-8
     - minor
     - The lane's read registers are held to 100 um, but the lane is the
       released block and its own layout was never measured; the ECO's
       capture A figure was also given two ways.
     - The lane's figure is measured (260 um, word to A_DOUT[11]) and
       stated, and it is not held to the chip's limit since the lane does
       not change; its read path has 2.5 ns of setup slack. Release 1.1's
       capture A figure is given once, 70 um.
     - The own figure sram_read_registers on both levels.
   * - R5-1
     - serious
     - A coefficient cache of 512 flops adds about 39,000 um2 to each lane
       (30,500 um2 in a trial synthesis). Over the chip's fixed core the flat
       utilization becomes about 57% (56% by the trial), against the 52% +- 2
       that the floorplan check holds, and a 52% core would need a die of
       5.39 mm2, over the outline goal.
     - The cache is dropped. The lane keeps a packed copy of the
       multiplier's 16-bit coefficients in its SRAM's spare words 32 to 47,
       two taps a word, so a sweep makes 8 reads with no new flops. Clock
       gates on the chip's own registers make up the margin.
     - The floorplan check of doune_fbc3 (flat utilization at the starting
       floorplan) in CI and make signoff; fbc_lane_lp's cell count and area
       in its sign-off.
   * - R5-2
     - serious
     - The cache's hit select, held "for all 16 reads", is one cycle off
       from the read word's load edges. Word 15 of a hit sweep is loaded from
       the disabled SRAM, or an update read at the first free edge is loaded
       from the cache.
     - Gone with the cache. The packed copy's read word loads only in the
       cycle after an SRAM read, and the multiplier's half select travels
       with the tap number.
     - The twelve bench runs against the reference model (every sample at
       the pins), on the revision's sources.
   * - R5-3
     - minor
     - A multiplexer or cache fill between A_DOUT and its register puts up
       to 17 loads on each read bit, and fbc_lane_lp has a new layout, so
       the released lane's 260 um read registers are no longer exempt from
       section Memories.
     - A_DOUT drives the read word register alone, and the half select sits
       after it. The lane's flow places the read word registers at the SRAM
       pins, held to the chip's 100 um.
     - The own figure sram_read_registers on fbc_lane_lp, and its sign-off
       capacitance and slew checks.
   * - R5-4
     - minor
     - With release 1.2's stitching the lane chains would grow to about
       2,005 flops against 1,490 on chain 3.
     - The chip's stitching takes each lane's segment length from the lane's
       netlist. With the packed copy the lane's flops barely change.
     - The CI chain check and the scan shift simulation through every
       chain.
   * - R5-5
     - minor
     - 16 reads a sample at 5.88 MSps are 94 million reads a second, 3.67 mW
       at 39 pJ, not 63 million and 2.45 mW. The chip's four units add up to
       1,714 registers, not 1,880. The chip total 20.1 + 3 x 4.7 is 34.2 mW.
     - The specification derives the SRAM figure from the workload's enable
       and read probabilities (73% and 71%), whose product the power check
       prices, names the 1,714 registers of the four units among the 1,880,
       and gives each margin on its own goal.
     - The revision's power breakdown after sign-off.
   * - R5-6
     - minor
     - The last lane's sum valid input is held high, so its sum-input gate
       never closes, and the chip's figure counts lane 0's run for all three
       copies.
     - Stated, with lane 2's extra 0.18 mW.
     - The lane's power run and the chip's power breakdown.
   * - R6-1
     - serious
     - The chip's gates were specified by their load conditions alone. A gate
       that misses a synchronous clear by the restart keeps stale estimates
       in the queue, and a valid bit behind its own stage's gate never loads
       the 0 that follows a sample.
     - Each gate opens on the OR of every condition that loaded or cleared
       its registers in release 1.2, and valid bits, pointers and counts stay
       ungated. A gate in front of registers with an asynchronous reset also
       opens during reset, since the testbench's reset has no falling edge.
     - test=dp_reset and test=overrun on the revision's sources, and a
       comparison of each gated module beside its release 1.2 original in
       every bench run, every output every cycle (0 mismatches; a gate
       enable one cycle late gave 200,306).
   * - R6-2
     - minor
     - The lane's SRAM accesses were not encoded. A packed write with A_REN
       high drives the written word onto A_DOUT, where the read word would
       load the other bank's coefficients, an active-low reading of the mask
       writes the wrong half, and a mask decoded from the address toggles 64
       pins on every read (about 0.5 mW).
     - A table gives A_MEN, A_WEN, A_REN and A_BM for every access. A_REN is
       low on every write, A_BM bit i set writes bit i, and the mask holds at
       all ones outside packed writes.
     - The twelve bench runs, the lane's side-by-side comparison with
       fbc_lane, and the lane's power breakdown.
   * - R6-3
     - minor
     - "The next cycle in which the SRAM is free" let a port read take an
       odd tap of a sweep and reload the read word under the multiplier, and
       the answer's edge was not given.
     - Port reads and full writes keep fbc_lane's slots, only the packed
       write may fall on an odd tap, and the answer comes at W+2 for both.
     - The lane's assertions and the side-by-side comparison with fbc_lane.
   * - R6-4
     - minor
     - The rule against gating SRAM read registers cited a bound that the
       section it named does not give, and the lane gated its own read word.
     - The reason is stated (a gate's 0.4 to 1.0 ns delay clocks the SRAM
       that much ahead and costs hold repair at its inputs), the flow's
       0.4 ns bound is named, and section Test says which banks stay
       ungated. The lane's read word was first held by an enable, which drew
       0.48 mW more and put logic between A_DOUT and the register, so it is
       gated, and the lane's flow hangs the SRAM clock 0.24 ns ahead of the
       gated register, within the bound.
     - The SRAM clock order in the flat timing check, and the lane's
       sign-off hold at its SRAM inputs.
   * - R6-5
     - minor
     - The packed copy does add 16 read word flops and a half-select bit a
       lane, 0.73 x 0.71 is 0.52 and not 0.50, and the chip gates' 3 mW was
       for the registers alone.
     - Figures corrected: the SRAM falls to about 0.67 mW, a saving of
       1.78 mW, and the chip's registers' saving is given without the leaf
       buffers.
     - The revision's power breakdown and the lane's register count.
   * - R6-6
     - minor
     - A gate enable forced high makes its registers load every cycle, as in
       release 1.2, which no output shows, so no test can kill that mutant.
     - Stated: the mutant check replaces such a mutant once its proof shows
       that, and the gates' function is their power, which the sign-off
       power run measures.
     - The mutant runs of fbc_lane_lp and doune_fbc3, and the power runs.

Spare cells and the metal-only ECO
----------------------------------

The R7 cases come from a review of the specification's section Spare cells
and a metal-only ECO and the interface's section Release 1.5, made on the
requirements and those documents alone before the layout of release 1.4 was
signed off. The fix column says what was then done.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R7-1
     - serious
     - The decompositions invert their gates. nor2(nand2(a, b), nand2(c, d))
       is a four-input AND and nand2(nor2(a, b), nor2(c, d)) a four-input
       OR, so the patch's two nand4 and two nor4 would map to their
       complements.
     - Fixed in the specification: a nand4 is or2(nand2(a, b), nand2(c,
       d)) and a nor4 is and2(nor2(a, b), nor2(c, d)). The mapping checks
       every rebuild against the cell's whole truth table, and the patch
       took 42 spares.
     - The mapping's truth-table check and the equivalence proof of the
       patched database against the patched RTL (make eco3-equiv-patch).
   * - R7-2
     - serious
     - The sizing figure (distance from a register to the nearest idle spare
       flop) shows only that one cluster is in reach. The patch takes four
       a22oi, four nand2b and three nor3 (three and2 and three or2 after
       R7-1), one of each per cluster. At 18 clusters the IRQ registers were
       322 um from every spare, so farthest-first puts the 19th cluster there
       and none of the first 18 within 300 um. The register block's share of
       the patch may then have one cluster to draw on, and the figure still
       passes. Its value at 24 clusters is not given.
     - The first two clusters are seeded at the register block and the
       output stage. The count of each kind within reach is checked by the
       mapping itself, which fails, naming the cell, when a needed spare is
       not within 300 um, and rebuilds a gate from other kinds where one
       runs short. The figure at 24 clusters is 243 um in 1.4.
     - The spare figure in the own checks of 1.4 and 1.5, the mapping on
       1.4's routed chip in make signoff, and its bad case in CI.
   * - R7-3
     - serious
     - CLIPPED is set at the output register's edge, so the clip path runs
       unregistered from the stage-3 scaled registers through the round
       logic and the spare gates to irq_pending[4]. With that flop taken from
       the register block's cluster, the path spans the output stage to the
       register block. The plan places neither, and the hub column allows
       about 1,600 um. The 300 um rule bounds a spare to the centre of its
       pins, not the length of its nets. At the slow corner 1,600 um of
       Metal2 and Metal3 is about 0.28 pF and 3.3 kohm. A spare a22oi_1
       drives that in about 2.7 ns with a 3.5 ns slew, over the library's
       2.5 ns limit, and no cell can be resized.
     - Taken as the path that can bind. The mapping places each spare by
       the drivers and loads of its own nets, and the output stage and the
       register block are about 470 um apart in 1.4. The clip path into
       irq_pending[4] is the chip's worst setup path after the ECO, at
       +0.347 ns at the slow corner, with no slew or capacitance miss.
     - The slack, electrical and corners checks of 1.5's sign-off.
   * - R7-4
     - minor
     - Hold has no means of repair. cells_added is 0, so the buffer
       insertion of earlier releases cannot run, and each cluster has one
       dlygate4sd3_1. The plan's own figure says that a clock gate clocks its
       registers 0.4 to 1.0 ns late at the slow corner. If irq_enable[4],
       behind the settings gate, takes its scan input straight from a flop
       on the free-running clock (0.31 to 0.39 ns clock to output), hold
       can fail by up to about 0.7 ns. One delay cell gives 0.58 to 0.66 ns.
       The nets table has no row for repair.
     - Adopted: each new flop is stitched behind a flop of its own clock
       tree (irq_enable[4] behind step[0] on the settings gate's tree,
       irq_pending[4] behind a free-running register), and a hold miss
       would take spare delay cells only. None was needed: hold is +0.068
       ns at worst in the scan modes and +0.084 ns in func, as in 1.4.
     - Hold in every mode at both corners in 1.5's sign-off, with
       cells_added at 0.
   * - R7-5
     - minor
     - The plan names no chain, link or length for the two new flops. With
       both on the chain nearest the register block, that chain ends two
       flops longer than the shortest, while the chains are balanced to one
       flop (1,490 to 1,491 in the derivative). A nearest-link rule can also
       put a flop at a chain end, whose scan-out multiplexer is in the east
       column over 1,000 um away. The 48 spare flops of 1.4 (46 after 1.5)
       are scan flops in no chain, and the full-scan count and the chain
       check are not told so.
     - Adopted: each new flop joins the shortest chain that has a link
       behind a flop of its own clock, never at a chain end, giving 1,506,
       1,506, 1,507 and 1,506. Idle spare flops are left out by name in the
       chain check and the scan shift simulation, which report their count.
     - The floorplan check of 1.4 and 1.5, and the scan shift simulation
       through every chain of 1.5's netlist.
   * - R7-6
     - minor
     - The testbench cannot see the cycle in which the core takes a write or
       loads a sample, so the rule for a clip and a clear in one cycle cannot
       be checked at the pins. A clear whose frame ends while clipped sample
       n is in the cancel path (R(n+1) to R(n+2)) may leave CLIPPED set or
       clear. The interface also promises IRQ over one RX_CLK period before
       the sample leaves TX_D, which fails for a clipped sample sent as zero:
       one read late after a CLK stop, or one loaded just before DP_RESET or
       a restart. The plan counts these, but the interface does not say so.
     - Fixed in the interface: the order of a clearing write and a clip is
       free within one RX_CLK period after the clipped sample's capture, a
       clipped sample later sent as zero still counts, and the IRQ lead over
       TX_D holds for samples that are sent.
     - The clip steps of the fullscale run, whose sweep moves a clear across
       a clip's load one CLK cycle at a time.
   * - R7-7
     - minor
     - Neither document names a test for CLIPPED, and no testbench patch
       stands beside rtl.patch. Nothing reads bit 4, so every mutant of the
       new logic survives the ECO's mutant check. The limits can be reached
       with CANCEL_EN clear. An input of 2047 at GAIN 0x100 gives 2047, and
       -2048 gives -2048 (no clip). An input of 128 at 0xFFF gives
       s = 8,386,560 and y = 2048, and -129 at 0xFE2 gives y = -2049 (clip).
     - doune_fbc3_eco/tb.patch adds the clip cases of tests/cases/clip3,
       run from the fullscale run: each half at each limit and values that
       round exactly to the limits, both halves, CANCEL_EN off, mask and
       enable, a clear during clips, DP_RESET, RST_N and the 0x001F read.
       The quiet samples after a restart are not run with a high gain.
     - The bench on the patched RTL and on 1.5's netlist in its sign-off,
       and mutants of the new logic, each caught.
   * - R7-8
     - minor
     - The 528 spares are 2.6% of release 1.4's 20,243 chip cells, and 3.4%
       with their 168 ties, not about 2%. The plan gives no area, which is
       what the utilization target counts. A cluster of 22 cells and 7 ties
       is about 374 um2, so 24 of them are 8,970 um2, 0.40% of the core. The
       floorplan check in CI holds the design at global placement, and the
       spares come after the last global placement, so CI never counts them.
     - Fixed in the specification: 2.6% of the synthesized cells (3.4%
       with ties), 8,970 um2, 0.40% of the core, 51.4% flat with the
       spares. The floorplan check reads 1.4's placement after the spare
       stage.
     - The floorplan check of 1.4 in make signoff and in CI.

Four-lane derivative
--------------------

The R8 cases come from a review of the four-lane derivative doune_fbc4
(release 1.6), made on the requirements, the specification, the interface
and the placement trial figures alone, before its floorplan scripts were
final. The fix column says what the specification and the interface now
carry, by section. The design is unchanged by these findings. Area, die,
bands, pads, the restart bound, scan balance, IR drop, the spare figure and
the timing across the lane boundaries were recomputed and gave no case.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R8-1
     - serious
     - Section Sign-off gives a cell ceiling of 42,000 at this level, and
       section Size counts the design at 42,202 cells at synthesis
       (20,302 + 4 x 5,475). Counted that way, as doune_fbc3's ceiling of
       43,000 sat over its 39,300, the derivative is over the ceiling before
       its 528 spares and 168 ties, a clock tree of about 1,000 buffers
       (1,064 in release 1.2) and repair, so sign-off would report about
       44,000. The specification does not say which count the ceiling holds,
       and no figure is set against it.
     - Clarified in the specification, section Sign-off of the four-lane
       derivative. The ceiling holds the chip level alone, without its four
       lanes, as the locked limits' own reason (twice the estimated 21,000
       cells of that level) and the sign-off command's size check, which
       leaves out the cells inside fbc_lane_lp, both have it. That level
       counts 20,302 cells at first synthesis, and the routed chip's own
       count is the sign-off run's figure, in the run record. The flat
       count over both levels, about 42,200 at synthesis, is not what the
       ceiling holds. The target is unchanged.
     - The size check of doune_fbc4's sign-off, which passed on the routed
       work layout. The final layout's count goes into the run record.
   * - R8-2
     - minor
     - Section Schedules and budgets still gives the four-lane update as
       1,280 cycles at about two accesses a sample period, 66 samples to
       spare before the swap, and the buffer free after 513 samples
       (9,747 cycles). A lane serves its port only outside its sweep, so
       the update takes 128 sample periods (2,560 cycles at 20), which
       leaves 29 samples at 20 cycles and 7 at 19, and the buffer is free
       514 samples (9,766 cycles at 19) after its last tail word. The same
       table gives a sweep 16 cycles plus one for a coefficient access,
       while the last lane's sum valid pulse has no slack for a late
       accum_done. With a readback every 20 samples (about 6 periods over
       the update) and a CLK stop that pacing recovers during the MAC (up to
       about 5 samples), about 17 samples remain in operation, a quarter of
       the table's figure.
     - Fixed in the specification, section Schedules and budgets. The update
       takes one access a sample period, 96 (128) sample periods or 1,920
       (2,560) cycles at 20 a sample. A buffer is free for 530 (514)
       samples, 10,070 (9,766) cycles at 19, and the swap has 163 (29)
       samples to spare at 20 cycles a sample, 147 (7) at 19. The sweep row
       reads 16 cycles, since an access waits for a free cycle and never
       delays a sweep. Section Schedules at four lanes derives the margin in
       operation, 28.5 samples less about 6.4 for a readback every 20
       samples and up to 5 for a stop that pacing recovers, about 17.
     - The estimator's update_before_swap assertion in every four-lane bench
       run, and the estimator simulation of section Schedules at four lanes
       (29 samples at 20 cycles, 7 at 19, 2 at 19 with readbacks). Open for
       a stop inside a MAC or an update, which no run places there.
   * - R8-3
     - minor
     - At four lanes the MAC's 8,329 cycles and the update's 128 periods fit
       the 573 samples before the swap only while a sample takes 18.7 CLK
       cycles or more. With RX_CLK at 170 ns and CLK slowed to 105 MHz
       (17.85 cycles a sample), reads stay 17 or more cycles apart, so there
       is no backlog and no restart, and every sample is sent on time. The
       update ends about 22 samples after sym_pos 572. The next MAC waits for
       it, so the next update reads the old active bank and overwrites the
       pending one, and the pending swap, taken a symbol later, makes active
       a bank that this update is still writing. The taps then follow no
       model, against the slow-CLK claim of section Recovery after a CLK
       stop. At three lanes the same CLK leaves 125 samples.
     - Stated as a limit of the four-lane part in the specification,
       sections Schedules at four lanes and Recovery at four lanes. The
       update ends before its swap only at 18.7 CLK cycles a sample or more
       (8,329 / 445), that is with CLK at 110.1 MHz (9.08 ns) or faster at
       the fastest RX_CLK, or about 111.7 MHz with a readback every 20
       samples. Below it the taps stop following the model, as in this
       case. Section Recovery after a CLK stop limits its slow-CLK statement
       to two and three lanes, where the MAC and the update take at most 466
       of the 573 samples at pacing's 17 cycles a sample. The interface,
       section Four-lane derivative, says that CLK must stay close to
       117.6 MHz.
     - The bench's runs at the fastest RX_CLK with CLK at 8.5 ns cover
       operation at 117.6 MHz, with the update_before_swap and
       swap_after_update assertions. Open for a slow CLK, since no run at
       four lanes slows CLK.
   * - R8-4
     - minor
     - Section Sum valid of the last lane says that the chip raises the last
       lane's sum_in_valid in the cycle in which that lane's sweep ends.
       Lane 3's sweep ends in cycle v + 17 = 23, and the table and the count
       put the pulse in cycle v + 21 = 27. A pulse in cycle 23 gives
       upper_valid in cycle 24, four cycles before contrib_pending, so
       lane 3 adds sample m's contribution only at the next sample's pulse.
       By then lanes 0 to 2 have loaded their next contributions over the
       pending ones, and every estimate is wrong.
     - Fixed in the specification, section Sum valid of the last lane. The
       pulse comes in the cycle of lane 3's accum_done, v + 21 = 27, when its
       last product has been accumulated, 19 cycles after the sample leaves
       the lane and four after the last tap of its sweep, as the table and
       the count have it. No other sentence of the four-lane sections put it
       at the end of the sweep, and the interface does not describe this
       signal.
     - The four-copy lane simulation (same sums in the same cycles with the
       pulse as with a tied input, spacings 17 to 23), and the four-lane
       bench with the lanes' sum_order assertion on.
   * - R8-5
     - minor
     - The wire figures of the bus table cannot be those of the buses it
       describes. The write bus has 53 nets, each reaching the same pin of
       four lanes 975.24 um apart, so at least 51,700 um against 4,359. r
       runs from the output stage at y 281 to symbol timing at y 1,367,
       32 nets of at least 34,700 um against 1,632. t's 24 data bits reach
       the slots east of x 1,233 from x 603, at least 15,100 um against
       1,620. Three sample hops of 26 nets at 37.8 um are 2,948 um against
       2,377 for all 104 nets. The three-lane section gave the same hops
       under 30 um for the same lane and stacking, where this one has
       37.8 um and 100 um. The transmit side's +5.839 ns is in none of the
       trial figures.
     - Fixed in the specification, section Floorplan at four lanes. The bus
       table's caption and text say that each wire figure sums the
       half-perimeter of only the nets that leave the bus's source (named
       after its source register, or on the lanes' output pins), so the
       first segment up to a repeater or branch and not the bus's whole
       length, measured the same way in every trial so that it compares
       them. The routed lengths are in the bus plan of doune_fbc4, generated
       from the routed database. The trial table gains the worst slack into
       the transmit FIFO's and interface's registers (+5.037, +5.839,
       +6.623 and +5.687 ns). The hops follow from the abutting lanes' pin
       positions, 15.1 to 57.1 um for the samples and 58.8 to 139.4 um for
       the sums, in section Floorplan of the three-lane derivative too.
     - The bus plan of doune_fbc4 from its routed database, with each bus's
       routed length, repeaters, layers and slack. Open until it is
       generated from the final layout.
   * - R8-6
     - minor
     - The interface's section Release 1.5, on which the derivative builds,
       puts a clip's CLK cycle within one RX_CLK period after the sample's
       capture. Sample n enters the receive FIFO at R(n+1) and reaches the
       output stage before R(n+2), so the clip comes one to two periods
       after capture, and later after a CLK stop. In the interface's
       underrun example, a clearing write whose frame ends at R(k+2), during
       the stop, is made a few cycles after CLK runs, and sample k clips
       about 8 cycles after CLK runs, so CLIPPED stays set where the text
       has the clear win.
     - Fixed in the interface, section Release 1.5. A clip of sample n
       lands between R(n+1), the receive FIFO write, and R(n+2) in
       operation, about 8 CLK cycles after R(n+1). After a CLK stop it comes
       only when the core reads the sample, past R(n+2), until the recovery
       bound. The order of a clearing write whose frame ends in that window,
       one that ends during a stop included, is free, and the underrun
       example is worked through. Section Four-lane derivative gives the
       same window at four lanes, with its bound of 80 periods.
     - The clip steps of the fullscale run in operation. Open for a clear
       during a CLK stop, which no run makes.

Faster speed grade
------------------

The R9 cases come from a review of the speed grade doune_fbc4_133 (release
1.7), made on the requirements, the specification (section Faster speed
grade of the four-lane part) and the interface (section Faster speed grade)
alone, after the first work build and before the grade's release. The fix
column says what the specification, the interface and the grade's testbench
now carry. The RTL is unchanged by these findings. The cycles a sample, the
estimate queue, the transmit slot deadline, the tap update margins, capture
buffer reuse, the recovery bound, the reset synchronizers, the crossing
bounds, the lane's port budgets, power, IR drop and size were recomputed and
gave no case.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R9-1
     - serious
     - The interface said that the pins see the same samples at every CLK
       from 117.6 to 133.3 MHz. In its underrun example (CLK stopped from
       30 ns before R(k+1) until 10 ns after R(k+3)) read pacing reads the
       waiting samples 17 cycles apart, 127.5 ns at 7.50 ns against 144.5 ns
       at 8.50 ns. At 7.50 ns samples k+6 to k+9 reach the transmit FIFO in
       time and go out with their values, where at 8.50 ns samples k to k+9
       go out as zero. A testbench that expects the 8.50 ns zero set fails
       at 7.50 ns.
     - The claim is removed. The interface, section Faster speed grade, now
       says that which samples go out as zero before the recovery bound
       depends on the CLK frequency, each still as its own value or zero,
       and gives k to k+5 at 133.3 MHz beside k to k+9 at 117.6 MHz. The
       specification derives it from pacing's gain per sample. The
       testbench already let samples k+2 to k+15 be zero or their own
       value, so the fix is in the documents only.
     - test=underrun at 7.50 ns and, in the extra bench of both levels, at
       8.50 ns (k and k+1 zero, k+2 to k+15 zero or their value, every
       sample from k+16 exact), and the first clip stop of test=fullscale
       at both periods.
   * - R9-2
     - serious
     - The stops of test=overrun, the seven-edge stop of test=underrun and
       the clip case stops of test=fullscale run CLK again 10 ns after
       their last stopped edge. At 7.50 ns the restart's hold then ends
       1.25 ns before the third RX_CLK rising edge after that edge (R(3615)
       in the overrun run), where at 8.50 ns it ends 65.25 ns after it. The
       receive side left reset an edge earlier and new sample 0 came one
       sample early (3,617, 4,662 and 212 against the cases' 3,618, 4,663
       and 213). The three runs failed at 7.50 ns with 125, 180 and 3
       errors, in RTL and on both netlists of the work build.
     - The grade's testbench patch runs CLK again 40 ns after the last
       stopped edge for every stop that ends in a restart. The same samples
       wait, the same ones are dropped, the cases stay as they are, and the
       hold ends 25 to 40 ns after that third edge at 7.50 ns and 91 to
       108 ns after it at 8.50 ns. The testbench stops any run whose hold,
       66 to 68 CLK cycles after CLK runs again, would end within 20 ns of
       an RX_CLK rising edge. The specification derives the placement
       (section Pins at 7.50 and 8.50 ns) and the interface states the rule
       and the overrun example's outcome at 133.3 MHz.
     - test=fullscale, underrun and overrun at 7.50 ns and at 8.50 ns, with
       new sample 0 where the cases have it, in the bench, coverage and
       mutant checks of both levels; make fbc4-133-restart-bad
       (test=overrun at 7.00 ns must stop with the check's error, and
       does). Gate-level simulation with the patch passed every run from
       every start in the clean make signoff at 5b6ec45.
   * - R9-3
     - minor
     - The interface gave LOCK 0.68 periods after F(L) at 170 ns, and the
       grade the same timing at every frequency. LOCK follows R(L), where
       the last sample of the search enters the receive FIFO, by a count of
       CLK cycles, so at 7.50 ns it comes about 0.54 periods after F(L). A
       check of the 8.50 ns delay would fail.
     - The interface gives the delay as 23 to 24 CLK cycles after R(L), and
       after F(L) at both ends of the range, with the bound of one RX_CLK
       period unchanged. The specification says why it is a count of
       cycles. The testbench already checked the bound, so the fix is in
       the documents only.
     - test=workload, symsync, drift, underrun and overrun at both periods,
       which check LOCK against the bound and print the delay. test=symsync
       places its STATUS read across the LOCK rise from F(L) and passes at
       both.
   * - R9-4
     - minor
     - The SRAM read table used the Liberty's first entries, at 8 ps of
       clock slew and 0.8 fF (5.15, 5.26 and 6.38 ns). At the clock tree's
       slew and the read registers' loads the 512x32 macro takes about
       6.45 ns, which leaves the residual read about 0.15 ns before any
       lead rather than 0.23 ns.
     - The table of section Timing budgets at 7.50 ns now reads the Liberty
       at the A_CLK slews that the routed chip's SRAMs see and at 4 to
       10 fF, with the routed read slack of each SRAM beside it. The design
       is unchanged, so the fix is in the documents only.
     - The sign-off run of the work build at 0ea3b60 and the clean make
       signoff at 5b6ec45, whose routed DEF is the same: the residual read
       is the chip's worst setup path at +0.216 ns, with the macro's arc at
       the Liberty's figure, and flat timing with sign-off's parasitics
       lists each SRAM's A_CLK ahead of its output registers.
   * - R9-5
     - minor
     - The grade's table counted fbc_lane_133 146 cells above fbc_lane_lp,
       while section Size at four lanes counts fbc_lane_lp at 5,475 cells,
       which would make the difference 284.
     - Both lanes are counted the same way. Synthesis's own totals, with
       the SRAM, buffers and ties, give 5,759 and 5,613, and the
       specification says so and gives the count of section Size at four
       lanes beside them.
     - Documents only, from the synthesis reports of both lanes, made with
       the same script.
   * - R9-6
     - minor
     - Both constraint files take 8.5 ns when CLK_PERIOD_NS is unset. A
       check of our own that loaded them without it, flat timing among
       them, would time the grade at 8.50 ns, where the residual read has
       about 1 ns more, and pass a layout that it never timed at 7.50 ns.
     - Flat timing holds the CLK period that the constraints give to the
       design file's own (item func/clk_period). The sign-off
       configurations of both levels set the period in their func mode.
     - Flat timing on the grade's work build, which passes at 7.50 ns and
       fails with the period left unset (CLK 8.50 ns, the design's
       7.50 ns); the timing checks of the work build's sign-off run, which
       took CLK at 7.50 ns in func mode.

Update deadline guard
---------------------

The R10 cases come from a review of release 1.8's guard, made on the
requirements, the specification (section Update deadline guard as a
metal-only ECO on the four-lane part, with the estimator's and the four-lane
part's schedules), the interface (section Release 1.8) and the RTL patch
alone, before the ECO's routing was final. The reviewer ran release 1.6's
and the patched estimator side by side with four lanes and a cancel path
that takes the swap as the chip does, at 8.50 to 10.0 ns. At 8.50 ns the
two gave the same coefficient port and event traces cycle for cycle, with no
readback, a readback every 20 samples, a recovered CLK stop, lock loss,
prediction steps and ADAPT_EN cleared. The schedule table, the 110.1 MHz
limit (on time at 9.083 ns, late at 9.084 ns), the 18.59 and 16.2 cycle
figures, the capture buffer rule, the bank rule, the register's set and
clear timing and the reset behaviour were recomputed or simulated and gave
no case. A restart during a late update was checked by reading the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R10-1
     - minor
     - The specification said that UPDATE_LATE is set at every second
       symbol position and the interface that the taps step every second
       symbol from 100 to 110.1 MHz. At 9.52 and 10.0 ns the event is set at
       every locked sym_pos 572 (38 of 38 in 40 symbols), also at the one
       whose swap is taken, because the next buffer is full there, while
       the taps step at 19. At 9.115 ns (18.65 cycles a sample) the taps
       step in the pattern step, step, step, none, none.
     - The interface gives the event's exact condition, sets it at every
       swap position below 109.4 MHz and gives the band from 109.4 to
       110.1 MHz its own row. The specification describes the band with
       the pattern. The design is unchanged.
     - test=late at 9.52 ns, which checks IRQ against the model's late swap
       positions at every RX_CLK falling edge and every tap and sample
       exactly; test=late_band at 9.115 ns, which checks the step pattern
       and IRQ_PENDING at 15 swap positions (verification plan, section
       Release 1.8).
   * - R10-2
     - minor
     - CANCEL_EN or ADAPT_EN cleared while a buffer waits below 110.1 MHz:
       the full buffer is not abandoned and the swap ignores the enables,
       so in a 10.0 ns case the pending swap was taken 500 samples after
       the clear and the waiting buffer's update swapped 1,652 samples
       after it, with UPDATE_LATE set twice meanwhile. Release 1.6 at
       8.50 ns changes the taps once after a clear.
     - The specification's table of mode changes and the interface say
       that the taps can change twice after a clear, the last time at the
       third locked swap position after it, and that a host waits that
       long before it reads still taps. Gating the MAC start with the
       enables would take more spares for a case that only delays the
       freeze, so the design is unchanged.
     - test=late_modes at 9.52 ns, which clears ADAPT_EN with a buffer
       waiting and a swap pending and checks both swaps, every sample and
       the taps staying still after them; the model's test at 10.0 ns
       (verification plan, section Release 1.8).
   * - R10-3
     - serious
     - The specification gave no gate list, no spares in reach and no
       ceiling on rerouted nets for the ECO, and the first spare mapping
       failed: resynthesis had folded the new start condition into each
       MAC counter, the comparison copied 81 cells, and one cell's pins
       centred 343.6 um inside the lane stack, out of every spare's reach.
       Counted as release 1.5's were, that patch would also reroute about
       217 nets.
     - The netlist comparison takes two new options: one gate on release
       1.6's routed start net (an or2 with swap_pending) in place of the
       copied counter cones, and a tap of an existing net only where its
       cone matches release 1.6's net of that name. The patch is then 34
       cells on 43 spares in seven clusters, at most 283.4 um from their
       pins, with 123 touched nets, and the specification gives the gate
       list, the clusters, the new flops' leaves and chains, and the
       ECO's targets (section Building the guard from spares).
     - make eco4-map with every cell mapped, the proof of the patched
       database against the patched RTL, and the ECO's sign-off run with
       its frozen, goals and equivalence checks (runs/doune_fbc4_eco.rst).
   * - R10-4
     - minor
     - The specification named no chain, link or chain lengths for the two
       new flops, and the scan checks leave the idle spare flops out by
       name, so the two spares that become used must leave that list or
       the chain lengths come out one short.
     - The specification gives each flop's leaf, chain and link and the
       chains' lengths (1,744, 1,745, 1,744 and 1,744 flops). The scan
       checks take the ECO's used spares from its mapping.
     - The scan shift simulation through all four chains of the ECO's
       routed netlist and the floorplan check's chain check (make
       own-checks-eco4, check-floorplan-eco4).

10 MHz profile derivative
-------------------------

The R11 cases come from a review of doune_fbc10 made on the requirements,
the specification (section 10 MHz profile derivative at 0bcec9f, with the
sections it builds on), the interface (section 10 MHz profile derivative),
the kit's SRAM Liberty and LEF, and release 1.8's RTL of the units that the
derivative keeps. Nothing was simulated. The reviewer worked through a
sample 9 cycles after the last with a readback and an update in flight in
one lane, the transmit deadline edge by edge at 85.0 and 89.29 ns with the
falling-edge first stage and the cancel path at 6 cycles, the TX_D window at
the slow and fast corners, the sum cascade and its second contribution
register, the MAC, the update and the buffer window against the swap at 9
and 10 cycles a sample, the guard's limit, the SRAM read paths, a CLK stop
that pacing recovers and one that restarts (with both examples of the
interface), DP_RESET, lock loss and ADAPT_EN cleared with a swap pending,
the size, die and both floorplan candidates, and the registers. The port
schedule (a readback waits at most 19 cycles, the update loses one sample
period to it), the cascade, the estimate queue (7 and 4 cycles to spare),
the estimator and the guard (190 and 183 samples, 179 for the buffer), the
SRAM figures (1.22 ns for the residual banks, 0.31 ns for a 1024x32), the
TX_D window (1.7 ns of setup and 1.3 ns of hold), the restart counts, the
mode changes, the area table, the macro coordinates and the registers gave
no case.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R11-1
     - serious
     - Symbol timing's stage 3 formed the four whole 16 x 16 cross products
       behind the new bank select in one 8.50 ns cycle. Release 1.8's
       symbol timing splits each product into two 16 x 8 halves because a
       whole product missed 8.5 ns by 0.55 ns once placed, before any
       select was put in front of it.
     - Stage 3 forms the eight halves behind the bank select, and stage 4
       adds them into p[n] and, with P and p[n-128], into P[n], so the
       pipeline keeps its 7 stages and its outputs at cycle 7.
     - Placed timing of the trial netlist at 8.50 ns, slow corner, with
       the paths into symbol timing's stage 3 and stage 4 registers in the
       run record; test=symsync and test=workload against the model.
   * - R11-2
     - minor
     - The 4 cycles for stations on the cancel path or the transmit side
       hold at 117.6 MHz only. At 105.9 MHz (9.44 ns), which the
       specification allows, the 10-cycle budget ends at 179.4 ns and the
       crossing at 188.9 ns, 23.6 ns before F(n+2) at 212.5 ns, so a
       layout with 3 or 4 stations sends every sample as zero there.
     - The specification limits stations to 2, derived at the lowest CLK,
       in section Transmit FIFO deadline and its schedule table.
     - The bus plan's station count on the cancel path and the transmit
       side; test=phase, the workload case at 9.44 ns and the fastest
       RX_CLK, which checks the latency of every sample.
   * - R11-3
     - serious
     - The recovery bound of 80 RX_CLK periods was derived at 10 cycles a
       sample as the case in which pacing gains least, but below
       117.6 MHz pacing gains c - 9 cycles a sample. With five samples
       waiting at 9.00 ns (9.44 cycles a sample) every sample is on time
       only from j = 97, captured 92 periods after CLK runs again. At
       105.9 MHz a backlog of four starts no restart and is never worked
       off, so every sample goes out as zero.
     - The specification gives the bound in c, which holds the 80 periods
       from about 112 MHz (8.93 ns), and the interface says so, with
       92 periods at 9.00 ns and the lasting backlog at the lowest CLK.
       The design is unchanged, since the part's CLK is 117.6 MHz and the
       lanes accept no shorter read gap.
     - test=underrun at 8.50 ns as now, and at 9.00 ns with five samples
       waiting, which checks every sample from 92 periods after the stop
       against the model.

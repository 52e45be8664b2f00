Doune-FBC
=========

Doune-FBC is a single-chip OFDM feedback canceller for WiMAX on-frequency
repeaters, in IHP SG13G2 at 117.6 MHz, with a speed grade of its four-lane
part at 133.3 MHz and a metal-only revision of that part that keeps its tap
update right down to 100 MHz. It takes the service-side
transceiver's 12-bit DDR receive bus, subtracts its estimate of the
repeater's own transmit signal leaking back into the receive antenna, applies
gain and returns the result on a matching DDR bus exactly four sample periods
later. The echo estimate is a complex FIR over the transmitted samples in
hardened canceller lanes of 16 taps each, and the taps are learned blindly
from the OFDM cyclic prefix (5 MHz profile: 5.6 MSps, 512-point FFT, 64-sample
prefix). The chip has 56 pads.

The project holds three parts and a speed grade of the four-lane part, built
around the canceller lane:

| Part | Lanes, taps, echo span | SRAMs | Lane | Releases |
|---|---|---|---|---|
| doune_fbc | 2, 32, 5.7 us | 7 | fbc_lane | 1.0, and 1.1 by functional ECO (design name doune_fbc_eco) |
| doune_fbc3 | 3, 48, 8.6 us | 8 | fbc_lane_lp since 1.3 | 1.2, a derivative built in full from its RTL; 1.3, its low-power revision; 1.4, with spare cells; 1.5 by metal-only ECO on 1.4 (design name doune_fbc3_eco) |
| doune_fbc4 | 4, 64, 11.4 us | 9 | fbc_lane_lp | 1.6, a derivative built in full from its RTL, with release 1.5's CLIPPED in its RTL and release 1.4's spare cells; 1.8 by metal-only ECO on 1.6, the update deadline guard and UPDATE_LATE (design name doune_fbc4_eco) |
| doune_fbc4_133 | 4, 64, 11.4 us | 9 | fbc_lane_133 | 1.7, doune_fbc4's function with CLK at 133.3 MHz (7.50 ns), built and signed off in full from its RTL |

![The routed four-lane chip after release 1.8's metal-only ECO](doc/layout_fbc4_eco.png)

The picture is release 1.8's routed doune_fbc4_eco, made by `make
readme-picture-eco4` from the DEF of its work build, which is byte for byte
the DEF of the clean `make signoff` run. Release 1.7's chip is in
doc/layout_fbc4_133.png, release 1.6's in doc/layout_fbc4.png, release
1.5's in doc/layout_fbc3.png and release 1.1's in doc/layout.png.

Status
------

**Release 1.8, doune_fbc4_eco, is signed off.** It is release 1.6's routed
doune_fbc4 with an update deadline guard built from 43 of its 528 spare
cells in seven clusters, in Metal1 to Metal3 and their vias alone, with no
cell added, removed or moved (the specification, section Update deadline
guard as a metal-only ECO on the four-lane part). At four lanes the
estimator's MAC and tap update fit before the bank swap only while a sample
period holds 18.7 CLK cycles, 110.1 MHz at the fastest RX_CLK. Below that,
releases 1.6 and 1.7 corrupt their taps with no event: at 9.52 ns release
1.6's first update ends 21.5 samples after its swap position, its second is
written from the wrong bank, and TX_D leaves the model at sample 3,456
(runs/limits_1.8.rst, `make fbc4-limit-952`, which CI keeps as release 1.6's
listed limit). Release 1.8 holds the MAC while a swap is pending, so below
110.1 MHz the taps step every second symbol, each update whole, down to the
per-sample schedule's floor of 100.0 MHz, and it sets UPDATE_LATE
(IRQ_PENDING and IRQ_ENABLE bit 5) at a late swap position. From 110.1 MHz
up it is release 1.6 cycle for cycle. Its RTL, bench and model changes are
the patches in doune_fbc4_eco/ on release 1.6's series, with late update
cases from the model in tests/cases/late4, run at 9.52, 9.115 and 9.00 ns
beside the twelve runs at 8.50 ns, and on the routed netlist
(`make eco4-gatesim-late`). `make signoff SIGNOFF_ARGS=--record` from a
clean checkout at commit bc4f1f1 gave SIGNOFF PASS for doune_fbc4_eco
(31 checks passed, the frozen and goals checks among them), and
every own check and floorplan check passed on it (85.1 minutes, four
parts side by side, four threads a step). The same run rebuilt every
released level with SIGNOFF PASS at each as before and OPEN at release
1.1's ECO, and their routed DEFs are byte for byte those of release 1.7's
run at 5b6ec45. `make release` on that build, from a checkout of 41c8c64,
gave SIGNOFF PASS for fbc_lane_lp (30 passed) and doune_fbc4_eco
(32, the lock and the record among them), and `make handoff
HANDOFF_CHIP=doune_fbc4_eco` wrote 1.8's views (runs/release_1.8.txt,
runs/handoff_timing_fbc4_eco.rst). The kit's extra DRC rules pass on the
ECO's layout. The run record is runs/doune_fbc4_eco.rst.

Known limits of each release of the four-lane part:

| Release | CLK range at the fastest RX_CLK (170 ns) | What stays listed |
|---|---|---|
| 1.6, doune_fbc4 | 110.1 MHz (9.08 ns) up to 117.6 MHz; below 110.1 MHz the taps go wrong with no event (111.7 MHz with a readback every 20 samples) | lanes without spares; the farthest register from an idle spare flop is 300.0 um at the spare stage, at its limit; the ECO mapping is not timing-aware |
| 1.7, doune_fbc4_133 | 110.1 MHz up to 133.3 MHz, with the same fault below 110.1 MHz; 109.8 samples to spare at 133.3 MHz | as 1.6; the locked four-lane bench's test=fullscale, underrun and overrun fail at 7.50 ns where a restart's hold ends near an RX_CLK edge, listed in CI (`make fbc4-133-locked-misses`) |
| 1.8, doune_fbc4_eco | 100.0 MHz (10.0 ns) up to 117.6 MHz; taps every symbol from 110.1 MHz, every second symbol below it, with UPDATE_LATE | lanes without spares; 144 of the ceiling of 150 nets rerouted, so a later metal fix has little room left in this count; below 117.6 MHz a recovered CLK stop sends more samples as zero than the interface's bound (k+33 at 105 MHz); the late update runs are an extra bench, so the design's own bench, which binds at a release, does not reach the guard |

The limits scale with RX_CLK, since they are cycles a sample period: at
the nominal 178.6 ns release 1.8 updates every symbol down to 104.8 MHz
and works down to 95.2 MHz (interface specification, section Release 1.8).

**Release 1.7, doune_fbc4_133, stays signed off.** It is doune_fbc4's
function with CLK at 133.3 MHz (7.50 ns) instead of 117.6 MHz, so that the
estimator's MAC and tap update leave 109.8 samples of each symbol to
spare at the fastest RX_CLK, against 28.6 at 117.6 MHz, as release 1.8's
limit runs measured them (77.5 and 28.5 by the specification's bound,
section Faster speed grade of the four-lane part). Its RTL is doune_fbc4's
with one patch of its own in doune_fbc4_133/, which renames the lane module
to fbc_lane_133, a new hardened partition with fbc_lane_lp's function,
outline and settings, closed at 7.50 ns and placed four times. The chip
keeps doune_fbc4's pads, floorplan, macro arrangement, spares, scan and
constraints but for the CLK period, and was placed and routed afresh. No
path needed an RTL change for timing. The testbench is doune_fbc4's with
the grade's own patch: its three CLK stops that end in a restart now run CLK
again 40 ns after an RX_CLK edge instead of 10 ns, because at 7.50 ns the
restart's 64-cycle hold ended 1.25 ns before an edge, where the
specification leaves new sample 0 one edge either way, and the three runs
failed on the four-lane cases (runs/doune_fbc4_133.rst, design review R9-2).
Those three runs of the locked bench stay in CI as listed misses with 3,
180 and 125 errors (`make fbc4-133-locked-misses`), and since a board
cannot choose where CLK stops, runs whose restart's hold ends at an RX_CLK
edge R(j) check at 7.50 and 8.50 ns that new sample 0 comes at R(j+2) or
R(j+3) and nowhere else (`make fbc4-133-restart-window`).
Every run of the bench also runs at 8.50 ns, on which the grade works as
doune_fbc4 does. `make signoff SIGNOFF_ARGS=--record` from a clean checkout
at commit 5b6ec45 gave SIGNOFF PASS for fbc_lane_133 (29 checks passed) and
doune_fbc4_133 (30), and every own check and the floorplan check passed on
it (60.8 minutes, the released parts, the three- and four-lane parts and
the grade side by side, four threads a step). The same run rebuilt every
released level, with SIGNOFF PASS at each as before and OPEN at release
1.1's ECO, and their routed DEFs are byte for byte those of release 1.6's
run. `make release` on that build, from a checkout of 58ff95e, gave SIGNOFF
PASS for fbc_lane_133 (30 passed) and doune_fbc4_133 (31, the lock and the
record among them), and `make handoff HANDOFF_CHIP=doune_fbc4_133` wrote
1.7's views at 7.50 ns (runs/release_1.7.txt,
runs/handoff_timing_fbc4_133.rst). The kit's extra DRC rules pass on the
grade's layout. After 58ff95e only documents and run records changed.

**Release 1.6, doune_fbc4, stays signed off.** It is doune_fbc3's latest
function at four lanes (64 taps, lags 4 to 67): release 1.0's RTL with the
patches of releases 1.1 to 1.3, release 1.5's CLIPPED built into its RTL,
LANES = 4 and its own patch in doune_fbc4/, which raises the last lane's sum
valid only in the cycle of that lane's last accumulation, so that its input
clock gate closes. It places fbc_lane_lp four times exactly as released,
carries release 1.4's spare cells (528 in 24 clusters) in its own logic, and
has nine SRAMs. Four stacked lanes leave too little height for the capture
buffers beside a 52% core, so the core is 1,617.84 um square at 50.1% flat
utilization, with both capture buffers along the south edge and the
accumulator and the product window along the north edge (the
specification, section Four-lane derivative, and runs/doune_fbc4.rst for
the three arrangements tried). `make signoff
SIGNOFF_ARGS=--record` from a clean checkout at commit 094c1e1 (64.7
minutes, the released parts and the three- and four-lane parts side by side,
four threads a step, with the locked files beside the clone) gave SIGNOFF
PASS for fbc_lane (29 checks passed), doune_fbc (30), fbc_lane_lp (29),
doune_fbc3 (30), doune_fbc3_eco (31, the frozen check among them) and
doune_fbc4 (30), SIGNOFF OPEN for release 1.1's ECO as before, and every own
check and floorplan check passed on the five chips. The routed DEFs of
every released level in that run are byte for byte those of release 1.5's
run at 74beb5f (runs/runs.rst). `make release` on that build, from a checkout of
91f8c62, gave SIGNOFF PASS for fbc_lane_lp (30 passed) and doune_fbc4 (31,
the lock and the record among them), and `make handoff
HANDOFF_CHIP=doune_fbc4` wrote 1.6's views (runs/release_1.6.txt,
runs/handoff_timing_fbc4.rst). After 094c1e1 the cases check rule of CI,
documents and run records changed.

The lanes are released partitions and carry no spares, so a fix inside a
lane still needs every mask (doc/integration.rst, sections Spare cells and
later fixes and Four-lane part). A fix in the chip's own logic can use the
spares in metal, as release 1.5 did on doune_fbc3.

**Releases 1.4 and 1.5 of doune_fbc3 stay signed off.** `make signoff`
builds them beside doune_fbc4 and gave SIGNOFF PASS for both in the run
above. The kit's extra DRC rules, which were started on their layouts and
not finished before, now pass on both (runs/extra_drc_1.4_1.5.rst), and
release 1.5's open wiring of net _17572_ is described in
runs/spares_1.4.rst and the integration notes.

Release 1.4 is
release 1.3's doune_fbc3 with 528 spare cells in 24 clusters over its own
logic, and nothing else changed. Release 1.5, design name doune_fbc3_eco, is
a metal-only ECO on 1.4's routed chip that builds IRQ_PENDING bit 4
(CLIPPED, set when the cancel path's output stage clips either half of a
sample) and IRQ_ENABLE bit 4 from 42 of those spares, with no cell added,
removed or moved and only Metal1 to Metal3 and their vias changed. `make
signoff` from a clean checkout at commit 74beb5f (51.4 minutes,
four threads a step with the two parts side by side, `SIGNOFF_ARGS=--record`, with the locked files beside the
clone) gave SIGNOFF PASS for fbc_lane (29
checks passed), release 1.0's doune_fbc (30), fbc_lane_lp (29), doune_fbc3
(30) and doune_fbc3_eco (31, the frozen check among them), SIGNOFF OPEN for
release 1.1's ECO as in 1.1 (30 passed, its own target nets_rerouted open),
and every own check and floorplan check passed on the four chips. `make release` on that build, from a checkout of
0a1fa8f, gave SIGNOFF PASS for fbc_lane_lp (30 passed), doune_fbc3 (31)
and doune_fbc3_eco (32, the lock and the record among them), and `make handoff
HANDOFF_CHIP=doune_fbc3_eco` wrote 1.5's views. The routed DEFs of
fbc_lane, doune_fbc, the ECO of 1.1 and fbc_lane_lp in that run are byte
for byte those that a checkout of release 1.3's commit 079c425 builds
(runs/runs.rst). After 74beb5f only documents and run records changed.

The lanes are released partitions and carry no spares, so a fix inside a
lane still needs every mask (doc/integration.rst, section Spare cells and
later fixes). Release 1.3 is built from a checkout of its commit 079c425
with `make signoff` there (runs/releases.rst); `make signoff` now builds
1.4's doune_fbc3 in its place.

**Releases 1.2 and 1.3** are signed off as they were released, and each is
built from a checkout of its commit (632a3ba and 079c425) with `make
signoff` there.

**Release 1.1 stays not signed off.** It is release 1.0's routed chip with a
functional ECO, whose own target of at most 1,000 rerouted nets is missed at
1,086. The item stands in signoff/pending with its cause, and runs/eco_1.1.rst
gives the three attempts. Release 1.0 stays signed off, and `make signoff`
rebuilds both unchanged, with SIGNOFF PASS for 1.0 and OPEN for 1.1.

Release 1.4 changes nothing at the pins, and release 1.5 adds only CLIPPED
(doc/interface.rst, section Release 1.5). Release 1.3 places fbc_lane_lp, which keeps
a packed copy of its multiplier's coefficients in its SRAM's spare words so
that a sweep reads the SRAM 8 times instead of 16, and gates the clocks of
its input and port registers, and it gates the clocks of the chip's own
registers that held their value in most cycles (the specification, section
Power recovery of the three-lane part). The chip recovers from a CLK stop on
its own as in releases 1.1 and 1.2: from the sample captured 16 LANES + 16
RX_CLK periods after CLK runs at 117.6 MHz again (64 at three lanes, 48 at
two) every sample leaves TX_D four periods after its capture with the
reference model's value.

The IO ring's IR drop and switching noise are not signed off here; the
integration notes estimate the east side's output switching per nH of package
inductance from the pad Liberty.

Targets and results
-------------------

Timing is the sign-off command's, with extracted parasitics, 5% OCV and the
specification's uncertainty (setup 255 ps, hold 50 ps). Every figure comes
from the run named in its row.

doune_fbc4_eco, release 1.8, from the clean `make signoff` at bc4f1f1 unless the row names another run (runs/doune_fbc4_eco.rst, runs/limits_1.8.rst):

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| CLK, slow corner (1.08 V, 125 C) | 8.50 ns | setup slack +0.546 ns chip, the path of release 1.6; the ECO's new logic +1.658 ns at worst (rdata[5]); +0.965 ns lane | make signoff |
| Hold, fast corner | no violation | +0.031 ns chip, every mode | make signoff |
| Scan modes (CLK 40 ns) | met at both corners | setup +3.290 ns, hold +0.031 ns | make signoff |
| Power on the workload | chip at most 38.0 mW | 35.10 mW (1.6: 35.08 mW); lane copies 4.74 to 4.81 mW, as release 1.6 from their own activity | make signoff (goals), make power-lanes POWER_CHIP=doune_fbc4_eco |
| Tap update against its swap | no update writes a pending bank; UPDATE_LATE at a late swap position | 28.6 samples to spare at 8.50 ns as in 1.6; at 9.52 ns updates 21.5 then 18.5 samples late, taps every second symbol and every sample as the model's; at 9.00 ns with readbacks, at 9.115 ns and with DP_RESET, a restart and ADAPT_EN cleared during late updates as the model gives them; the same four runs pass on the routed netlist | make fbc4-limits; extra bench of the ECO's sign-off run; make eco4-gatesim-late |
| Throughput | 5.6 MSps | 5.882 MSps at the fastest RX_CLK (170 ns) | bench run test=workload |
| Pin-to-pin latency | 4 RX_CLK periods, every sample | 4 periods on every sample sent in all twelve runs | bench |
| ECO's own targets | cells added, removed and moved 0, nets rerouted at most 150, Metal1 to Metal3 alone | 0, 0, 0, 144; every other layer of the GDS as release 1.6's | make signoff (frozen, goals), the ECO's XOR check |
| Spare flops within reach | every register of the chip's own logic within 300 um of an idle spare flop | 287.4 um, 46 spare flops left idle | own check (figures) |
| SRAM read registers, TX_D launch registers, SRAM clock order, cancel path | as release 1.6 | as release 1.6, with the same cells and places | own checks (figures, flat timing) |
| Outline | die at most 5,650,000 um2 | 5,587,361 um2, as release 1.6 | make signoff (goals) |
| Static IR drop, per rail | 3% (chip 2.0%, lane 1.0%) | 0.26% chip | make signoff |
| DRC, LVS, antenna | clean | clean; the kit's extra DRC rules clean too | make signoff; extra rules on the work build's layout, whose DEF is the clean run's |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | lines 99.5%, branches 98.1%, mutants 29 of 30 and 18 of 20; by the design's own bench alone, which binds at a release, 99.2%, 97.4%, 29 of 30 and 17 of 20 | make signoff |

doune_fbc4_133, release 1.7, from the clean `make signoff` at 5b6ec45 unless the row names another run (runs/doune_fbc4_133.rst):

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| CLK, slow corner (1.08 V, 125 C) | 7.50 ns | setup slack +0.216 ns chip (the residual SRAM's read), +0.630 ns lane | make signoff |
| Hold, fast corner | no violation | +0.031 ns chip, +0.087 ns lane, every mode | make signoff |
| Scan modes (CLK 40 ns) | met at both corners | setup +2.719 ns, hold +0.031 ns | make signoff |
| Power on the workload | chip at most 38.0 mW, lane at most 6.7 mW | chip 36.29 mW, lane 4.95 mW, at 7.50 ns; lane copies 4.89 to 4.96 mW from their own activity (the project's estimate scaled by its ratio of 0.881 to sign-off) | make signoff (goals), make power-lanes POWER_CHIP=doune_fbc4_133 (runs/doune_fbc4_133.rst) |
| Throughput | 5.6 MSps | 5.882 MSps at the fastest RX_CLK (170 ns), at 7.50 and at 8.50 ns | bench run test=workload |
| Pin-to-pin latency | 4 RX_CLK periods, every sample | 4 periods on every sample sent, in all twelve runs at 7.50 ns and again at 8.50 ns | bench |
| Update margin at the fastest RX_CLK | the taps updated before the swap | 109.8 samples to spare, measured (77.5 by the schedule's bound, since a lane's longer free stretch at 7.50 ns serves a second access); the estimator's assertion held in every run | make fbc4-limits (runs/limits_1.8.rst), bench |
| Cancel path | at most 6 CLK cycles | 6 register stages | own check (figures) |
| SRAM read registers at the pins | within 100 um | chip SRAMs at most 19.3 um, the lane's 39.1 um | own check (figures) |
| TX_D launch registers beside their pads | within 250 um | at most 78.1 um | own check (figures) |
| SRAM clock order | no SRAM after its output registers | every SRAM ahead, 0.13 to 0.20 ns | own check (flat timing) |
| Spare flops within reach | every register of the chip's own logic within 300 um of an idle spare flop | 295.7 um routed, 288.2 um at the spare stage | own check (figures), figures script on the spare stage's DEF (runs/doune_fbc4_133.rst) |
| Outline | die at most 5,650,000 um2, lane at most 309,000 um2 | 5,587,361 um2, lane 308,956 um2 | make signoff (goals) |
| Starting utilization | 52% +- 2, flat | 50.3% at the floorplan | own check (floorplan) |
| Cells at the chip level | at most 42,000 | 20,734 at synthesis | make signoff (size) |
| Static IR drop, per rail | 3% (chip 2.0%, lane 1.0%) | 0.29% chip (sign-off), 0.32% on the worse rail with the lane (own check) | make signoff, own check (figures) |
| DRC, LVS, antenna | clean | clean; the kit's extra DRC rules clean too | make signoff; extra rules on the work build's layout, whose DEF and GDS are the clean run's apart from the GDS dates |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | chip lines 99.2%, branches 97.6%, mutants 29 of 30 and 17 of 20 (16 of 20 by the design's own bench); lane lines 100%, branches 96.6%, mutants 29 of 30 (28 by the design's own bench) and 18 of 20 | make signoff |

doune_fbc4, release 1.6, from the clean `make signoff` at 094c1e1 unless the row names another run (runs/doune_fbc4.rst):

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Power on the workload | chip at most 38.0 mW | 35.08 mW; lane copies 4.74 to 4.81 mW from their own activity (the project's estimate scaled by its ratio of 0.887 to sign-off), the last lane the lowest | make signoff (goals), make power-lanes (runs/doune_fbc4.rst) |
| CLK, slow corner (1.08 V, 125 C) | 8.50 ns | setup slack +0.546 ns chip, +0.965 ns lane | make signoff |
| Hold, fast corner | no violation | +0.031 ns chip, +0.107 and +0.083 ns at capture A's and B's data inputs, every mode | make signoff, own check (flat timing) |
| Scan modes (CLK 40 ns) | met at both corners | setup +3.290 ns, hold +0.031 ns | make signoff |
| Throughput | 5.6 MSps | 5.882 MSps at the fastest RX_CLK (170 ns) | bench run test=workload |
| Pin-to-pin latency | 4 RX_CLK periods, every sample | 4 periods on every sample sent in all twelve runs | bench |
| Recovery after a CLK stop | returns to normal on its own | 68 quiet samples, every sample exact after them | bench runs test=underrun, test=overrun |
| CLIPPED | as release 1.5, and a clip in a sample later sent as zero counts, clips in samples a restart drops do not, a clip loaded before DP_RESET stays | every clip case of tests/cases/clip4 as the model gives it, the three new steps among them | bench run test=fullscale |
| Cancel path | at most 6 CLK cycles | 6 register stages | own check (figures) |
| SRAM read registers at the pins | within 100 um | chip SRAMs at most 19.3 um, the lane's 39.1 um | own check (figures) |
| TX_D launch registers beside their pads | within 250 um | at most 78.1 um | own check (figures) |
| SRAM clock order | no SRAM after its output registers, lead 0.4 ns in the flow | every SRAM ahead, 0.13 to 0.31 ns, the residual SRAM 0.50 ns (cause in runs/doune_fbc4.rst) | own check (flat timing) |
| Spare flops within reach | every register of the chip's own logic within 300 um of an idle spare flop | 287.4 um routed, 300.0 um at the spare stage | own check (figures) |
| Outline | die at most 5,650,000 um2 | 5,587,361 um2 (2,363.76 um square) | make signoff (goals) |
| Starting utilization | 52% +- 2, flat | 50.1% at the floorplan | own check (floorplan) |
| Cells at the chip level | at most 42,000 | 20,273 at synthesis | make signoff (size) |
| Static IR drop, per rail | 3% (chip 2.0%, lane 1.0%) | 0.26% chip (sign-off), 0.28% on the worse rail with the lane (own check) | make signoff, own check (figures) |
| Signals | Metal1 to Metal5, TopMetal1 | no signal wire on TopMetal2 | make signoff (routing) |
| DRC, LVS, antenna | clean | clean; the kit's extra DRC rules clean too | make signoff; extra rules on the work build's layout, whose DEF is the clean run's byte for byte |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | lines 99.2%, branches 97.6%, mutants 29 of 30 and 17 of 20 | make signoff |
| Cancellation | | echo power 9,004 to 817 (10.4 dB) in the four-lane workload case | reference model (make fbc4-cases) |

doune_fbc3, releases 1.4 and 1.5, from the clean `make signoff` at 74beb5f unless the row names another run (1.5's figure where it differs from 1.4's):

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Power on the workload | chip at most 38.0 mW, lane at most 6.7 mW | chip 28.95 mW, 1.5 28.96 mW (1.3: 28.88), fbc_lane_lp 4.81 mW | make signoff (goals) |
| CLK, slow corner (1.08 V, 125 C) | 8.50 ns | setup slack +0.698 ns chip, 1.5 +0.347 ns (the clip path), +0.965 ns lane | make signoff |
| Hold, fast corner | no violation | +0.069 ns chip in both releases, +0.084 and +0.095 ns at capture A's and B's data inputs, +0.074 ns lane, every mode | make signoff |
| Scan modes (CLK 40 ns) | met at both corners | setup +3.958 ns, hold +0.069 ns | make signoff |
| Throughput | 5.6 MSps | 5.882 MSps at the fastest RX_CLK (170 ns) | bench run test=workload |
| Pin-to-pin latency | 4 RX_CLK periods, every sample | 4 periods on every sample sent in all twelve runs | bench |
| Recovery after a CLK stop | returns to normal on its own | every sample exact from new sample 52 after a restart | bench runs test=underrun, test=overrun |
| CLIPPED (1.5) | set by a clip of either half at either limit, cleared by writing one unless a clip meets the write | every clip and non-clip case of tests/cases/clip3 as the model gives it, a clear swept across a clip one cycle at a time | bench run test=fullscale |
| Cancel path | at most 6 CLK cycles | 6 register stages | own check (figures) |
| SRAM read registers at the pins | within 100 um | chip SRAMs 16 to 19 um, the lane's 39 um | own check (figures) |
| TX_D launch registers beside their pads | within 250 um | at most 78 um | own check (figures) |
| SRAM clock order | no SRAM after its output registers | every SRAM 0.14 to 0.82 ns ahead (the product window's 0.82, runs/spares_1.4.rst gives the cause) | own check (flat timing) |
| Spare flops within reach | every register of the chip's own logic within 300 um of an idle spare flop | 243.4 um; 528 spares in 1.4, 486 idle in 1.5 | own check (figures) |
| ECO's own targets (1.5) | cells added, removed and moved 0, nets rerouted at most 150, Metal1 to Metal3 alone | 0, 0, 0, 137; no change on Via3 to TopMetal2 | make signoff (frozen, goals) |
| Outline | die at most 5,150,000 um2, lane at most 309,000 um2 | 5,064,120 um2, lane 308,956 um2 | make signoff (goals) |
| Starting utilization | 52% +- 2, flat | 51.0% at the floorplan, 51.4% with the spares | own check (floorplan) |
| Static IR drop, per rail | 3% (chip 2.0%, lane 1.0%) | 0.23% with the lane (chip 0.21%, lane 0.03%) | make signoff, own check (figures) |
| Signals | Metal1 to Metal5, TopMetal1 | no signal wire on TopMetal2 | make signoff (routing) |
| DRC, LVS, antenna | clean | clean at both releases | make signoff |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | chip lines 99.0%, branches 97.4%, mutants 29 of 30 and 17 of 20 in both releases with the locked bench alone; lane lines 100%, branches 96.6%, mutants 28 of 30 and 18 of 20 | make release |
| Cancellation | | echo power 9,023 to 760 (10.7 dB) in the workload case | reference model |

doune_fbc, release 1.1 (the ECO), and the lane, from the clean `make signoff` at cc49932 (runs/eco_1.1.rst), which the runs at 632a3ba and 079c425 reproduced with the same routed DEFs:

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| CLK, slow corner | 8.50 ns | setup slack +0.179 ns chip (1.0: +1.114), +0.716 ns lane | make signoff |
| Hold, fast corner | no violation | +0.050 ns chip, +0.075 ns lane, every mode | make signoff |
| Scan modes (CLK 40 ns) | met at both corners | setup +2.935 ns, hold +0.050 ns | make signoff |
| Throughput | 5.6 MSps | 5.882 MSps | bench run test=workload |
| Recovery after a CLK stop | returns to normal on its own | every sample exact from new sample 36 after a restart | bench runs test=underrun, test=overrun |
| Outline | die at most 4,600,000 um2, lane at most 309,000 um2 | 4,598,966 um2, lane 308,956 um2 | make signoff (goals) |
| ECO's own targets | cells added 500, removed 120, moved 48, nets rerouted 1,000 | 401, 99, 48, **1,086 (over)** | make signoff (goals), signoff/pending |
| Static IR drop, per rail | 3% (chip 2.0%, lane 1.0%) | chip 0.26% (VDD), 0.28% with the lane | make signoff |
| DRC, LVS, antenna | clean | clean at every level | make signoff |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | chip lines 98.8%, branches 97.6%, mutants 28 of 30 and 18 of 20; lane lines 100%, branches 96.2%, mutants 28 of 30 and 18 of 20 | make signoff |
| Power | none given | 34.3 mW on the workload | make signoff |

The runs are listed in runs/runs.rst, with a record of each that decided
something: the spare cells and the metal-only ECO in runs/spares_1.4.rst,
the power recovery in runs/power_1.3.rst, the derivative in
runs/doune_fbc3.rst, the ECO in runs/eco_1.1.rst, release 1.0's closure in
runs/closure.rst. runs/releases.rst names each release with its commit and
runs, since a clone carries no tags, and the verdict lines of the clean and
release runs are kept in runs/signoff_*.txt and runs/release_*.txt.

Layout
------

| Level | Outline (um) | Cells | Registers | SRAMs |
|---|---|---|---|---|
| doune_fbc4_eco, release 1.8 | as doune_fbc4 | release 1.6's cells, places and fill; 43 spares in use | 3,213, and 46 spare flops | 5 |
| doune_fbc4_133, release 1.7 | as doune_fbc4 | 19,805 logic cells (20,734 at synthesis), and 528 spares and 168 ties beside them; 42,229 cells over both levels at synthesis | 3,211, and 48 spare flops | 5 |
| fbc_lane_133, placed four times in doune_fbc4_133 | 950.40 x 325.08 | 5,606 | 941 | 1 |
| doune_fbc4, release 1.6 | die 2,363.76 square, core 1,617.60 x 1,617.84 | 19,313 logic cells (20,273 at synthesis), and 528 spares and 168 ties beside them; 41,213 cells over both levels at synthesis | 3,211, and 48 spare flops | 5 |
| fbc_lane_lp, placed four times in doune_fbc4 | 950.40 x 325.08 | 5,475 | 941 | 1 |
| doune_fbc3, release 1.4 | die 2,250.36 square, core 1,504.32 x 1,504.44 | 19,239 logic cells as in 1.3 (35,664 over both levels), and 528 spares and 168 ties beside them | 3,200, and 48 spare flops | 5 |
| doune_fbc3_eco, release 1.5 | as release 1.4 | the same cells, 42 spares in use | 3,202, and 46 spare flops | 5 |
| fbc_lane_lp, placed three times in doune_fbc3 | 950.40 x 325.08 | 5,475 | 941 | 1 |
| doune_fbc, release 1.1 | die 2,144.52 square, core 1,398.24 x 1,398.60 | 21,107 logic cells (32,027 over both levels) | 3,191 | 5 |
| fbc_lane, placed twice in doune_fbc | 950.40 x 325.08 | 5,460 | 921 | 1 |

doune_fbc4_133 keeps doune_fbc4's floorplan, macro arrangement, grid and
spare plan below. Its own placement put symbol timing's multipliers under
the residual SRAM and the MAC's sums under the accumulator, so its bus plan
is its own (doc/bus_plan_fbc4_133.rst).

In doune_fbc4 the four lanes stand in a stack east of the hub column with
their pins toward it and a 76 um column for the TX_D launch registers east
of them. Both capture buffers lie along the south edge under the estimator
band, the accumulator and the product window along the north edge over the
symbol-timing band, and the residual SRAM in the hub column. The stack's
west edge stands half way between two TopMetal1 strap pairs, since a strap
at that edge shorted the wires into the lane pins.

In doune_fbc3 the three lanes stand in a stack east of the hub column with
their pins toward it, the residual SRAM and the product window lie along the
north edge, and the capture buffers and accumulator along the south edge
(the specification, section Three-lane derivative). The read registers of
every SRAM, the lanes' included, are placed at their pins, and the TX_D launch
registers at the east edge beside their pads. Releases 1.3 and 1.4 keep
release 1.2's floorplan, macro arrangement and grid. Release 1.4's spare
clusters are placed after the last global placement, the first two at the
register block and the cancel path's output stage.

Release 1.0's RTL was frozen at commit a4a5b87a1027. Release 1.1's changes
are the patches in eco/. doune_fbc3's RTL is that RTL with both patches and
its own, in doune_fbc3/: LANES = 3 and the testbench reading the three-lane
cases in tests/cases/lanes3 (release 1.2), then release 1.3's restart count
sized from LANES, the low-power lane, the chip's clock gates and the gates
that open during reset. Release 1.5's changes are the patches in
doune_fbc3_eco/ (RTL, testbench and the reference model), and its clip cases
are in tests/cases/clip3. make applies the patches to copies in the build
folder.

Building and testing
--------------------

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (configured in signoff/), the IHP SG13G2 kit in
$PDK_ROOT, the OpenROAD flow's platform files in $FLOW_HOME, KLayout with
its Python module, docutils, and the synthesis, placement and routing,
simulation and equivalence tools that tools/README.rst names with their
versions and steps.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, cases, documents, the restart count check, sign-off's lock, design, bench, coverage and mutant checks at the three lanes, the four chips and the three ECOs' patched copies, the four-lane cases and their bad case, the flow through global placement and the spare stage of doune_fbc, doune_fbc3, doune_fbc4 and doune_fbc4_133 with the lanes' views, equivalence, early constraint checks, the floorplan checks, release 1.8's patch on release 1.6's placed chip with its proof (`make eco4-ci`), its model test and late cases, release 1.6's listed limit at 9.52 ns (`make fbc4-limit-952`), release 1.7's listed misses and restart window runs, and the bad cases of the spare figure, both ECOs' spare mappings, doune_fbc4's own checks, the grade's restart checks, the late cases and the limit run |
| `make signoff` | every level from its sources to GDS (fbc_lane, doune_fbc, the ECO of 1.1 on its routed database, fbc_lane_lp, doune_fbc3 with its spares, the ECO of 1.5 on its routed database, doune_fbc4, the ECO of 1.8 on its routed database, fbc_lane_133, doune_fbc4_133), the whole sign-off run at each, the late update runs on 1.8's routed netlist, and the own checks and floorplan checks on the seven chips, releases 1.0 and 1.1, the three-lane part, the four-lane part with its ECO and its speed grade side by side (`SIGNOFF_ARGS=--record` records the figures) |
| `make release` | the release bars at the releases' lane and chips (`RELEASE_CHIP`, doune_fbc4_eco with fbc_lane_lp for release 1.8; `RELEASE_CHIP=doune_fbc4_133` for release 1.7 with fbc_lane_133; `RELEASE_CHIP=doune_fbc4` for release 1.6 with fbc_lane_lp; `RELEASE_CHIP='doune_fbc3 doune_fbc3_eco'` for releases 1.4 and 1.5; `RELEASE_CHIP=doune_fbc_eco` gives release 1.1's with fbc_lane) |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF, each mode's constraints, timing reports and the pad list in build/handoff/, from a finished sign-off build, with the chip's own lane; release 1.1's chip by default, `HANDOFF_CHIP=doune_fbc4_eco` for release 1.8 (named doune_fbc4, with fbc_lane_lp, doune_fbc4's pad list and the ECO's bus plan), `HANDOFF_CHIP=doune_fbc4_133` for release 1.7 (with fbc_lane_133, its pad list and bus plan, at 7.50 ns), `HANDOFF_CHIP=doune_fbc4` for release 1.6 (with fbc_lane_lp, its pad list and bus plan), `HANDOFF_CHIP=doune_fbc3_eco` for release 1.5 and `HANDOFF_CHIP=doune_fbc3` for release 1.4 (with fbc_lane_lp and the bus plan) and `HANDOFF_CHIP=doune_fbc` for release 1.0's |
| `make eco3-sources`, `make eco3-final` | release 1.5's patched RTL, testbench and model in build/eco3, and the ECO from its patch on 1.4's routed chip to GDS (`eco3-map`, `eco3-patch`, `eco3-equiv-patch`, `eco3-route`, `eco3-gds` for its stages, `eco3-map-bad-placed`, `eco3-check-bad` and `eco3-xor-bad` for its bad cases) |
| `make eco4-sources`, `make eco4-final` | release 1.8's patched RTL, testbench and model in build/eco4, and the ECO from its patch on 1.6's routed chip to GDS (`eco4-synth`, `eco4-map`, `eco4-patch`, `eco4-equiv-patch`, `eco4-route`, `eco4-gds` for its stages, `eco4-ci` for CI, `eco4-map-bad`, `eco4-map-bad-placed`, `eco4-check-bad` and `eco4-xor-bad` for its bad cases) |
| `make fbc4-limits`, `make fbc4-limit-952`, `make eco4-cases`, `make eco4-cases-check`, `make eco4-model-test`, `make eco4-gatesim-late` | the tap update's end against its swap position at 7.50 to 9.52 ns on releases 1.6 and 1.7, release 1.6's listed limit at 9.52 ns, release 1.8's late update cases from its model and their check, the model's test, and the late runs on 1.8's routed netlist (each with a `-bad` case) |
| `make fbc4-133-locked-misses`, `make fbc4-133-restart-window` | release 1.7's listed misses (doune_fbc4's locked bench at 7.50 ns) and the runs whose restart's hold ends at an RX_CLK edge, each with a `-bad` case |
| `make route-overflow ROUTE_OVERFLOW_BUILD=build/CHIP` | the route stage's global-route overflow of a routed chip by layer and by place |
| `make lane-lp`, `make equiv-lane-lp` | fbc_lane_lp from its patched RTL to GDS, LEF and Liberty in build/fbc_lane_lp, and its equivalence with its RTL (`make lane`, `make equiv-lane` for fbc_lane) |
| `make fbc4-sources`, `make fbc4-place`, `make fbc4-final`, `make fbc4-equiv` | doune_fbc4's patched RTL, testbench and model in build/fbc4, its layout through the spare stage and to GDS, and the equivalence of its placed netlist |
| `make fbc4-133-sources`, `make lane-133`, `make fbc4-133-place`, `make fbc4-133-final`, `make equiv-lane-133`, `make fbc4-133-equiv` | release 1.7's patched RTL and testbench in build/fbc4_133, fbc_lane_133 to GDS, LEF and Liberty at 7.50 ns, the chip through the spare stage and to GDS, and the equivalence of both levels' netlists; `make fbc4-133-restart-bad` is the bad case of the bench's restart check |
| `make fbc3-sources`, `make fbc3-final` | doune_fbc3's patched RTL and testbench in build/fbc3/src, and its layout from synthesis to GDS |
| `make eco-sources`, `make eco-final` | the ECO's patched RTL and testbench in build/eco/src, and the ECO from its patch to GDS |
| `make own-checks`, `make own-checks-eco`, `make own-checks-fbc3`, `make own-checks-eco3`, `make own-checks-fbc4`, `make own-checks-eco4`, `make own-checks-fbc4-133` | scan shift and reset-X simulations, flat timing, figures (with the spare figure on doune_fbc3 and its ECO, and `spares-figure-bad`), the bus plan and the pad list, on each chip |
| `make restart-check` | the restart count of fbc_restart at four lanes (68 quiet samples), with `restart-check-bad` on the unsized count |
| `make power-estimate` | the workload power of a layout stage before routing (`POWER_LEVEL`, `POWER_STAGE`), from a sign-off run's activity |
| `make power-lanes-activity`, `make power-lanes` | each lane copy's power on its routed layout from its own activity in the chip's workload run (`POWER_CHIP=doune_fbc4`, `doune_fbc4_eco` or `doune_fbc4_133` for the four-lane parts) |
| `make bus-plan-doc-eco4`, `make bus-plan-doc-fbc4-133`, `make pad-list-update-fbc4-133`, `make bus-plan-doc-eco3`, `make bus-plan-doc-fbc3`, `make pad-list-update-fbc3` | regenerate the bus plans and pad lists of releases 1.8, 1.7, 1.5 and 1.4 from their routed chips (`bus-plan-doc-fbc4`, `pad-list-update-fbc4` for 1.6's, `bus-plan-doc-eco`, `pad-list-update` for release 1.1's) |
| `make cases`, `make fbc3-cases`, `make fbc4-cases` | the test cases from the reference model, at two, three and four lanes |

build/ should be a link to a folder outside the work tree; CI makes its own.
The test command makes the patched sources first and then runs four lanes
of steps side by side: the layout of releases 1.0 to 1.6 with release 1.8's
patch on the placed four-lane chip, the model, case, document and
simulation checks with the speed grade's layout, the speed grade's lane's
sign-off run, and a lane of sign-off runs alone. Each lane then takes the
sign-off command's runs of the levels' sources from a queue, longest first.
Layout, synthesis, equivalence and simulation steps run at four threads and
each sign-off run at its lane's 4, 4, 4 or 3 cores, so CI holds at most 15
cores. It passed its 63 steps in 21.6 minutes on a clean clone of 6f9e160
with an empty HOME on an otherwise quiet machine, against 33.1 minutes for
50 steps one after another at release 1.7. After 6f9e160 only the README
changed.

Releases 1.2 and 1.3 of doune_fbc3 are rebuilt from checkouts of their
commits 632a3ba and 079c425: `make signoff` there builds each with releases
1.0 and 1.1.

Documents
---------

* doc/plan.rst: the specification, with schedules, memories, clocking,
  resets, floorplan, power, margins, the RTL freeze, the ECO, the
  three-lane derivative, its power recovery, its spare cells and
  metal-only ECO, the four-lane derivative, its 133.3 MHz speed grade and
  its update deadline guard as a metal-only ECO.
* doc/interface.rst: pins, SPI and registers, underrun and overrun, power-up
  and resets, enough to verify from, what differs at three and four lanes,
  release 1.5's CLIPPED, what the pins show differently at 133.3 MHz, and
  release 1.8's UPDATE_LATE with what a board sees at each CLK.
* doc/verification.rst: the reference model, case files, bench runs and
  mutants at two, three and four lanes, release 1.3's added bench, release
  1.5's clip cases, the four-lane part's clip steps, the speed grade's
  bench at 7.50 and 8.50 ns, and release 1.8's late update runs and the
  CLK limit runs.
* doc/design_review.rst: the review findings and what covers each.
* doc/bus_plan_fbc4_eco.rst: release 1.8's bus plan, generated from its
  routed chip (flow/doune_fbc4/bus_plan.toml); its pad ring is release
  1.6's.
* doc/bus_plan_fbc4_133.rst and doc/pad_list_fbc4_133.rst: release 1.7's
  bus plan and pad ring, generated from its routed chip
  (flow/doune_fbc4_133/bus_plan.toml).
* doc/bus_plan_fbc4.rst and doc/pad_list_fbc4.rst: release 1.6's bus plan
  and pad ring, generated from its routed chip (flow/doune_fbc4/bus_plan.toml).
* doc/bus_plan.rst and doc/bus_plan_fbc3.rst: the bus plans against the
  routed chips of releases 1.1 and 1.5 (flow/chip/bus_plan.toml,
  flow/eco/bus_plan.toml, flow/doune_fbc3/bus_plan.toml);
  runs/bus_plan_1.0.rst and runs/bus_plan_1.4.rst are releases 1.0's and
  1.4's.
* doc/pad_list.rst and doc/pad_list_fbc3.rst: the pad rings, generated from
  the routed chips.
* doc/integration.rst: board timing, output loads, supplies, test mode,
  hand-off views, and the spare cells with what a later fix needs.
* runs/: the table of runs, the releases with their commits, and a record
  of each run that decided something.

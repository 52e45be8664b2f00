Doune-FBC
=========

Doune-FBC is a single-chip OFDM feedback canceller for WiMAX on-frequency
repeaters, in IHP SG13G2 at 117.6 MHz, in two-, three- and four-lane parts
and a speed grade of the four-lane part at 133.3 MHz. It takes the service-side
transceiver's 12-bit DDR receive bus, subtracts its estimate of the
repeater's own transmit signal leaking back into the receive antenna, applies
gain and returns the result on a matching DDR bus exactly four sample periods
later. The echo estimate is a complex FIR over the transmitted samples in
hardened canceller lanes of 16 taps each, and the taps are learned blindly
from the OFDM cyclic prefix (5 MHz profile: 5.6 MSps, 512-point FFT, 64-sample
prefix). The chip has 56 pads.

The project holds three parts and a speed grade of the four-lane part, built
around the canceller lane. The parts of releases 1.10 to 1.17 carry the SPI
access handshake, which keeps register access exact across a CLK
stop (interface specification, section Access handshake), and those of
releases 1.14 to 1.17 a core ring that keeps the kit's rule TM2.bR.

| Part | Lanes, taps, echo span | SRAMs | Lane | Releases |
|---|---|---|---|---|
| doune_fbc | 2, 32, 5.7 us | 7 | fbc_lane | 1.0; 1.1 by functional ECO (doune_fbc_eco); 1.13, 1.1's function with the handshake, built in full; 1.17, 1.13 with the core ring's TopMetal2 sides 5.0 um apart, built in full |
| doune_fbc3 | 3, 48, 8.6 us | 8 | fbc_lane_lp since 1.3 | 1.2, a derivative; 1.3, its low-power revision; 1.4, with spare cells; 1.5 by metal-only ECO on 1.4 (doune_fbc3_eco); 1.12, 1.5's function with the handshake, built in full; 1.16, 1.12 with the core ring's TopMetal2 sides 5.0 um apart, built in full |
| doune_fbc4 | 4, 64, 11.4 us | 9 | fbc_lane_lp | 1.6, a derivative with release 1.4's spare cells; 1.8 by metal-only ECO on 1.6, the update deadline guard and UPDATE_LATE (doune_fbc4_eco); 1.10, 1.8's function with the handshake, built in full; 1.14, 1.10 with the core ring's TopMetal2 sides 5.0 um apart, built in full |
| doune_fbc4_133 | 4, 64, 11.4 us | 9 | fbc_lane_133 | 1.7, doune_fbc4's function with CLK at 133.3 MHz (7.50 ns), built in full; 1.11, 1.7's function with the handshake, built in full; 1.15, 1.11 with the core ring's TopMetal2 sides 5.0 um apart, built in full |
| doune_fbc10 | 4, 64, 5.7 us at 11.2 MSps | 11 | fbc_lane10 | 1.9 in development: the 10 MHz profile, built in full from its RTL |

![The routed four-lane chip of release 1.14](doc/layout_fbc4.png)

The picture is release 1.14's routed doune_fbc4, made by `make
readme-picture-fbc4` from its work build. Release 1.16's chip is in
doc/layout_fbc3.png, release 1.17's in doc/layout.png and release 1.15's in
doc/layout_fbc4_133.png.

Status
------

**Releases 1.14 (doune_fbc4), 1.15 (doune_fbc4_133), 1.16 (doune_fbc3)
and 1.17 (doune_fbc) are signed off.** Each is the part of release 1.10,
1.11, 1.12 or 1.13 built in full with the core ring's TopMetal2 sides 11 um
wide and 5.0 um apart, where those releases break the kit's rule TM2.bR
(specification, sections Power and Parts revised for the core ring's
spacing; runs/ring_spacing.rst). Their routed DEFs differ from those
releases' only in TopMetal2 shapes and their vias, so placement, routing
and timing are theirs.

Releases 1.10 to 1.13 are each their part built in full from its last
release's series with the SPI access handshake, which mends access lost,
made with another frame's fields or answered with an earlier read's value
across a CLK stop (specification, section SPI access handshake;
runs/spi_handshake.rst). The route stage of releases 1.11 and 1.15 times
its global routes with the Metal1 and Metal5 capacitance that extraction
gives, without which release 1.11's first build missed setup at 7.50 ns by
0.266 ns (specification, section Parts revised with the handshake).

The 10 MHz profile part doune_fbc10 (11.2 MSps, four fbc_lane10 lanes,
release 1.9 when it closes) is in development. Its first full pass, in the
north arrangement, signs off at both levels in the work build of ac44aa7:
fbc_lane10 with setup +0.492 ns and hold +0.086 ns, doune_fbc10 with setup
+1.093 ns, hold +0.071 ns and 57.40 mW at 8.50 ns, 21,252 cells at the chip
level and a die of 2,567.88 um square, with every own check passed
(runs/fbc_lane10.rst, runs/doune_fbc10_layout.rst). It has had no clean
`make signoff` or release run, its RTL is not frozen, and its TX_D[3:0]
delay nets are still open to the route stage's hold repair.

Each release was signed off by a clean `make signoff` of the commit in its
row. runs/releases.rst keeps each release's runs, verdicts and the targets
tables of earlier releases. `make signoff` rebuilds releases 1.14 to 1.17
from this checkout. The older releases are rebuilt from checkouts
of their commits, releases 1.10, 1.12 and 1.13 from 9b471f6, 1.11 from
5d0fd16, releases 1.0, 1.1 and 1.4 to 1.8 all from bc4f1f1, where
the scripts of their ECOs (flow/eco/, flow/doune_fbc3_eco/,
flow/doune_fbc4_eco/) run, and 1.2 and 1.3 from 632a3ba and 079c425.

| Release | Part | State | Commit | Known limits |
|---|---|---|---|---|
| 1.17 | doune_fbc, 1.13 with the core ring's TopMetal2 sides 5.0 um apart | signed off | 6bf227f | no spare cells; release 1.0's core kept, at 52.0% flat |
| 1.16 | doune_fbc3, 1.12 with the core ring's TopMetal2 sides 5.0 um apart | signed off | 6bf227f | lanes without spares |
| 1.15 | doune_fbc4_133, 1.11 with the core ring's TopMetal2 sides 5.0 um apart | signed off | 6bf227f | CLK 110.1 MHz up to 133.3 MHz, with 1.6's fault below 110.1 MHz; 109.8 samples to spare at 133.3 MHz; the locked four-lane bench's test=fullscale, underrun and overrun fail at 7.50 ns where a restart's hold ends near an RX_CLK edge, listed in CI (`make fbc4-133-locked-misses`); lanes without spares |
| 1.14 | doune_fbc4, 1.10 with the core ring's TopMetal2 sides 5.0 um apart | signed off | 6bf227f | the CLK limits of 1.8 below; lanes without spares; the late update runs are an extra bench, so the design's own bench, which binds at a release, does not reach the guard |
| 1.13 | doune_fbc, 1.1's function with the handshake | signed off | 9b471f6 | no spare cells; release 1.0's core kept, at 52.0% flat; the core ring breaks the kit's rule TM2.bR in 2 places, doune_fbc:drc:rule/TM2.bR (fixed in 1.17) |
| 1.12 | doune_fbc3, 1.5's function with the handshake | signed off | 9b471f6 | lanes without spares; the core ring breaks the kit's rule TM2.bR in 2 places, doune_fbc3:drc:rule/TM2.bR (fixed in 1.16) |
| 1.11 | doune_fbc4_133, 1.7's function with the handshake | signed off | 5d0fd16 | CLK 110.1 MHz up to 133.3 MHz, with 1.6's fault below 110.1 MHz; 109.8 samples to spare at 133.3 MHz; the locked four-lane bench's test=fullscale, underrun and overrun fail at 7.50 ns where a restart's hold ends near an RX_CLK edge, listed in CI (`make fbc4-133-locked-misses`); lanes without spares; the core ring breaks the kit's rule TM2.bR in 2 places, doune_fbc4_133:drc:rule/TM2.bR (fixed in 1.15) |
| 1.10 | doune_fbc4, 1.8's function with the handshake | signed off | 9b471f6 | the CLK limits of 1.8 below; lanes without spares; the late update runs are an extra bench, so the design's own bench, which binds at a release, does not reach the guard; the core ring breaks the kit's rule TM2.bR in 2 places, doune_fbc4:drc:rule/TM2.bR (fixed in 1.14) |
| 1.8 | doune_fbc4_eco, metal-only ECO on 1.6 | signed off | bc4f1f1 | SPI access across a CLK stop (fixed in 1.10); CLK 100.0 MHz (10.0 ns) up to 117.6 MHz at the fastest RX_CLK (170 ns), taps every symbol from 110.1 MHz and every second symbol below it, with UPDATE_LATE; below 117.6 MHz a CLK stop that read pacing recovers sends more samples as zero (the three-edge stop up to k+33 at 105 MHz, k+31 in 20 of 96 CLK phases), and the bound of 80 RX_CLK periods holds down to 106.7 MHz; at 17 cycles a sample (100.0 MHz at the fastest RX_CLK) pacing gains nothing, so a stop that leaves samples waiting is not recovered and every later sample is sent as zero while RX_CLK stays that fast; the core ring breaks the kit's rule TM2.bR in 2 places, doune_fbc4_eco:drc:rule/TM2.bR (fixed in 1.14) |
| 1.7 | doune_fbc4_133 | signed off | 5b6ec45 | SPI access across a CLK stop (fixed in 1.11); CLK 110.1 MHz up to 133.3 MHz, with 1.6's fault below 110.1 MHz; 109.8 samples to spare at 133.3 MHz; the locked four-lane bench's test=fullscale, underrun and overrun fail at 7.50 ns where a restart's hold ends near an RX_CLK edge, listed in CI (`make fbc4-133-locked-misses`); the core ring breaks the kit's rule TM2.bR in 2 places, doune_fbc4_133:drc:rule/TM2.bR (fixed in 1.15) |
| 1.6 | doune_fbc4 | signed off | 094c1e1 | SPI access across a CLK stop; below 110.1 MHz the taps go wrong with no event; the core ring breaks the kit's rule TM2.bR in 2 places, doune_fbc4:drc:rule/TM2.bR (fixed in 1.14) |
| 1.5, 1.4 | doune_fbc3_eco, metal-only ECO on 1.4; doune_fbc3 with spare cells | signed off | 74beb5f | SPI access across a CLK stop (fixed in 1.12); lanes without spares; the core ring breaks the kit's rule TM2.bR in 2 places, doune_fbc3_eco and doune_fbc3:drc:rule/TM2.bR (fixed in 1.16) |
| 1.3, 1.2 | doune_fbc3 | signed off | 079c425, 632a3ba | SPI access across a CLK stop; no spare cells; the core ring breaks the kit's rule TM2.bR in 2 places, doune_fbc3:drc:rule/TM2.bR (fixed in 1.16) |
| 1.1 | doune_fbc_eco, functional ECO on 1.0 | not signed off | cc49932 | SPI access across a CLK stop (fixed in 1.13); the ECO's own target of at most 1,000 rerouted nets missed at 1,086; the core ring breaks the kit's rule TM2.bR in 2 places, doune_fbc_eco:drc:rule/TM2.bR (fixed in 1.17) |
| 1.0 | doune_fbc | signed off | 691b330 | SPI access across a CLK stop; no automatic restart; the core ring breaks the kit's rule TM2.bR in 2 places, doune_fbc:drc:rule/TM2.bR (fixed in 1.17) |

The CLK limits scale with RX_CLK, since they are cycles a sample period. At
the nominal 178.6 ns the guard updates every symbol down to 104.8 MHz and
the part works down to 95.2 MHz (interface specification, section Release
1.8).

Pending items, listed misses and known issues:

* signoff/pending is empty. Release 1.1's open target stays with its
  commit (runs/eco_1.1.rst).
* Release 1.15's three runs of the locked bench at 7.50 ns, as those of
  releases 1.7 and 1.11, fail with 3, 180 and 125 errors (fullscale,
  underrun and overrun), listed in CI beside the restart window runs
  (`make fbc4-133-restart-window`).
* Known issue of releases 1.0 to 1.13: the core ring's TopMetal2 sides lie
  4.0 um apart and break the kit's rule TM2.bR (5.0 um beside a TopMetal2
  line wider than 5.0 um over a run of more than 50.0 um) in 2 places a
  chip, 4.00 um over the core's width on the north and south sides:
  doune_fbc:drc:rule/TM2.bR (1.0, 1.13; doune_fbc_eco in 1.1),
  doune_fbc3:drc:rule/TM2.bR (1.2 to 1.4, 1.12; doune_fbc3_eco in 1.5),
  doune_fbc4:drc:rule/TM2.bR (1.6, 1.10; doune_fbc4_eco in 1.8) and
  doune_fbc4_133:drc:rule/TM2.bR (1.7, 1.11). The own check `make
  wide-space` found them on the four chips of 85b905d's build, at
  (1072.08, 350.44) and (1072.08, 1789.04) um on doune_fbc; on the older
  releases they follow from the same ring settings, with no run on their
  commits. Releases 1.14 to 1.17 mend them (runs/ring_spacing.rst).
* The sign-off command's DRC does not find TM2.bR between two wide lines,
  since the kit's deck shields that measurement, so the own check `make
  wide-space` stands in for it on every chip. The kit's deck measures the
  wide-line spaces of Metal1 to Metal5 (M1.e, M1.f, Mn.e, Mn.f) the same
  way, and no own check covers those.
* Release 1.6's limit at 9.52 ns is shown at bc4f1f1 (`make fbc4-limit-952`,
  runs/limits_1.8.rst).
* The IO ring's IR drop and switching noise are not signed off here. The
  integration notes estimate the east side's output switching per nH of
  package inductance from the pad Liberty.

Targets and results
-------------------

Timing is the sign-off command's, with extracted parasitics, 5% OCV and the
specification's uncertainty (setup 255 ps, hold 50 ps). Every figure comes
from the run named in its row. The tables of releases 1.10 and earlier are in
runs/releases.rst, section Targets and results of earlier releases.

doune_fbc4, release 1.14, from the clean `make signoff` at 6bf227f (runs/ring_spacing.rst):

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| CLK, slow corner (1.08 V, 125 C) | 8.50 ns | setup slack +1.215 ns chip (residual SRAM to old_raw_q), +0.965 ns lane | make signoff |
| Hold, fast corner | no violation | +0.086 ns chip in func, +0.085 ns in shift and capture | make signoff |
| Scan modes (CLK 40 ns) | met at both corners | setup +29.06 ns, hold +0.085 ns | make signoff |
| Power on the workload | chip at most 38.0 mW | 35.20 mW | make signoff (goals) |
| Tap update against its swap | no update writes a pending bank; UPDATE_LATE at a late swap position | the guard's four late update runs pass in the sign-off run and on the routed netlist, from X, ones and a random start | extra bench of the sign-off run; make fbc4-gatesim-late |
| SPI access across a CLK stop | no access lost, merged or answered with another's value; BUSY and NO_DATA as specified | test=spi's CLK stop cases pass (released RTL: GAIN write lost, ID read returns 0100 and 1804, the old assertion fires) | bench; runs/spi_handshake.rst |
| Throughput | 5.6 MSps | 5.882 MSps at the fastest RX_CLK (170 ns) | bench run test=workload |
| Pin-to-pin latency | 4 RX_CLK periods, every sample | 4 periods on every sample sent in all twelve runs | bench |
| Spare flops within reach | every register of the chip's own logic within 300 um of an idle spare flop | 276.3 um, 48 spare flops left idle | own check (figures) |
| Outline | die at most 5,650,000 um2 | 5,587,361 um2 | make signoff (goals) |
| Static IR drop, per rail | 3% (chip 2.0%, lane 1.0%) | 0.32% chip | make signoff |
| DRC, LVS, antenna | clean | clean | make signoff |
| Space beside wide TopMetal2 (the kit's rule TM2.bR) | 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um | no place breaks it (2 in release 1.10) | own check (make wide-space) |
| Coverage, mutants | 90%; 85% and 70% | lines 99.5%, branches 98.1%, mutants 29 of 30 and 18 of 20 | make signoff |

Release 1.16 (doune_fbc3) signs off with setup +1.029 ns, hold +0.050 ns,
28.97 mW and 241.6 um to the farthest idle spare flop, release 1.17
(doune_fbc) with setup +1.073 ns, hold +0.077 ns and 33.87 mW, and release
1.15 (doune_fbc4_133) at CLK 7.50 ns with setup +0.336 ns, hold +0.053 ns,
36.52 mW (limit 38.0) and 251.8 um to the farthest idle spare flop, in the
same run. Each of the four keeps the timing, power and spare figures of the
release that it replaces, and no TopMetal2 place of any breaks TM2.bR.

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
| `bash .ci/run` | the test command: model self-test, cases, documents, the restart count check, sign-off's lock, design, bench, coverage and mutant checks at the three lanes, the four chips and the 10 MHz part and its lane, the four-lane cases, late cases and model test with their bad cases, the flow through global placement and the spare stage of the four chips with the lanes' views, equivalence, early constraint checks, the floorplan checks, release 1.7's listed misses and restart window runs, the 10 MHz part's sources, model test, cases check, synthesis and lane equivalence, and the bad cases of the spare figure, doune_fbc4's own checks, the grade's restart and floorplan checks and the TopMetal2 wide-space check |
| `make signoff` | every level from its sources to GDS (fbc_lane, doune_fbc, fbc_lane_lp, doune_fbc3, doune_fbc4, fbc_lane_133, doune_fbc4_133), the whole sign-off run at each, the late update runs on doune_fbc4's routed netlist, and the own checks and floorplan checks on the four chips, the parts side by side (`SIGNOFF_ARGS=--record` records the figures) |
| `make release` | the release bars at a release's lane and chip (`RELEASE_CHIP`, doune_fbc4 with fbc_lane_lp for release 1.14 by default; doune_fbc3 for 1.16, doune_fbc for 1.17 with fbc_lane, doune_fbc4_133 for 1.15 with fbc_lane_133) |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF, each mode's constraints, timing reports, the pad list and bus plan in build/handoff/, from a finished sign-off build, with the chip's own lane (`HANDOFF_CHIP`, doune_fbc by default, doune_fbc3, doune_fbc4 or doune_fbc4_133) |
| `make top-sources`, `make fbc3-sources`, `make fbc4-sources`, `make fbc4-133-sources` | each part's patched RTL, testbench and model: build/fbc_part (1.17), build/fbc3_part (1.16, with build/fbc3 for fbc_lane_lp), build/fbc4 (1.14), build/fbc4_133 (1.15) |
| `make lane`, `make lane-lp`, `make lane-133` | each lane from its RTL to GDS, LEF and Liberty (`equiv-lane`, `equiv-lane-lp`, `equiv-lane-133` for their equivalence) |
| `make top-final`, `make fbc3-final`, `make fbc4-final`, `make fbc4-133-final` | each chip from synthesis to GDS (`top-place`, `fbc3-place`, `fbc4-place`, `fbc4-133-place` through the spare stage; `equiv`, `fbc3-equiv`, `fbc4-equiv`, `fbc4-133-equiv` for the placed netlist's equivalence) |
| `make fbc4-limits`, `make fbc4-model-test`, `make fbc4-late-cases-check`, `make fbc4-gatesim-late` | the tap update's end against its swap position at 7.50 to 9.52 ns on doune_fbc4 and the speed grade, the guard's model test and late cases, and the late runs on doune_fbc4's routed netlist (the late cases and late runs each with a `-bad` case) |
| `make fbc4-133-locked-misses`, `make fbc4-133-restart-window` | release 1.15's listed misses, as 1.11's (doune_fbc4's locked bench at 7.50 ns) and the runs whose restart's hold ends at an RX_CLK edge, each with a `-bad` case |
| `make own-checks`, `make own-checks-fbc3`, `make own-checks-fbc4`, `make own-checks-fbc4-133` | scan shift and reset-X simulations, flat timing, figures (with the spare figure where the chip has spares, and `spares-figure-bad`), the bus plan, the pad list and the space beside wide TopMetal2 (`wide-space`, the kit's rule TM2.bR, with `wide-space-bad`), on each chip (`bus-plan-doc`, `bus-plan-doc-fbc3`, `bus-plan-doc-fbc4`, `bus-plan-doc-fbc4-133` write the bus plans again) |
| `make route-overflow ROUTE_OVERFLOW_BUILD=build/CHIP` | the route stage's global-route overflow of a routed chip by layer and by place |
| `make restart-check` | the restart count of fbc_restart at four lanes (68 quiet samples), with `restart-check-bad` on the unsized count |
| `make power-estimate`, `make power-lanes` | the workload power of a layout stage before routing, and each lane copy's power on its routed layout from its own activity (`POWER_CHIP=doune_fbc4` or `doune_fbc4_133`) |
| `make fbc10-sources`, `make fbc10-synth`, `make lane10-equiv` | the 10 MHz part's patched sources and model, its synthesis, and its lane's equivalence; the fbc10- and lane10- layout targets build it further |
| `make cases`, `make fbc3-cases`, `make fbc4-cases` | the test cases from the reference model, at two, three and four lanes |

build/ should be a link to a folder outside the work tree; CI makes its own.
The test command runs its steps in four lanes side by side and holds at most
15 cores. runs/releases.rst, section The test command, gives its lanes and
its time on a clean clone. A clean clone of 03de32e passed 63 steps in
22.7 minutes with an empty HOME.

Documents
---------

* doc/plan.rst: the specification, with schedules, memories, clocking,
  resets, floorplan, power, margins, the RTL freeze, the ECO, the
  three-lane derivative, its power recovery, its spare cells and
  metal-only ECO, the four-lane derivative, its 133.3 MHz speed grade, its
  update deadline guard as a metal-only ECO, the SPI access handshake and
  the parts revised with it, and the 10 MHz profile derivative.
* doc/interface.rst: pins, SPI with its access handshake and registers, underrun and overrun, power-up
  and resets, enough to verify from, what differs at three and four lanes,
  release 1.5's CLIPPED, what the pins show differently at 133.3 MHz, and
  release 1.8's UPDATE_LATE with what a board sees at each CLK.
* doc/verification.rst: the reference model, case files, bench runs and
  mutants at two, three and four lanes, release 1.3's added bench, release
  1.5's clip cases, the four-lane part's clip steps, the speed grade's
  bench at 7.50 and 8.50 ns, and release 1.8's late update runs and the
  CLK limit runs.
* doc/design_review.rst: the review findings and what covers each.
* doc/integration.rst: board timing, output loads, supplies, test mode,
  hand-off views, and the spare cells with what a later fix needs.
* runs/: the table of runs (runs/runs.rst), the releases with their
  commits (runs/releases.rst, since a clone carries no tags), the verdict
  lines of the clean and release runs (runs/signoff_*.txt,
  runs/release_*.txt), and a record of each run that decided something:
  the core ring's spacing and releases 1.14 to 1.17 in
  runs/ring_spacing.rst, the handshake and releases 1.10 to 1.13 in
  runs/spi_handshake.rst,
  release 1.8's in runs/doune_fbc4_eco.rst and runs/limits_1.8.rst, the
  spare cells and the metal-only ECO in runs/spares_1.4.rst, the power
  recovery in runs/power_1.3.rst, the derivative in runs/doune_fbc3.rst,
  the ECO in runs/eco_1.1.rst, release 1.0's closure in runs/closure.rst.

The bus plans and pad rings are generated from the routed chips, each bus
plan with the settings named beside it:

| Part | Bus plan | Pad ring |
|---|---|---|
| doune_fbc4 | 1.14: doc/bus_plan_fbc4.rst (flow/doune_fbc4/bus_plan.toml) | doc/pad_list_fbc4.rst |
| doune_fbc4_133 | 1.15: doc/bus_plan_fbc4_133.rst (flow/doune_fbc4_133/bus_plan.toml) | doc/pad_list_fbc4_133.rst |
| doune_fbc3 | 1.16: doc/bus_plan_fbc3.rst (flow/doune_fbc3/bus_plan.toml) | doc/pad_list_fbc3.rst |
| doune_fbc | 1.17: doc/bus_plan.rst (flow/chip/bus_plan.toml, flow/chip/bus_plan_restart.toml) | doc/pad_list.rst |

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
| doune_fbc10 | 4, 64, 5.7 us at 11.2 MSps | 11 | fbc_lane10 | 1.9 in development: the 10 MHz profile, built in full from its RTL |

![The routed four-lane chip after release 1.8's metal-only ECO](doc/layout_fbc4_eco.png)

The picture is release 1.8's routed doune_fbc4_eco, made by `make
readme-picture-eco4` from the DEF of its work build, which is byte for byte
the DEF of the clean `make signoff` run. Release 1.7's chip is in
doc/layout_fbc4_133.png, release 1.6's in doc/layout_fbc4.png, release
1.5's in doc/layout_fbc3.png and release 1.1's in doc/layout.png.

Status
------

**Release 1.8, doune_fbc4_eco, is signed off**, and so is every earlier
release but 1.1.

The 10 MHz profile part doune_fbc10 (11.2 MSps, 1,152-sample symbols, four
fbc_lane10 lanes with two complex multipliers each, release 1.9 when it
closes) is in development and not signed off. Its specification and design
review R11, model, RTL patches in doune_fbc10/ and bench are in, and at
commit 2ffe093 the sign-off command's source checks pass (bench_msps
11.765, lines 99.07%, branches 98.05%, mutants 26 of 30 and 16 of 20). Its
first synthesis gave 21,286 cells at the chip level and 9,297 in the lane,
for a core of about 1,822 um square at 52% flat. The floorplan trials and
the first full pass have not been run (runs/doune_fbc10.rst). `make
fbc10-sources`, `make fbc10-synth`, `make lane10-equiv` and the fbc10- and
lane10- layout targets build it.

Each release was signed off by a clean `make signoff` of the commit in its
row. runs/releases.rst keeps each release's runs, verdicts, design story
and layout, and the targets tables of the releases before 1.8. `make
signoff` rebuilds releases 1.0, 1.1 and 1.4 to 1.8 from this checkout.
Releases 1.2 and 1.3 of doune_fbc3 are rebuilt from checkouts of their
commits 632a3ba and 079c425, where `make signoff` builds each with releases
1.0 and 1.1.

| Release | Part | State | Commit | Known limits |
|---|---|---|---|---|
| 1.8 | doune_fbc4_eco, metal-only ECO on 1.6 | signed off | bc4f1f1 | CLK 100.0 MHz (10.0 ns) up to 117.6 MHz at the fastest RX_CLK (170 ns), taps every symbol from 110.1 MHz and every second symbol below it, with UPDATE_LATE; lanes without spares; 144 of the ceiling of 150 nets rerouted, so a later metal fix has little room left in this count; below 117.6 MHz a CLK stop that read pacing recovers sends more samples as zero (the three-edge stop up to k+33 at 105 MHz, k+31 in 20 of 96 CLK phases), and the bound of 80 RX_CLK periods holds down to 106.7 MHz; at 17 cycles a sample (100.0 MHz at the fastest RX_CLK) pacing gains nothing, so a stop that leaves samples waiting is not recovered and every later sample is sent as zero while RX_CLK stays that fast; the late update runs are an extra bench, so the design's own bench, which binds at a release, does not reach the guard |
| 1.7 | doune_fbc4_133 | signed off | 5b6ec45 | CLK 110.1 MHz up to 133.3 MHz, with 1.6's fault below 110.1 MHz; 109.8 samples to spare at 133.3 MHz; as 1.6 otherwise; the locked four-lane bench's test=fullscale, underrun and overrun fail at 7.50 ns where a restart's hold ends near an RX_CLK edge, listed in CI (`make fbc4-133-locked-misses`) |
| 1.6 | doune_fbc4 | signed off | 094c1e1 | CLK 110.1 MHz (9.08 ns) up to 117.6 MHz; below 110.1 MHz the taps go wrong with no event (111.7 MHz with a readback every 20 samples); lanes without spares; the farthest register from an idle spare flop is 300.0 um at the spare stage, at its limit; the ECO mapping is not timing-aware |
| 1.5 | doune_fbc3_eco, metal-only ECO on 1.4 | signed off | 74beb5f | lanes without spares; net _17572_ keeps 78.4 um of wiring with no load (doc/integration.rst) |
| 1.4 | doune_fbc3 with spare cells | signed off | 74beb5f | lanes without spares |
| 1.3 | doune_fbc3, low-power revision | signed off | 079c425 | no spare cells; built only from a checkout of its commit |
| 1.2 | doune_fbc3 | signed off | 632a3ba | no spare cells; built only from a checkout of its commit |
| 1.1 | doune_fbc_eco, functional ECO on 1.0 | not signed off | cc49932 | the ECO's own target of at most 1,000 rerouted nets missed at 1,086 |
| 1.0 | doune_fbc | signed off | 691b330 | no spare cells |

The CLK limits scale with RX_CLK, since they are cycles a sample period. At
the nominal 178.6 ns release 1.8 updates every symbol down to 104.8 MHz and
works down to 95.2 MHz (interface specification, section Release 1.8).

Pending and listed misses:

* signoff/pending holds release 1.1's `doune_fbc_eco:goals:nets_rerouted`,
  1,086 nets rerouted against 1,000, with its cause and three attempts
  (runs/eco_1.1.rst). `make signoff` gives SIGNOFF OPEN for it.
* Release 1.6's limit at 9.52 ns stays listed in CI (`make
  fbc4-limit-952`): its first update ends 21.5 samples after its swap
  position, its second is written from the wrong bank, and TX_D leaves the
  model at sample 3,456 (runs/limits_1.8.rst).
* Release 1.7's three runs of the locked bench at 7.50 ns fail with 3, 180
  and 125 errors (fullscale, underrun and overrun), listed in CI beside the
  restart window runs (`make fbc4-133-restart-window`).
* The IO ring's IR drop and switching noise are not signed off here. The
  integration notes estimate the east side's output switching per nH of
  package inductance from the pad Liberty.

Targets and results
-------------------

Timing is the sign-off command's, with extracted parasitics, 5% OCV and the
specification's uncertainty (setup 255 ps, hold 50 ps). Every figure comes
from the run named in its row. The tables of releases 1.7, 1.6, 1.4 and 1.5,
and 1.1 are in runs/releases.rst, section Targets and results of earlier
releases.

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
| `bash .ci/run` | the test command: model self-test, cases, documents, the restart count check, sign-off's lock, design, bench, coverage and mutant checks at the three lanes, the four chips and the three ECOs' patched copies, the four-lane cases and their bad case, the flow through global placement and the spare stage of doune_fbc, doune_fbc3, doune_fbc4 and doune_fbc4_133 with the lanes' views, equivalence, early constraint checks, the floorplan checks, release 1.8's patch on release 1.6's placed chip with its proof (`make eco4-ci`), its model test and late cases, release 1.6's listed limit at 9.52 ns (`make fbc4-limit-952`), release 1.7's listed misses and restart window runs, doune_fbc10's and fbc_lane10's sources, bench, coverage and mutants, the derivative's model test, cases check, synthesis and lane equivalence, and the bad cases of the spare figure, both ECOs' spare mappings, doune_fbc4's own checks, the grade's restart checks, the late cases and the limit run |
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

build/ should be a link to a folder outside the work tree; CI makes its own.
The test command runs its steps in four lanes side by side and holds at most
15 cores. runs/releases.rst, section The test command, gives its lanes and
its time on a clean clone. With doune_fbc10's sources, model, cases,
synthesis, lane equivalence and the sign-off command's source checks of
doune_fbc10 and fbc_lane10 added, a clean clone of becce8e passed 71
steps in 20.6 minutes with an empty HOME, on a machine that other runs
were also loading.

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
* doc/integration.rst: board timing, output loads, supplies, test mode,
  hand-off views, and the spare cells with what a later fix needs.
* runs/: the table of runs (runs/runs.rst), the releases with their
  commits (runs/releases.rst, since a clone carries no tags), the verdict
  lines of the clean and release runs (runs/signoff_*.txt,
  runs/release_*.txt), and a record of each run that decided something:
  release 1.8's in runs/doune_fbc4_eco.rst and runs/limits_1.8.rst, the
  spare cells and the metal-only ECO in runs/spares_1.4.rst, the power
  recovery in runs/power_1.3.rst, the derivative in runs/doune_fbc3.rst,
  the ECO in runs/eco_1.1.rst, release 1.0's closure in runs/closure.rst.

The bus plans and pad rings are generated from the routed chips, each bus
plan with the settings named beside it:

| Part | Bus plan | Pad ring |
|---|---|---|
| doune_fbc4_eco | 1.8: doc/bus_plan_fbc4_eco.rst (flow/doune_fbc4/bus_plan.toml) | release 1.6's |
| doune_fbc4_133 | 1.7: doc/bus_plan_fbc4_133.rst (flow/doune_fbc4_133/bus_plan.toml) | doc/pad_list_fbc4_133.rst |
| doune_fbc4 | 1.6: doc/bus_plan_fbc4.rst (flow/doune_fbc4/bus_plan.toml) | doc/pad_list_fbc4.rst |
| doune_fbc3 | 1.5: doc/bus_plan_fbc3.rst (flow/doune_fbc3/bus_plan.toml); 1.4: runs/bus_plan_1.4.rst | doc/pad_list_fbc3.rst |
| doune_fbc | 1.1: doc/bus_plan.rst (flow/chip/bus_plan.toml, flow/eco/bus_plan.toml); 1.0: runs/bus_plan_1.0.rst | doc/pad_list.rst |

Doune-FBC
=========

Doune-FBC is a single-chip OFDM feedback canceller for WiMAX on-frequency
repeaters, in IHP SG13G2 at 117.6 MHz. It takes the service-side
transceiver's 12-bit DDR receive bus, subtracts its estimate of the
repeater's own transmit signal leaking back into the receive antenna, applies
gain and returns the result on a matching DDR bus exactly four sample periods
later. The echo estimate is a complex FIR over the transmitted samples in
hardened canceller lanes of 16 taps each, and the taps are learned blindly
from the OFDM cyclic prefix (5 MHz profile: 5.6 MSps, 512-point FFT, 64-sample
prefix). The chip has 56 pads.

The project holds two parts built around the same hardened lane, fbc_lane:

| Part | Lanes, taps, echo span | SRAMs | Cells over both levels | Releases |
|---|---|---|---|---|
| doune_fbc | 2, 32, 5.7 us | 7 | about 32,000 | 1.0, and 1.1 by functional ECO (design name doune_fbc_eco) |
| doune_fbc3 | 3, 48, 8.6 us | 8 | about 37,600 | 1.2, a derivative built in full from its RTL |

![The routed three-lane chip](doc/layout_fbc3.png)

The picture is release 1.2's routed doune_fbc3, made from the DEF of the
clean `make signoff` run by `make readme-picture-fbc3`. Release 1.1's chip is
in doc/layout.png.

Status
------

**Release 1.2, the three-lane derivative doune_fbc3, is signed off.**
`make signoff` from a clean checkout at commit 632a3ba (67.8 minutes, four
threads, `SIGNOFF_ARGS=--record`) gave SIGNOFF PASS for fbc_lane (28 checks
passed), for release 1.0's doune_fbc (29, rebuilt unchanged) and for
doune_fbc3 (29), SIGNOFF OPEN for release 1.1's ECO as in 1.1 (29 passed, its
own target nets_rerouted open), and every own check passed on all three
chips. The lock printed N/A in that clone, which has no lock beside it. `make
release` on that build, from a checkout of fdc0e78 where the lock was
compared, gave SIGNOFF PASS for fbc_lane (30 passed) and doune_fbc3 (31
passed, the lock and the record among them). `make handoff
HANDOFF_CHIP=doune_fbc3` then wrote the derivative's views. After
632a3ba only documents and run records changed. The routed DEFs of all three
chips in that run are byte for byte those of the work builds and, for
doune_fbc and the ECO, of release 1.1's run.

**Release 1.1 stays not signed off.** It is release 1.0's routed chip with a
functional ECO, whose own target of at most 1,000 rerouted nets is missed at
1,086. The item stands in signoff/pending with its cause, and runs/eco_1.1.rst
gives the three attempts. Release 1.0 stays signed off, and `make signoff`
rebuilds and signs it off unchanged.

Release 1.1 and the derivative carry the recovery after a CLK stop: the chip returns to
normal operation on its own, and from the sample captured 16 LANES + 16
RX_CLK periods after CLK runs at 117.6 MHz again (48 at two lanes, 64 at
three) every sample leaves TX_D four periods after its capture with the
reference model's value. doune_fbc3 differs at the pins only in what its
third lane brings (the interface specification, section Three-lane
derivative): LANES reads 3, readback reaches lane 2, and after an automatic
restart new samples 0 to 51 are sent as zero.

The IO ring's IR drop and switching noise are not signed off here; the
integration notes estimate the east side's output switching per nH of package
inductance from the pad Liberty.

Targets and results
-------------------

Timing is the sign-off command's, with extracted parasitics, 5% OCV and the
specification's uncertainty (setup 255 ps, hold 50 ps). Every figure comes
from the run named in its row.

doune_fbc3, release 1.2, from the clean `make signoff` at 632a3ba unless the row names another run:

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| CLK, slow corner (1.08 V, 125 C) | 8.50 ns | setup slack +0.454 ns | make signoff |
| Hold, fast corner | no violation | +0.037 ns, every mode | make signoff |
| Scan modes (CLK 40 ns) | met at both corners | setup +2.325 ns, hold +0.037 ns | make signoff |
| Throughput | 5.6 MSps | 5.882 MSps at the fastest RX_CLK (170 ns) | bench run test=workload |
| Pin-to-pin latency | 4 RX_CLK periods, every sample | 4 periods on every sample sent in all twelve runs | bench |
| Recovery after a CLK stop | returns to normal on its own | every sample exact from new sample 52 after a restart | bench runs test=underrun, test=overrun |
| Cancel path | at most 6 CLK cycles | 6 register stages | own check (figures) |
| SRAM read registers at the pins | chip SRAMs within 100 um | 16 to 19 um; the lane's SRAM 260 um (released lane, stated) | own check (figures) |
| TX_D launch registers beside their pads | within 250 um | at most 78 um | own check (figures) |
| SRAM clock order | no SRAM after its output registers | every SRAM 0.14 to 0.74 ns ahead | own check (flat timing) |
| Outline | die at most 5,150,000 um2 | 5,064,120 um2 (2,250.36 um square) | make signoff (goals) |
| Static IR drop, per rail | 3% (chip 2.0%, lane 1.0%) | chip 0.33% (VSS), 0.35% with the lane | make signoff, own check (figures) |
| Signals | Metal1 to Metal5, TopMetal1 | no signal wire on TopMetal2 | make signoff (routing) |
| DRC, LVS, antenna | clean | clean; the kit's extra DRC rules clean too | make signoff; signoff/doune_fbc3_extra.toml on the same layout (work build, 16.6 minutes) |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | lines 98.8%, branches 97.6%, mutants 29 of 30 and 18 of 20 | make signoff |
| Power | none given | 42.6 mW on the workload, 7.5 mW in each lane | make signoff |
| Cancellation | | echo power 9,023 to 760 (10.7 dB) in the workload case | reference model |

doune_fbc, release 1.1 (the ECO), and the lane, from the clean `make signoff` at cc49932 (runs/eco_1.1.rst), which the run at 632a3ba reproduced with the same routed DEFs:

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
something: the derivative in runs/doune_fbc3.rst, the ECO in runs/eco_1.1.rst,
release 1.0's closure in runs/closure.rst. runs/releases.rst names each
release with its commit and runs, since a clone carries no tags, and the
verdict lines of the clean and release runs are kept in runs/signoff_*.txt
and runs/release_*.txt.

Layout
------

| Level | Outline (um) | Cells | Registers | SRAMs |
|---|---|---|---|---|
| doune_fbc3 | die 2,250.36 square, core 1,504.32 x 1,504.44 | 21,206 logic cells (37,586 over both levels) | 3,200 | 5 |
| doune_fbc, release 1.1 | die 2,144.52 square, core 1,398.24 x 1,398.60 | 21,107 logic cells (32,027 over both levels) | 3,191 | 5 |
| fbc_lane, placed two or three times | 950.40 x 325.08 | 5,460 | 921 | 1 |

In doune_fbc3 the three lanes stand in a stack east of the hub column with
their pins toward it, the residual SRAM and the product window lie along the
north edge, and the capture buffers and accumulator along the south edge
(the specification, section Three-lane derivative). The read registers of
the chip's SRAMs are placed at their pins, and the TX_D launch registers at
the east edge beside their pads.

Release 1.0's RTL was frozen at commit a4a5b87a1027. Release 1.1's changes
are the patches in eco/, and the derivative's RTL is that RTL with both
patches and its own, in doune_fbc3/: LANES = 3, and the testbench reading
the three-lane cases in tests/cases/lanes3. make applies the patches to
copies in the build folder.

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
| `bash .ci/run` | the test command: model self-test, cases, documents, sign-off's lock, design, bench, coverage and mutant checks at the lane, both chips and the ECO's patched copy, the flow through global placement of doune_fbc and doune_fbc3, equivalence, early constraint checks and the floorplan checks |
| `make signoff` | every level from its sources to GDS (the lane, doune_fbc, the ECO on its routed database, doune_fbc3), the whole sign-off run at each, and the own checks on the three chips (`SIGNOFF_ARGS=--record` records the figures) |
| `make release` | the release bars at the lane and at the release's chip (`RELEASE_CHIP`, doune_fbc3 for release 1.2) |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF, each mode's constraints, timing reports and the pad list in build/handoff/, from a finished sign-off build; release 1.1's chip by default, `HANDOFF_CHIP=doune_fbc3` for the derivative (with its bus plan) and `HANDOFF_CHIP=doune_fbc` for release 1.0's |
| `make fbc3-sources`, `make fbc3-final` | the derivative's patched RTL and testbench in build/fbc3/src, and its layout from synthesis to GDS |
| `make eco-sources`, `make eco-final` | the ECO's patched RTL and testbench in build/eco/src, and the ECO from its patch to GDS |
| `make own-checks`, `make own-checks-eco`, `make own-checks-fbc3` | scan shift and reset-X simulations, flat timing, figures, the bus plan and the pad list, on each chip |
| `make bus-plan-doc-fbc3`, `make pad-list-update-fbc3` | regenerate the derivative's bus plan and pad list from its routed chip (`bus-plan-doc-eco`, `pad-list-update` for release 1.1's) |
| `make cases`, `make fbc3-cases` | the test cases from the reference model, at two and three lanes |

build/ should be a link to a folder outside the work tree; CI makes its own.
The test command passed its 20 steps in 9.2 minutes on a clean clone of
88ce7df, with an empty HOME.

Documents
---------

* doc/plan.rst: the specification, with schedules, memories, clocking,
  resets, floorplan, power, margins, the RTL freeze, the ECO and the
  three-lane derivative.
* doc/interface.rst: pins, SPI and registers, underrun and overrun, power-up
  and resets, enough to verify from, and what differs at three lanes.
* doc/verification.rst: the reference model, case files, bench runs and
  mutants at two and three lanes.
* doc/design_review.rst: the review findings and what covers each.
* doc/bus_plan.rst and doc/bus_plan_fbc3.rst: the bus plans against the
  routed chips of release 1.1 and of doune_fbc3 (flow/chip/bus_plan.toml,
  flow/eco/bus_plan.toml, flow/doune_fbc3/bus_plan.toml);
  runs/bus_plan_1.0.rst is release 1.0's.
* doc/pad_list.rst and doc/pad_list_fbc3.rst: the pad rings, generated from
  the routed chips.
* doc/integration.rst: board timing, output loads, supplies, test mode and
  hand-off views.
* runs/: the table of runs, the releases with their commits, and a record
  of each run that decided something.

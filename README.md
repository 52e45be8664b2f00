Doune-FBC
=========

Doune-FBC is a single-chip OFDM feedback canceller for WiMAX on-frequency
repeaters, in IHP SG13G2 at 117.6 MHz. It takes the service-side
transceiver's 12-bit DDR receive bus, subtracts its estimate of the
repeater's own transmit signal leaking back into the receive antenna, applies
gain and returns the result on a matching DDR bus exactly four sample periods
later. The echo estimate is a complex FIR over the transmitted samples in two
hardened canceller lanes of 16 taps each, and the taps are learned blindly
from the OFDM cyclic prefix (5 MHz profile: 5.6 MSps, 512-point FFT, 64-sample
prefix). The chip holds about 31,800 standard cells over both levels, seven
SRAMs and 56 pads.

![The routed chip](doc/layout.png)

The picture is the routed chip of the clean sign-off run, made from its DEF
by `make readme-picture`.

Status
------

**Not signed off.** `make signoff` from a clean checkout (commit 62b7b58)
gave SIGNOFF PASS for the lane, fbc_lane. The chip, doune_fbc, was then run
again with metal fill in its core (the next commit): SIGNOFF FAIL with 29
checks passed and one miss. The misses, each listed in signoff/pending with
its figure and cause:

* drc: the kit's 25% metal coverage rule on Metal2 in one 800 um window over
  the west column (24.7% by our own count), where the hub's dense logic
  leaves little room for fill.
* Our own flat timing finds every SRAM clocked 0.05 to 0.20 ns after its
  earliest output register, against the specification's rule, although every
  read path meets setup.

Everything else passed at both levels: timing in every mode at every corner,
electrical rules, clocks, crossings, equivalence, the gate-level bench,
coverage and mutants, LVS, antenna, the power grid and IR drop, and the
chip's levels check on the lane's passing run. Our own scan shift and reset-X
simulations, figures and bus plan pass.

Targets and results
-------------------

Timing is the sign-off command's, with extracted parasitics, 5% OCV and the
specification's uncertainty (setup 255 ps, hold 50 ps).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| CLK, slow corner (1.08 V, 125 C) | 8.50 ns | setup slack +0.227 ns chip, +0.836 ns lane | make signoff |
| Hold, fast corner | no violation | +0.051 ns chip, +0.077 ns lane | make signoff |
| Scan modes (CLK 40 ns) | met at both corners | setup +2.608 ns, hold +0.051 ns | make signoff |
| Throughput | 5.6 MSps | 5.882 MSps at the fastest RX_CLK (170 ns) | bench run test=workload |
| Pin-to-pin latency | 4 RX_CLK periods, every sample | 4 periods on every sample of all ten runs | bench |
| Cancel path | at most 6 CLK cycles | 6 register stages | own check (figures) |
| Starting utilization | 52%, square core | 51.7% flat; core 1,398 um square, die 2,145 um | floorplan check |
| Static IR drop, per rail | 3% (chip 2.0%, lane 1.0%) | chip 0.71%, lane 0.03%, 0.74% together | make signoff, own check (figures) |
| Signals | Metal1 to Metal5, TopMetal1 | no signal wire on TopMetal2 | make signoff (routing) |
| DRC, LVS, antenna | clean | lane clean; chip LVS and antenna clean, DRC 1 coverage marker (Metal2) | chip run with core fill, signoff/pending |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | lines 97.6%, branches 95.8%; 26 of 30, 14 of 20 | make signoff |
| Cancellation | | echo power 9,005 to 603 (11.7 dB) in the workload case | reference model |

The runs are listed in runs/runs.rst with a record of each, and the verdict
lines of the last whole sign-off at each level are kept in
runs/signoff_fbc_lane.txt and runs/signoff_doune_fbc.txt. "make signoff" in
this table is the run from a clean checkout at commit 62b7b58; the chip's
timing figures are the same in its run with core fill.

Layout
------

| Level | Outline (um) | Cells | Registers | SRAMs |
|---|---|---|---|---|
| doune_fbc | die 2,144.52 square, core 1,398.24 x 1,398.60 | 20,867 logic cells (31,787 over both levels) | 3,170 | 5 |
| fbc_lane, placed twice | 950.40 x 325.08 | 5,461 | 921 | 1 |

The RTL is frozen at commit a4a5b87a1027 (the specification, section RTL
freeze).

Building and testing
--------------------

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (configured in signoff/), the IHP SG13G2 kit in
$PDK_ROOT, the OpenROAD flow's platform files in $FLOW_HOME, KLayout, and the
synthesis, placement and routing, simulation and equivalence tools that
tools/README.rst names with their versions and steps.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, cases, sign-off's lock, design, bench, coverage and mutant checks at both levels, the flow through the chip's global placement, equivalence, early constraint checks and the floorplan check |
| `make signoff` | both levels from their sources to GDS, the whole sign-off run at each, and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and each mode's constraints in build/handoff/ |
| `make own-checks` | scan shift and reset-X simulations, flat timing, figures and the bus plan |
| `make cases` | the test cases from the reference model |

build/ should be a link to a folder outside the work tree; CI makes its own.

Documents
---------

* doc/plan.rst: the specification, with schedules, memories, clocking,
  resets, floorplan, power, margins and the RTL freeze.
* doc/interface.rst: pins, SPI and registers, enough to verify from.
* doc/verification.rst: the reference model, case files and bench runs.
* doc/design_review.rst: the review findings and what covers each.
* doc/bus_plan.rst: every bus longer than a third of the core, from the
  routed database.
* doc/integration.rst: board, bring-up, test and hand-off views.
* runs/: the table of runs and a record of each that decided something.

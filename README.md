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
prefix). The chip has about 32,000 standard cells, seven SRAMs and 56 pads.

![The chip after placement](doc/layout.png)

**Status: not signed off.** The RTL, testbench, model and the flow through
global placement of both levels are complete and checked in CI. Routing, GDS
and the whole sign-off run are in progress; every open item is listed in
signoff/pending and the run records in runs/.

Targets and results
-------------------

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| CLK | 8.50 ns | chip WNS +0.43 ns, lane +0.01 ns at placement, slow corner, 5% OCV, 0.255 ns uncertainty | runs/place_trial.rst |
| Throughput | 5.6 MSps | 5.882 MSps at the fastest RX_CLK (170 ns) | bench run test=workload |
| Pin-to-pin latency | 4 RX_CLK periods, every sample | 4 periods on every checked sample of all eight runs | bench, all runs |
| Cancel path | at most 6 CLK cycles | 5 cycles (RTL) | specification, section Cancel path |
| Starting utilization | 52%, square core | 51.7% flat, 1,398 um square core | floorplan check in CI |
| Static IR drop | 3% per rail (chip 2.0, lane 1.0) | not yet measured | |
| Hold | fast corner | not yet measured | |
| Cancellation | | echo power 9,005 to 603 in the workload case (11.7 dB) | model, workload case |

Layout
------

| Level | Outline | Cells | Registers | SRAMs |
|---|---|---|---|---|
| doune_fbc | die about 2,137 um, core 1,398 um square | 21,210 without buffers, ties and pads | 3,170 | 5 |
| fbc_lane (two placed) | 950.40 x 325.08 um | 5,461 | 921 | 1 |

Building and testing
--------------------

The project needs the installed sign-off command `signoff` (the project's
sign-off, configured in signoff/), the IHP SG13G2 kit in $PDK_ROOT and the
OpenROAD flow's platform files in $FLOW_HOME, and the synthesis, placement and
routing, simulation and equivalence tools that tools/README.rst names with
their versions.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, cases, sign-off's lock, design, bench and mutant checks, the flow through the chip's global placement, equivalence, early constraint checks and the floorplan check |
| `make cases` | rebuilds tests/cases from the reference model |
| `make synth` | synthesizes both levels |
| `make lane` | the lane through placement and its views |
| `make ci-flow` | the lane's views, then the chip through global placement |
| `make equiv` | proves the chip's last netlist equal to the RTL |

build/ should be a link to a folder outside the work tree (CI makes its own).

Documents
---------

* doc/plan.rst: the specification, with schedules, memories, clocking,
  resets, floorplan, power and the main margins.
* doc/interface.rst: pins, SPI and registers, enough to verify from.
* doc/verification.rst: the reference model, case files and bench runs.
* doc/design_review.rst: the review findings and what covers each.
* runs/: the table of runs and a record of each that decided something.

Power recovery of doune_fbc3, release 1.3
=========================================

Release 1.3 revises doune_fbc3 to draw less power on the workload, with the
same function at the pins and every other target of release 1.2
(specification, section Power recovery of the three-lane part). It places
three copies of a new lane partition, fbc_lane_lp, and gates the clocks of
the chip's own registers that held their value in most cycles. This record
covers the breakdown that chose the measures, what failed on the way, the
layouts, and the figures before and after. Unless a row names another run,
the 1.3 figures come from the sign-off runs of the work build at commit
27b4a7d (fbc_lane_lp SIGNOFF PASS, doune_fbc3 with every check passed except
levels, which rejected a lane run older than the chip's sources), and the 1.2
figures from the clean make signoff at 632a3ba. The clean make signoff of
release 1.3 at 079c425 built the same routed DEFs of both levels and gave the
same figures, with SIGNOFF PASS at both, and make release passed at both
(runs/releases.rst).

Breakdown and measures
----------------------

Release 1.2's power check put the lane's SRAM at a third of each lane
(2.45 of 7.49 mW), read 16 times a sample for words that change once a
symbol, and showed that a register clocked in every cycle costs 4 to 6 uW
against about 0.45 uW behind a gate that opens once a sample. 1,880 of the
chip's 3,200 registers and 176 of each lane's input and port registers were
clocked in every cycle. The specification gives the tables and each
measure's expected saving and cost, and doc/design_review.rst the R5 and R6
cases that changed the plan before any RTL was written.

What failed on the way
----------------------

The first plan held the lane's 16 coefficients in a cache of 512 flops, for
an expected 2.1 mW a lane. A trial synthesis of it (6,623 cells, 1,439
registers, 171,707 um2 against 141,220 um2) passed all twelve bench runs, but
it took the chip's flat utilization to about 56% against the 52% +- 2 that
the floorplan check holds, in an outline that must not grow (review R5-1). It
was dropped for a packed copy of the multiplier's coefficients in the SRAM's
spare words, which halves the reads with 20 more flops a lane.

Review R6-4 asked that the lane's read word hold by an enable rather than a
gate. The lane's sign-off then read 5.15 mW against 4.67 mW with the gate,
synthesis put a multiplexer between each A_DOUT pin and its register, and
the lane's SRAM clock step found no register through it. The read word is
gated again, and the lane's flow hangs the SRAM clock on the tree ahead of
it.

The chip's gates first failed six bench runs: the bench holds RST_N low from
the first instant, so a register behind a closed gate never saw its reset,
and the settings registers read zero. Each gate in front of asynchronously
reset registers now also opens during reset. The lane's first whole sign-off
then failed its gate-level runs from seed 1 (test=silence raised LOCK,
test=drift missed samples): symbol timing's sum, behind release 1.2's own
gate, kept its random start value. Release 1.2's three-lane RTL fails the
same way from that start, so the same rule was applied to the gates that
release 1.2 already had (doune_fbc3/reset_gates.patch and the lane's shift
and sum gates).

The chip's first whole sign-off stopped its RTL comparison with an error:
the transmit FIFO's eight slots, each now written through its own gate, were
an unpacked array, which the comparison's synthesis gathered into one memory
with eight write clocks that it could not map. The slots are now a packed
array, and the comparison and the mutant check's proofs run.

Layout
------

fbc_lane_lp keeps fbc_lane's outline, pins and grid. Its read word
registers are placed and fixed in front of the SRAM pins before the first
global placement, at most 44.8 um from their pins, against up to 293 um when
the placer was free (and 260 um in fbc_lane). At fbc_lane's placement density
of 0.65 the first global route left one Metal4 edge a track over, so the
lane is placed at 0.60 and routes with no overflow. Its clock tree uses
buffers alone, because the tree builder had put inverters at the top, which
left the SRAM clock no net of clk's polarity to hang on.

doune_fbc3 keeps release 1.2's core of 1,504.32 x 1,504.44 um, its macro
arrangement, grid and pin registers. Its synthesis counts 20,215 cells
against 22,418, since each gate takes the place of its registers' enable
multiplexers, and the flat utilization at the starting floorplan is 51.0%.

Power was estimated at each stage from the workload activity of the level's
last sign-off power check (make power-estimate). For the lane, the estimate
from the revision's own activity read 3.75 mW at placement and 4.35 mW after
the clock tree, 0.90 of the sign-off figure, as 6.80 against 7.49 mW was for
fbc_lane. For the chip only release 1.2's activity existed before its first
sign-off, and it gives every newly gated register its old, ungated clock, so
the chip's estimate after the clock tree (16.1 mW without the lanes) could
not show the gates. The chip's layout measures are release 1.2's, so nothing
there was chosen on the estimate.

Figures before and after
------------------------

.. list-table:: Power on the workload (mW), the power check's groups
   :header-rows: 1

   * - Group
     - fbc_lane (1.2)
     - fbc_lane_lp (1.3)
     - doune_fbc3 (1.2)
     - doune_fbc3 (1.3)
   * - total
     - 7.49
     - 4.81
     - 42.62
     - 28.88
   * - clock network
     - 0.99
     - 0.63
     - 4.57
     - 3.18
   * - sequential
     - 2.37
     - 1.68
     - 8.65
     - 4.47
   * - combinational
     - 1.68
     - 1.80
     - 1.17
     - 1.07
   * - SRAMs and lanes
     - 2.45
     - 0.70
     - 23.72
     - 15.66
   * - pads
     - 0
     - 0
     - 4.51
     - 4.51

.. list-table:: Each measure, expected and measured (mW)
   :header-rows: 1

   * - Measure
     - Expected
     - Measured
   * - Packed coefficient copy (the lane's SRAM)
     - 1.78 a lane
     - 1.75 a lane (2.45 to 0.70)
   * - Gates on the lane's input and port registers
     - 0.65 a lane
     - 0.67 a lane (0.76 to 0.09)
   * - The lane's read word behind a gate
     - 0.1 a lane
     - 0.10 a lane (0.28 to 0.18), and 0.48 against an enable
   * - The lane's clock network
     - part of the gated registers' leaves
     - 0.36 a lane (0.99 to 0.63)
   * - The lane's combinational logic
     - a little more, for the half select and the packed write
     - 0.12 more (1.68 to 1.80)
   * - Gates on the chip's own registers
     - 3.9 and part of their leaves
     - 5.7 at the chip's own level (20.14 to 14.46), of which the cancel
       path 1.74, the estimator 1.05, the transmit FIFO 0.71, the registers
       0.69 and the clock network 1.39

.. list-table:: Timing, area and cells
   :header-rows: 1

   * - Figure
     - fbc_lane (1.2)
     - fbc_lane_lp (1.3)
     - doune_fbc3 (1.2)
     - doune_fbc3 (1.3)
   * - Setup slack, slow corner (ns)
     - +0.716
     - +0.965
     - +0.454
     - +0.980
   * - Hold slack, fast corner (ns)
     - +0.075
     - +0.074
     - +0.037
     - +0.022
   * - Cells after synthesis
     - 5,627
     - 5,612
     - 22,418
     - 20,215
   * - Cell area (um2)
     - 117,379
     - 118,558
     -
     - 435,068
   * - Die (um2)
     - 308,956
     - 308,956
     - 5,064,120
     - 5,064,120
   * - Static IR drop
     - 0.02%
     - 0.02%
     - 0.33%
     - 0.20%

The chip's tightest hold is now capture B's data input (+0.022 ns at the
fast corner, capture_word[9] to A_DIN[9]), where release 1.2's was capture
A's (+0.037 ns). Capture A's data input now holds by +0.074 ns. Setup now
ends in symbol timing's cross products (old_raw_q[3] to low_iq[22]).

The new clock tree changes both SRAM figures that release 1.2 left open. The
residual SRAM is clocked 0.20 ns ahead of its read registers (A_CLK at
2.350 ns, registers from 2.549 ns), against 0.74 ns in 1.2. The tree is a
new one, since many of its sinks now sit behind gates, and this time a net
with room lay within the 0.4 ns bound near that SRAM. The product window is now the SRAM clocked furthest ahead,
0.87 ns (1.686 against 2.558 ns): no net with room lay within the bound near
it, and its inputs hold by +0.084 ns at the fast corner. The lanes' SRAMs
lead their gated read words by 0.24 ns. These figures come from the flat
timing of the own checks on the work build.

What was not run
----------------

The kit's extra DRC rules were run on the revision's layout in the work
build only (signoff/doune_fbc3_extra.toml), and passed. That run's levels
check failed for the same stale lane run as the chip's own run there. The lane's power counts lane 0
for every copy, and lane 2, whose sum valid input is held high, keeps its
sum-input gate open, which the specification puts at about 0.18 mW; no run
measures lane 2 on its own.

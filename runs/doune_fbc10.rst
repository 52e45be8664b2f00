10 MHz profile derivative doune_fbc10
=====================================

doune_fbc10 is the four-lane part for the WiMAX 10 MHz profile (11.2 MSps,
1,152-sample symbols), with release 1.8's function, new memories and a new
lane, fbc_lane10, with two complex multipliers (specification, section
10 MHz profile derivative). This record covers the work up to the first
synthesis: the sources, the bench and the sign-off command's checks of the
sources, the first cell counts and size, and the timing fixes of the chip's
units. The lane's layout is in runs/fbc_lane10.rst and the chip's in
runs/doune_fbc10_layout.rst.

Sources and bench
-----------------

The derivative's RTL is four patches in doune_fbc10/ on release 1.8's series
(chip.patch, lane.patch, estimator.patch, symsync.patch), its model's patch
and its bench's patch, applied to a copy by make fbc10-sources. The
specification and the design review R11 came before the RTL was committed.
The cases in tests/cases/lanes10 are the model's (make fbc10-cases-check,
which also remakes release 1.8's five-MHz cases byte for byte).

The sign-off command's source checks at commit 2ffe093, run as
``signoff run signoff/doune_fbc10.toml --only lock,design,bench,coverage,mutants -j 4``
(7.5 minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  mutants      2 of 2 items passed, 450 s
   figures: bench_msps=11.765, lines 99.07%, branches 98.05%,
            mutants 26 of 30, control mutants 16 of 20

The twelve runs take 12.4 s of simulation together. Eight mutants survive,
four of each draw. Two of them are in logic that the specification says no
carried CLK can reach: ``!update_busy`` stuck at 1 in the estimator's MAC
start, which only matters if a MAC could start during an update, and the
readback's lane selection in ``lane_eligible``, whose wrong lane only delays
a readback by a few cycles. The others are a window-full bit of symbol
timing, the reset of a lane's upper sum valid, a restart term of the cancel
path's t_valid, the tracking search's locked term, and two that change only
SRAM pins (a read enable during writes, an inverted clock on the
accumulator's write port). None has a better test yet. They stand as
listed weaknesses until the bench gains runs that catch them.

UPDATE_LATE cannot be set at any CLK that the per-sample schedule carries,
so the bench only checks that it stays clear at every swap position. The
late-update runs of release 1.8 have no counterpart here, and the guard's
logic is reached by no run (specification, section Update deadline guard
at 10 MHz).

First synthesis
---------------

With the synthesis script of every level at 8.50 ns, the lane a black box
at the chip level (make fbc10-synth and the lane's synthesis, work build
at 2ffe093):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Estimate
     - Synthesis timing estimate
   * - doune_fbc10 without lanes
     - 21,286
     - 3,362
     - about 24,000 (ceiling 48,000)
     - TX_D 2.22 ns short, see below
   * - fbc_lane10 without spares
     - 9,297
     - 1,071
     - about 7,500 with spares (ceiling 15,000)
     - met with 0.14 ns to spare, x_even_q to term_even_q (the multiply)

The chip's only miss at synthesis is the TX_D output path: 28 delay stages
and the output pad arrive at 24.47 ns against 22.25 ns required. Synthesis
times TX_CLK as an ideal clock at the pin, while TX_CLK leaves through the
same pad type as TX_D, so the pad delay that the data path carries is also
in the clock's arrival once the tree is built. The specification derives
1.72 ns of setup slack at the slow corner with both pads counted. The path
is judged at placement with propagated clocks.

The chip's sizing script on these netlists:

.. code-block:: text

   top cells, scan flops counted          387665 um2
   top SRAMs                              544223 um2
   lane cells x 4                         586748 um2
   lane SRAMs x 4                         201957 um2
   flat total                            1720592 um2
   core side                             1821.96 um
   die side                              2567.88 um

So the core is about 1,822 um square at 52% flat before the spares, and
the die about 2,568 um square (6.59 mm2), against the specification's
estimate of 1,840 um and 6.69 mm2.

Timing of the chip's units
--------------------------

An earlier placement trial of the chip, whose database no longer exists,
left four faults in the chip's own logic at the slow corner. TX_D missed
its 22.5 ns window by 1.10 ns, symbol timing's peak search missed 8.50 ns
by 1.68 and 2.83 ns, and the estimator by 0.64 ns. The product window's
read data also went through the zero for an unwritten word before its first
register, while the residual banks' data are registered at their pins. The
fixes are in chip.patch, symsync.patch and estimator.patch. No latency that
the specification, the model or the interface specification gives has
changed, so model.patch and tb.patch stay as they were.

TX_D. Placement, like synthesis, times TX_CLK as an ideal clock at its pin,
without the 4.46 ns of its own output pad, while the TX_D path carries its
pad. So the 28 delay stages that a routed chip would carry with 1.72 ns to
spare miss before the clock tree is built. fbc_delay now has 24 stages, the
most that meet the window at synthesis, where a stage takes 0.68 ns under
the 1.10 late derate. Scaled from doune_fbc4's routed windows (specification,
section Converter timing at 10 MHz), the routed chip keeps about 4.3 ns of
setup at the slow corner and 0.4 ns of hold at the fast one.

Peak search. Stage 5 compared the 40-bit metric with the search's best and
chose the five results of the peak in the same cycle, so the comparison's
result fanned out to about 30 multiplexers. Placed apart, the metric and the
search could not afford the wire. Stage 5 now registers the comparisons of
the two 20-bit halves and the PEAK_MIN tests of the sample and of the best,
and stage 6 joins the halves and chooses the peak ahead of the lock logic,
which had more than 2 ns to spare. The outputs for the next sample still
load in stage 7.

Product window. The window word now goes straight into product_old_raw_i
and product_old_raw_q at the macro's pins in stage 5, and the leaving
product, or zero before the window is full, is taken from them in stage 7.
The next sample's moving sum reads it in its own stage 3, at least 12
cycles after this sample's r_valid.

Estimator. Each 13 x 13 product of the MAC is formed as two halves, e times
u's unsigned low 7 bits and e times its signed high 6, in the stage that
formed the whole product, and the product pair adds the eight halves in its
own stage. The stage count, and so the MAC's 8,204 cycles, are unchanged.

Synthesis builds every operator just fast enough for its own estimate and
spends the rest of the period on area, and its estimate is much shorter than
its timing report on these paths (a 13 x 7 half product ends at 4.95 ns by
the estimate and at 8.66 ns in the report). Paths whose RTL did not change
move by up to 0.5 ns between builds. The cancel path's scaled_i went from
-0.50 to -1.03 ns, and the estimator's coefficient write data from -0.42 to
-0.29 ns. At synthesis the MAC's gain is about the size of that spread, and
at placement it is 0.95 ns. Built alone with the same script settings and
its own 8.50 ns clock, the estimator's MAC went from -0.41 to -0.15 ns. The
peak search and TX_D gained far more than the spread.

Synthesis timing (make fbc10-synth, slow corner, the synthesis script's
1.10 late derate) and placement timing (make fbc10-place into
build/doune_fbc10_rtl, south arrangement, the lane's views of 06:41, slow
corner with placement parasitics) of each item's worst endpoint, before
these patches, on 72e1d86, and after them:

.. list-table::
   :header-rows: 1

   * - Item
     - Synthesis before (ns)
     - Synthesis after (ns)
     - Placement before (ns)
     - Placement after (ns)
   * - TX_D[3:0], TX_D[11:4]
     - -2.22, -2.11
     - +0.51, +0.62
     - -0.82, -0.36
     - +1.66, +2.22
   * - peak search, stages 5 and 6
     - +0.18 (peak_near)
     - +1.04 (pred_state)
     - -5.67 (offset_sum_next)
     - +1.34 (metric_counts)
   * - estimator MAC
     - -1.25 (partial_iq)
     - -0.66 (low_qi)
     - -0.92 (partial_iq)
     - +0.03 (high_ii)
   * - window read register
     - +2.00 (product_old_q, after the zero)
     - +2.35 (product_old_raw_q, at the pins)
     - stops the flow
     - +2.39 (product_old_raw_q)

The netlist before these patches cannot be placed: the stage that puts the
SRAM read registers at the pins stops with ``u_core.u_symsync.u_window.
u_macro/A_DOUT[32] drives no register's D``. The placement before is
therefore that of the same RTL with only the window's register at the pins
added, placed with the same flow and lane views. Its peak search misses by
more than the earlier trial's, on a comparison from best_metric whose gates
the placer spread out, with nets of up to 0.07 pF between them.

.. list-table::
   :header-rows: 1

   * - Chip level without lanes
     - Cells
     - Registers
     - Area (um2)
     - Synthesis worst, total (ns)
     - Placement worst, total (ns)
   * - before
     - 21,276
     - 3,366
     - 1,689,516
     - -2.22, -89.13
     - -5.67, -166.36
   * - after
     - 21,283
     - 3,460
     - 1,693,287
     - -1.03, -49.00
     - -0.44, -1.69

The chip's worst path at synthesis is now the cancel path (scaled_i,
-1.03 ns), ahead of symbol timing's products and metric (-0.85 ns), whose
RTL did not change. At placement the worst is symbol timing's product pair
in stage 2 (product_q, -0.44 ns), which the same RTL gave at +0.15 ns in the
placement before and +0.10 ns in a trial build with the other form of the
MAC. Those stages sit within about 0.6 ns of zero either way from one build
to the next and are left to the repair of the later stages. The 94 new registers are the window's 64 read bits,
four more flags in the peak search less the 26 bits of the chosen peak, and
the halves of the MAC in place of its partial products.

The sign-off command's source checks on these patches (``signoff run
signoff/doune_fbc10.toml --only lock,design,bench,coverage,mutants -j 4``):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_msps=11.765, lines 99.09%, branches 98.06%,
            mutants 26 of 30, control mutants 16 of 20

Seven of the eight mutant survivors are those listed above. The window-full
bit of symbol timing is no longer drawn, and best_counted stuck at 1 in the
peak's hit test survives in its place, which only a search whose best sample
lies below PEAK_MIN and within the tracking tolerance would catch. The
targets fbc10-cases-check and fbc10-model-test pass. A random co-simulation of
symbol timing before and after the patch (a script in the build folder, not
kept), with symbols that carry a prefix, drifting symbol lengths, PEAK_MIN
changes and restarts, gave the same LOCK, sym_pos_next and pred in every
cycle over six runs of about 67,000 samples each.

Equivalence of the placed netlist with the patched RTL (make fbc10-equiv on
build/doune_fbc10_rtl, SCAN_EN and TEST_MODE at 0, the lane and the SRAMs
compared at their pins) ended EQUIVALENT. Clock trees, routing and the
sign-off timing at both corners were not run, so hold, the TX_D window at
the fast corner and the routed margins of TX_D remain estimates.

What is open
------------

The work build of both levels signs off (runs/fbc_lane10.rst,
runs/doune_fbc10_layout.rst). No clean make signoff, release run or hand-off
has been made for the part, and its RTL is not yet declared frozen.

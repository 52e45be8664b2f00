10 MHz profile derivative doune_fbc10
=====================================

doune_fbc10 is the four-lane part for the WiMAX 10 MHz profile (11.2 MSps,
1,152-sample symbols), with release 1.8's function, new memories and a new
lane, fbc_lane10, with two complex multipliers (specification, section
10 MHz profile derivative). This record covers the work up to the first
synthesis: the sources, the bench and the sign-off command's checks of the
sources, and the first cell counts and size. No floorplan trial, placement,
route or sign-off of the layout has been run yet, so the run table has no
row for this part beyond the synthesis.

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

What is open
------------

The lane's layout stopped at its spare stage, where the first spare plan
left a register 534 um from the nearest idle spare flop against the
specification's 300 um. The floorplan trials, placement, scan chains,
clock trees, routing, GDS, the sign-off runs of the layout at both levels,
flat timing, power and the own checks have not been run for this part.

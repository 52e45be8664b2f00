Four-lane derivative doune_fbc4
===============================

doune_fbc4 is release 1.6: doune_fbc3's latest function at four lanes, built
from its patched RTL through the whole flow (specification, section
Four-lane derivative). This record covers the first synthesis, the floorplan
trials and the choice, the layouts that failed on the way, the fixes that
followed, the spares, the SRAM clocks, power by lane and the sign-off runs.
Figures marked work build come from the work build of the commits named;
the clean run's figures are in the section Clean run.

Synthesis and size
------------------

The first synthesis of the patched copy, with doune_fbc3's script and
settings and the lane a black box, gave 20,302 cells at the chip level
(3,211 registers), against 20,243 and 3,200 for doune_fbc3. The sizing
script (make fbc4-synth, then the chip's size stage) asked for a core of
1,591.38 um at 52% flat utilization and a die of 2,337.30 um:

.. code-block:: text

   top cells, scan flops counted          369439 um2
   top SRAMs                              322398 um2
   lane cells x 4                         420788 um2
   lane SRAMs x 4                         201957 um2
   flat total                            1314582 um2
   core side                             1591.38 um

Four lanes stacked unrotated are 1,300.32 um tall, so that core leaves
291 um of height. A capture buffer (596.48 um) and its 40 um channel beside
the stack would leave 4.5 um for the TX_D launch column, and two bands that
each hold a capture buffer and its channel need 2 x 158.78 + 1,300.32 =
1,617.88 um. The core is therefore set at 1,617.84 um (428 rows), the
largest whole-row side at or above 50% flat. The die is 2,363.76 um square,
5,587,361 um2 against the goal of 5,650,000 um2.

Floorplan trials
----------------

Each trial ran the chip's stages through global placement and the spare
stage (make fbc4-place with FBC4_MACRO_PLAN and FBC4_CORE_SIDE, about 90 s
at four threads) in a folder of its own, and was judged by
flow/doune_fbc4/trial_figures.tcl on its placed database (slow corner,
placement parasitics), scripts/figures.py on its spare stage, and the global
route of its place stage. The wire figures are half-perimeters of the first
segment of each bit, up to its first repeater or branch, so they compare the
trials and are not whole bus lengths.

.. list-table::
   :header-rows: 1

   * - Figure
     - west
     - south
     - column
     - south, least core
   * - Core side (um)
     - 1,617.84
     - 1,617.84
     - 1,617.84
     - 1,610.28
   * - Flat utilization at the floorplan
     - 50.1%
     - 50.1%
     - 50.1%
     - 50.5%
   * - Estimator / symbol band (um)
     - 94.4 / 94.4
     - 70.2 / 64.2
     - 100.0 / 94.4
     - 62.7 / 64.2
   * - WNS, chip (ns)
     - -0.532
     - +0.478
     - -0.137
     - +0.313
   * - Cancel path endpoints (ns)
     - +1.098
     - +0.990
     - +0.781
     - +0.605
   * - From lane sum outputs (ns)
     - +6.248
     - +6.630
     - +6.414
     - +6.595
   * - Estimator endpoints (ns)
     - +0.947
     - +0.974
     - +0.829
     - +0.843
   * - Symbol timing endpoints (ns)
     - -0.532
     - +0.478
     - -0.137
     - +0.313
   * - Transmit FIFO and interface (ns)
     - +5.037
     - +5.839
     - +6.623
     - +5.687
   * - t, first segments (um)
     - 742
     - 1,620
     - 2,046
     - 790
   * - Coefficient write, first segments (um)
     - 1,973
     - 4,359
     - 1,506
     - 4,143
   * - Coefficient read, lane outputs (um)
     - 15,800
     - 15,381
     - 24,493
     - 20,184
   * - Sum cascade, lane outputs (um)
     - 9,639
     - 16,537
     - 9,681
     - 13,632
   * - Global route overflow at placement
     - 420
     - 138
     - 295
     - 288
   * - Share of the die above 100%
     - 1.2%
     - 0.4%
     - 1.7%
     - 0.8%
   * - SRAM read registers, farthest (um)
     - 19.3
     - 19.3
     - 19.3
     -
   * - TX_D launch registers, farthest (um)
     - 77.8
     - 78.1
     - 77.8
     -
   * - Farthest register to an idle spare flop (um)
     - 260.0
     - 291.8
     - 283.3
     - 282.1

In west (flow/doune_fbc4/arrange_west.tcl) the stack starts a capture
buffer and a channel from the west edge, with the capture buffers in the hub
column's corners, the window over the stack and the accumulator under it.
The residual SRAM's logic in the hub column and the window's band over the
stack lie apart, so symbol timing misses by 0.53 ns, and the band that
capture A and the mirrored residual SRAM share is the chip's worst
congestion (192% at the residual SRAM's edge). In column
(flow/doune_fbc4/arrange_column.tcl) the capture buffers face each other
across the estimator band at mid-height of the hub column, which cuts that
column in two: the coefficient reads grow by half and symbol timing misses
by 0.14 ns. south (flow/doune_fbc4/arrange_south.tcl) puts both capture
buffers along the south edge under the estimator band, the accumulator and
the window along the north edge over the symbol band and the residual SRAM
in the hub column. It had the best slack and the least overflow, and every
register figure within its limit, so it was chosen. The same arrangement at
the least core that its north row allows (1,610.28 um) gains 0.4 points of
utilization for 0.165 ns of slack and twice the overflow.

Two more trials mirrored the residual SRAM in south so that its pins face
the accumulator's band (100 and 160 um from the north row). Symbol timing
then missed by 6.7 and 6.0 ns at placement and the overflow rose to 2,262
and 877, so the residual SRAM keeps its pins toward the hub.

Layouts on the way
------------------

.. list-table::
   :header-rows: 1

   * - Layout (work build)
     - What failed
     - Fix
     - After
   * - 1 (1c6302c, core side not applied)
     - the sizing stage kept the 52% core of an earlier call, so the north
       row overran the core at the macro stage
     - the core side is a setting with a stamp of its text, which redoes the
       sizing when it changes
     - core 1,617.84 um
   * - 2 (1c6302c)
     - 70 detailed-route violations left, 60 shorts and 10 spacings on
       Metal3, all at x = 999.1 to 999.9 um, the lane stack's west edge;
       110 antenna nets; product window 0.81 ns ahead of its read registers
     - the TopMetal1 strap pair centred 20 and 29 um from the core's west
       edge (and every 75.6 um after) dropped its via stacks onto the
       followpins at the lanes' pin edge; the stack's edge now stands half
       way between two pairs (x 591.36 um, a 76 um launch column); a delay
       chain in the window's clock (next row)
     - 0 violations, 0 antenna nets
   * - 3 (b8bf85e)
     - sign-off setup -0.379 ns on three symbol-timing endpoints,
       u_symsync.r_hold_q[6] to high_qq[22]: an o21ai_1 drove 91 fF, a net
       that the detailed route took from under the residual SRAM round its
       east side to the band above it
     - repair on the global routes aims 0.6 ns above zero on this chip
       (0.3 on the others)
     - sign-off setup +0.546 ns, hold +0.031 ns (work build of a1d002f)

The route stage's global route of layout 3 reported 1,201 tracks of
overflow on 859 gcell edges, counted against the capacity that the layer
adjustments leave, while its tightest cell read 98% of what the detailed
router can fill and no cell of the die was above 100%; the detailed route
closed with no violation and no antenna net. Every overflowing edge still
had free tracks, so the figure is reserve used rather than capacity lost
(runs/doune_fbc4_133.rst, section Global-route overflow). The placement
stage's estimate of the same layout reads 2,105 edges, most of them over
the lanes, where the placer's virtual repair buffers still stand.

SRAM clocks
-----------

The attach step hangs each SRAM's clock on the nearest tree net that reaches
it ahead of its read registers, within the 0.4 ns lead where it can. As in
releases 1.4 and 1.5, no leaf near the product window arrives late enough,
and the first layout hung it on an upper net 1.01 ns ahead. The cause is the
same: the window's read registers load behind release 1.3's clock gates,
whose leaves arrive later than the free-running tree's near it. The chip's
setting CHIP_SRAM_CLOCK_DELAY now puts the first chain of delay cells that
lands within the lead between that net and the clock pin:

.. code-block:: text

   SRAM u_core.u_symsync.u_window.u_macro behind sg13g2_dlygate4sd1_1: A_CLK at 1.785 ns, output registers from 2.577 ns
   SRAM u_core.u_symsync.u_window.u_macro behind sg13g2_dlygate4sd2_1: A_CLK at 1.868 ns, output registers from 2.577 ns
   SRAM u_core.u_symsync.u_window.u_macro behind sg13g2_dlygate4sd3_1: A_CLK at 2.167 ns, output registers from 2.578 ns
   SRAM u_core.u_symsync.u_window.u_macro behind sg13g2_dlygate4sd3_1 and sg13g2_dlygate4sd1_1: A_CLK at 2.381 ns, output registers from 2.578 ns

.. list-table:: SRAM clock lead at the clock tree stage (work build of b8bf85e, slow corner, placement parasitics)
   :header-rows: 1

   * - SRAM
     - A_CLK (ns)
     - Read registers from (ns)
     - Lead (ns)
   * - accumulator
     - 2.460
     - 2.551
     - 0.091
   * - capture A
     - 2.434
     - 2.567
     - 0.133
   * - capture B
     - 2.376
     - 2.527
     - 0.151
   * - residual
     - 2.235
     - 2.557
     - 0.322
   * - product window, with the delay chain
     - 2.381
     - 2.578
     - 0.197

Released parts do not set CHIP_SRAM_CLOCK_DELAY, so their trees are as
released.

After routing, with sign-off's extracted parasitics at the slow corner, the
own flat timing (make own-checks-fbc4, work build of a1d002f) gives every
SRAM ahead of its read registers, and every one within the 0.4 ns lead but
the residual SRAM:

.. list-table:: SRAM clock lead after routing (flat timing, sign-off's parasitics, slow corner)
   :header-rows: 1

   * - SRAM
     - A_CLK (ns)
     - Read registers from (ns)
     - Lead (ns)
     - Hold at its inputs, fast corner (ns)
   * - lane coefficient SRAMs (four copies)
     - 2.424 to 2.547
     - 2.668 to 2.791
     - 0.244
     - +0.076
   * - accumulator
     - 2.609
     - 2.736
     - 0.127
     - +0.031
   * - capture A
     - 2.565
     - 2.725
     - 0.160
     - +0.107
   * - capture B
     - 2.597
     - 2.799
     - 0.202
     - +0.083
   * - residual
     - 2.401
     - 2.896
     - 0.495
     - +0.105
   * - product window
     - 2.612
     - 2.921
     - 0.309
     - +0.070

The residual SRAM stays 0.495 ns ahead, over the lead. The attach step
judges the lead at the clock tree stage with placement parasitics, where it
read 0.322 ns (A_CLK 2.235 ns against 2.557 ns). Its read registers hang on
the leaves of symbol timing's capture gate, whose arrival grew by 0.34 ns
with the route stage's repair and extraction, while the SRAM's own net grew
by 0.17 ns. The delay chain is tried only for an SRAM that is over the lead
at that stage, so none was put in front of the residual SRAM. Setup and the
hold at its inputs are met. Judging the lead with a margin for extraction
(about 0.2 ns) would bring it in; that is left for a later layout, since it
changes the tree.

Spare cells
-----------

The spare stage places release 1.4's mix (flow/doune_fbc4/spare_plan.tcl:
24 clusters of 22 cells and 7 ties, 528 spares, the first two at the
register block and the cancel path's output stage, the rest farthest-first
over the chip's registers). The figure holds every register of the chip's
own logic within 300 um of an idle spare flop:

.. code-block:: text

   PASS  spare_flop_distance    528 idle spares (...); from 3211 registers the farthest idle spare flop is 287.4 um away (at most 300)

That is the routed chip (make own-checks-fbc4). On the spare stage's own
placement the figure is 300.0 um from u_symsync.greater, exactly the limit,
so the clusters leave no margin there. The bad case (half the clusters'
flops taken out) reads 489.4 um and fails, as it should.

Power by lane
-------------

Sign-off's power check on the workload gives 35.08 mW for the chip, against
the goal of 38.0 mW (work build of a1d002f; macros 21.19 mW including the
four lanes at their own run's figure, pads 4.51 mW, clock 3.26 mW). It
counts each lane copy at the lane's own run, 4.805 mW. Each copy's figure
from its own activity comes from the project's estimate (make
power-lanes-activity power-lanes POWER_CHIP=doune_fbc4: the chip's workload
run with the lane's routed netlist in every copy, then the lane's routed
layout with sign-off's typical parasitics), which read 0.887 of the lane's
sign-off figure on lane 0 with sign-off's own activity (runs/spares_1.4.rst):

.. list-table:: Lane copies from their own activity (work build of a1d002f)
   :header-rows: 1

   * - Copy
     - Estimate (mW)
     - Against lane 0 (mW)
     - Scaled by 1 / 0.887 (mW)
   * - lane 0
     - 4.260
     - 0
     - 4.802
   * - lane 1
     - 4.268
     - +0.008
     - 4.812
   * - lane 2
     - 4.248
     - -0.012
     - 4.789
   * - lane 3, the last
     - 4.208
     - -0.052
     - 4.744

In doune_fbc3 the last lane drew 0.155 mW more than lane 0 on the same
estimate, because its tied sum valid held its upper-sum clock gate open in
every cycle. In doune_fbc4 the chip raises the last lane's sum valid only in
the cycle of its last accumulation, and lane 3 draws 0.052 mW less than
lane 0, since it also has no lane above it to feed a sum.

Extra DRC rules
---------------

The kit's extra DRC rules ran on layout 4 (work build of a1d002f) through
signoff/doune_fbc4_extra.toml with --only drc, in 23.9 minutes on three
cores, and passed (3 of 3 items). As on the earlier chips, 746 markers where
a bond pad meets its I/O cell lie inside the kit's black boxes and are not
counted. The routed DEF of that layout is byte for byte the one of the
clean run below (MD5 176e4ecc), so the result holds for the released
layout. The two GDS files are the same record for record once the date
fields of the library and structure headers are left out (one comparison
made for this record, 9,096,624 records each), and the rules were not run
again on the clean run's GDS.

Clean run
---------

make signoff SIGNOFF_ARGS=--record ran from a clean checkout at 094c1e1 in
64.7 minutes, with the low-power lane's views first and then the released
parts, the three-lane part and the four-lane part side by side, four
threads a step. Every level passed but release 1.1's ECO, which stays open
on its own target as before:

.. code-block:: text

   SIGNOFF PASS fbc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS doune_fbc: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN doune_fbc_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
   SIGNOFF PASS fbc_lane_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS doune_fbc3: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS doune_fbc3_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS doune_fbc4: 30 passed; not applicable: frozen, rebuilt, faults, record
   own checks of doune_fbc4: all passed
   floorplan check: all passed
   make signoff: all levels and checks passed

doune_fbc4's figures are the work build's: setup +0.546 ns at the slow
corner, hold +0.031 ns at the fast corner, scan modes +3.290 ns setup, 35.08
mW on the workload, die 5,587,361 um2, IR drop 0.26%, 20,273 cells at
synthesis, lines 99.2%, branches 97.6%, mutants 29 of 30 and 17 of 20. Its
routed DEF is the work build's byte for byte (MD5 176e4ecc), and the routed
DEFs of the released levels are those of release 1.5's clean run at 74beb5f
(fbc_lane 1d0dda2e, doune_fbc 8f0a103b, doune_fbc_eco 9f55fd34, fbc_lane_lp
51c0753c by MD5, doune_fbc3 6f836f4fc97a and doune_fbc3_eco ceebf6786e6b by
SHA-256). The verdict lines are in runs/signoff_doune_fbc4.txt.

What was not run or stays open
------------------------------

* The residual SRAM leads its read registers by 0.495 ns after routing,
  over the flow's 0.4 ns (section SRAM clocks).
* The spare figure is exactly 300.0 um on the spare stage's placement and
  287.4 um on the routed chip, so the clusters leave no margin at placement.
* No run was made with a slow CLK at four lanes, where the tap update would
  end after its swap (specification, section Schedules at four lanes).
* The route stage's own global route summary reads 1,201 tracks of overflow
  on 859 edges, against the adjusted capacity, while no routing cell is
  above 100% and the detailed route closes clean (reserve used, not
  capacity lost).
* The lanes carry no spares, so a fix inside a lane needs every mask.

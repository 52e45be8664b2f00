Speed grade doune_fbc4_133
==========================

doune_fbc4_133 is release 1.7: doune_fbc4's function with CLK at 7.50 ns
(133.3 MHz), on four copies of its own lane partition fbc_lane_133, built
from its patched RTL through the whole flow (specification, section Faster
speed grade of the four-lane part). This record covers the first synthesis
and layout at 7.50 ns, the testbench's first runs at that period and the fix
that followed, the bus plan of the grade's own layout, the check added to
flat timing, and the sign-off runs. Figures marked work build come from the
work build of the commits named; the clean run's figures are in the section
Clean run.

Synthesis and layout
--------------------

Both levels were synthesized at 7.50 ns with the script and settings of
doune_fbc4 and fbc_lane_lp (work build, b0ac654). Synthesis spends a few
more cells on the shorter period and keeps every register:

.. list-table::
   :header-rows: 1

   * - Figure
     - fbc_lane_lp (8.50 ns)
     - fbc_lane_133 (7.50 ns)
     - doune_fbc4 (8.50 ns)
     - doune_fbc4_133 (7.50 ns)
   * - Cells, registers
     - 5,613, 941
     - 5,759, 941
     - 20,302, 3,211
     - 20,763, 3,211
   * - Area (um2)
     - 142,000
     - 143,190
     - 1,451,541
     - 1,454,809
   * - Synthesis's estimate of the layout
     - met, 0.13 ns to spare
     - met, 0.07 ns to spare
     - missed by 0.02 ns (RX_D[1] to lane 1's scan_in)
     - missed by 0.02 ns (RX_D[0] to lane 0's scan_in)

The chip keeps doune_fbc4's core of 1,617.84 um, its south arrangement and
spare plan: the size stage counts 1,322,611 um2 flat, 50.5% of that core.
The lane kept fbc_lane_lp's outline and settings. Its whole flow took 18 s
and routed with +0.65 ns setup and +0.10 ns hold in the flow's reports, and
the chip's stages from synthesis to GDS took 7 minutes at four threads.

.. list-table:: Worst slack of the chip in the flow's own reports (work build, b0ac654)
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Path
   * - Placement, ideal clocks
     - -3.68
     - symbol timing's comparator, best_metric to greater, through a chain of
       rebuffer cells from the placer's repair
   * - Clock tree, after repair
     - +0.21
     - residual SRAM to old_raw_i
   * - Routed
     - +0.23, hold +0.07
     - residual SRAM to old_raw_i; 0 routing violations, 0 antenna nets

The comparator's -3.68 ns at placement is the placer's buffering, not the
logic: release 1.6's own placement read -4.86 ns on the same path, and the
clock tree stage's repair removes those chains (here 7,777 buffers taken
out and 1,037 put in). The routed chip's worst path is the residual read,
whose SRAM clock-to-output takes most of the period (specification, section
Timing budgets at 7.50 ns). No RTL change was needed for timing, so the
grade's RTL patch only renames the lane module.

The testbench at 7.50 ns
------------------------

The first runs of doune_fbc4's bench at 7.50 ns (signoff run of fbc_lane_133
in the work build at b0ac654, and ``--only lock,design,bench`` of
doune_fbc4_133) passed nine of the twelve runs and failed the three whose
CLK stop ends in a restart, in RTL and on both netlists:

.. code-block:: text

   INFO CLK stopped before R(3601), runs again after R(3612) at 632155.0 ns
   645233.0 ns ERROR TX_D sample 3685 I expected 000 seen 1e3
   BENCH FAIL test overrun, 125 errors
   822883.0 ns ERROR TX_D sample 4730 I expected 000 seen e3c
   BENCH FAIL test underrun, 180 errors
   678781.2 ns ERROR IRQ 1 at sample 281 after clips in samples that the restart drops or sends quiet
   BENCH FAIL test fullscale, 3 errors

With the bench failing, the coverage and mutant checks stopped with an
error and gave no figure. A probe of u_core.u_restart.restart in a scratch
build of test=overrun showed the cause. The restart began 18.75 ns after CLK
ran again and held for its 64 cycles, 480 ns at 7.50 ns against 544 ns at
8.50 ns. It therefore ended 1.25 ns before R(k+15) (k = 3,600) instead of
65.25 ns after it, the receive side left reset one edge earlier, and new
sample 0 came one sample before the one the four-lane cases give. The same
held for the other two stops, which also run CLK again 10 ns after an RX_CLK
edge:

.. list-table::
   :header-rows: 1

   * - Run
     - New sample 0 in the case (8.50 ns)
     - New sample 0 at 7.50 ns
   * - test=overrun
     - 3,618
     - 3,617
   * - test=underrun, second stop
     - 4,663
     - 4,662
   * - test=fullscale, clip case stops
     - 213
     - 212

The chip follows the specification's rule, new sample 0 on the third RX_CLK
rising edge after the hold ends, at both periods. The specification also
says that where the hold ends within a few ns of a rising edge new sample 0
may come one edge either way, so a testbench places its stops away from
that (section Recovery after a CLK stop). At 7.50 ns the bench's three
restarting stops fell inside that window, and design review R9-2 found the
same from the specification alone. The grade's testbench patch
(doune_fbc4_133/tb.patch, on top of doune_fbc4's locked bench and cases)
runs CLK again 40 ns after the last stopped edge for the stops that end in a
restart, which keeps the same samples waiting and dropped and moves the
hold's end to 25 to 40 ns after R(k+15) at 7.50 ns and 91 to 108 ns after it
at 8.50 ns. It also stops a run whose hold would end within 20 ns of an
RX_CLK rising edge. Its bad case, make fbc4-133-restart-bad, runs
test=overrun at 7.00 ns, where the hold lands on R(k+15), and the run stops:

.. code-block:: text

   632185.0 ns ERROR the restart after R(3612) ends 632647.0 to 632661.0 ns, within 20 ns of the RX_CLK edge at 632655.0 ns
   BENCH FAIL test overrun, 1 errors

.. list-table:: The grade's bench, ``--only lock,design,bench,coverage,mutants`` (work build)
   :header-rows: 1

   * - Figure
     - Locked bench alone (b0ac654)
     - With the grade's patch (d0b1535)
   * - Bench runs at 7.50 ns
     - 9 of 12 pass
     - 12 of 12 pass, and the slow workload bench
   * - Runs at 8.50 ns (extra bench)
     - all pass
     - all twelve pass
   * - Lines, branches (design's bench)
     - not measured
     - 99.2%, 97.6%
   * - Mutants of 30, of 20 (design's bench)
     - not measured
     - 29, 16 (17 with the runs at 8.50 ns)
   * - fbc_lane_133 lines, branches, mutants
     - not measured
     - 100%, 96.6%, 28 of 30, 18 of 20

The chip's survivors are doune_fbc4's, 18, 92, 97 and 108. One more, 98 (the
read pacing counter wrapping at 31 instead of holding), which doune_fbc4's
test=rst catches at 8.50 ns, survives the twelve runs at 7.50 ns, where the
longer sample period absorbs the late read. The extra bench repeats every run
at 8.50 ns, and its test=rst catches it there. The lane's survivors are
fbc_lane_lp's, 21, 104 and 110.

Bus plan
--------

The grade's plan (flow/doune_fbc4_133/bus_plan.toml) began as doune_fbc4's
with the prose of the grade's own placement. On the routed work build four
buses missed rows that it kept from doune_fbc4:

.. list-table::
   :header-rows: 1

   * - Bus (row)
     - Miss
     - Cause in the grade's layout
     - The grade's row
   * - u_estimator.w_i (P7)
     - 22 repeaters, row 0 to 20
     - repair at 7.50 ns buffers the new tap word's run to the lanes' port
       (3 on doune_fbc4, 19 on w_q)
     - 0 to 40
   * - into capture A's data pins (P5)
     - long run 76% on the planned layers
     - one net runs 262 um on Metal1 along the row in front of the pins
     - Metal1 planned too
   * - into the product window's data pins (P21)
     - long run 81% on the planned layers
     - one net runs 350 um on Metal1 along the row in front of the pins
     - Metal1 planned too
   * - u_symsync.since_end (P22)
     - 70% in the planned channels
     - its scan hop to greater runs along the core ring gap under the
       capture buffers, 27% of its wire
     - the pad ring among its channels

Each row gives its reason, the layers text of the document says where
Metal1 is planned, and the other 70 buses pass their rows unchanged. The
document doc/bus_plan_fbc4_133.rst is regenerated from the routed chip with
sign-off's parasitics, worst setup +0.216 ns on the residual read.

Flat timing at the grade's period
---------------------------------

The constraints take CLK at 8.5 ns unless CLK_PERIOD_NS is set, so a check
run without the setting would time the grade at the slower clock and pass
with 1 ns to spare (design review R9-6). Flat timing now holds the period
that the constraints give against the design file's own. On the work
build's routed chip with sign-off's parasitics (0ea3b60):

.. code-block:: text

   PASS  func/clk_period              CLK 7.50 ns, the design's 7.50 ns
   PASS  func/setup/slow              WNS 0.216 ns
   FAIL  func/clk_period              CLK 8.50 ns, the design's 7.50 ns   (period left unset)
   PASS  func/setup/slow              WNS 1.216 ns                       (period left unset)

The kit's extra DRC rules
-------------------------

signoff/doune_fbc4_133_extra.toml with ``--only drc`` passed on the work
build's GDS in 18.6 minutes at four threads, with the lane and the kit's
cells as black boxes as in doune_fbc4's run.

Clean run
---------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout at 5b6ec45,
with the locked files beside the clone, took 60.8 minutes with the released
parts, the three- and four-lane parts and the grade side by side at four
threads a step. It gave SIGNOFF PASS for fbc_lane_133 (29 checks passed)
and doune_fbc4_133 (30), and every own check and the floorplan check passed
on the grade (runs/signoff_doune_fbc4_133.txt, runs/signoff_fbc_lane_133.txt).
Every released level passed as before (OPEN at release 1.1's ECO), and
every released level's routed DEF is byte for byte that of release 1.6's run
at 094c1e1, so the constraints' new period setting leaves them as they were.
The grade's routed DEFs are byte for byte those of the work build, and its
GDS files differ from the work build's only in their date records, so the
run of the kit's extra DRC rules above holds for the clean run's layout.

.. list-table::
   :header-rows: 1

   * - Figure (clean run)
     - doune_fbc4 (1.6, 8.50 ns)
     - doune_fbc4_133 (1.7, 7.50 ns)
   * - Setup slack, slow corner (ns)
     - +0.546
     - +0.216, the residual SRAM's read
   * - Hold slack, every mode (ns)
     - +0.031
     - +0.031
   * - Scan modes, setup and hold (ns)
     - +3.290, +0.031
     - +2.719, +0.031
   * - Lane setup and hold (ns)
     - +0.965, +0.074 (fbc_lane_lp)
     - +0.630, +0.087
   * - Power on the workload (mW)
     - 35.08
     - 36.29 (lane 4.95)
   * - Cells at the chip level, at synthesis
     - 20,273
     - 20,734
   * - Static IR drop, sign-off (%)
     - 0.26
     - 0.29
   * - Die (um2)
     - 5,587,361
     - 5,587,361

The power is 1.21 mW above release 1.6's, less than the specification's
estimate of 2.0 mW. The chip's clock network rises from 3.26 to 3.66 mW and
its registers from 4.66 to 5.11 mW, the macros, lanes included, from 21.19
to 21.57 mW (each lane 4.95 mW against 4.81), and the pads stay at 4.5 mW,
since they follow the sample rate. Sign-off counts each lane copy at the
lane's own figure. The copies from their own activity came later (section
Power of each lane copy).

Release
-------

``make release`` on the same build, from a checkout of 58ff95e (the records
of the clean run committed), took 33.8 minutes and gave SIGNOFF PASS for
fbc_lane_133 (30 checks passed) and doune_fbc4_133 (31, the lock and the
record among them) (runs/release_1.7.txt). ``make handoff
HANDOFF_CHIP=doune_fbc4_133`` then wrote the views, with each mode's
constraints at the grade's period (``create_clock -name clk -period 7.5000``
in the func constraints of both levels) and the hand-off timing in
runs/handoff_timing_fbc4_133.rst, whose figures agree with sign-off's. The
test command passed its 50 steps in 34.7 minutes on a clean clone of
58ff95e while the release run used the machine beside it.

What was left alone at the release: the lanes' per-copy power from their
own activity, run since (section Power of each lane copy). The SRAM clock
leads are 0.13 to 0.20 ns, below the flow's aim of 0.4 ns, and the residual
read keeps +0.216 ns with them. The farthest register from an idle spare
flop is 295.7 um on the routed chip against the limit of 300 um, a margin of
4.3 um (288.2 um at the spare stage, section Spare figure at the spare
stage).

Global-route overflow
---------------------

doune_fbc4's record gave its route stage 1,201 overflowing edges beside no
routing cell above 100%, and this record gave no figure for the grade. Both
of doune_fbc4's figures come from the route stage's own global route, and
they measure different things. The global router counts overflow against
the capacity that is left after the route stage's layer adjustments, which
keep 80% of Metal1, 65% of Metal2, 50% of Metal3, 30% of TopMetal1 and 15%
of Metal4 and Metal5 free for pin access. The 1,201 counts tracks, not
edges. It is the demand above that capacity on 859 gcell edges, and the
router reports that every one of those edges still has free tracks. Its other figure compares demand with what the detailed router can
fill. The tightest 28.8 um square reaches 98% there, and no part of the die
is above 100%. The right figure for lost capacity is therefore the second
one. The first says how much of the pin-access reserve the route takes and
where. The grade reads the same way, with more of the reserve used:

.. code-block:: text

   doune_fbc4, build/doune_fbc4/5_route.log, first global route
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          205799         43203           20.99%             0 /  6 / 577
   Metal3          364847         64919           17.79%             4 /  0 / 233
   Total          1982189        291592           14.71%            10 /  9 / 1201

   doune_fbc4_133, build/doune_fbc4_133/5_route.log, first global route
   Metal2          205799         45589           22.15%             0 /  6 / 737
   Metal3          364847         64093           17.57%             6 /  0 / 332
   Total          1981716        292215           14.75%            14 /  9 / 1587

.. list-table:: Overflow by layer, tracks above the adjusted capacity (make route-overflow)
   :header-rows: 1

   * - Layer
     - doune_fbc4 (1.6)
     - doune_fbc4_133 (1.7)
   * - Metal1
     - 151
     - 183
   * - Metal2
     - 577
     - 737
   * - Metal3
     - 233
     - 332
   * - Metal4
     - 60
     - 82
   * - Metal5
     - 44
     - 56
   * - TopMetal1
     - 136
     - 197
   * - All, on gcell edges
     - 1,201 on 859
     - 1,587 on 1,125
   * - Tightest area, of what the detailed router can fill
     - 98%, (878.4, 1612.8) to (907.2, 1641.6) um
     - 101%, (878.4, 1627.2) to (907.2, 1656.0) um
   * - Die above 100%
     - 0.0%
     - 0.0%, that one area
   * - Detailed route
     - 0 violations
     - 0 violations

``make route-overflow`` (scripts/route_overflow.py) puts each overflowing
gcell of the route stage's congestion report beside its nearest macro. Two
places take 70% of it on both chips, and they are the same two:

.. list-table:: Overflow by place, tracks above the adjusted capacity
   :header-rows: 1

   * - Place
     - doune_fbc4
     - doune_fbc4_133
   * - Hub column's north end, between the residual SRAM's east edge and
       lane 3's pin edge
     - 531 (44%)
     - 639 (40%)
   * - Estimator band under lane 0, at the mouth of the channel between the
       capture buffers
     - 315 (26%)
     - 471 (30%)
   * - Over the capture buffers and the residual SRAM
     - 128 (11%)
     - 190 (12%)
   * - Symbol band, north of lane 3 and under the accumulator and window
     - 89 (7%)
     - 77 (5%)
   * - Pin edges of lanes 0 to 2
     - 43 (4%)
     - 69 (4%)
   * - Elsewhere, among it the core ring's gap under capture B
     - 95 (8%)
     - 141 (9%)

The first place is where layout 3 of doune_fbc4 detoured a symbol-timing net
round the residual SRAM (runs/doune_fbc4.rst, section Layouts on the way),
and the grade's tightest area lies in it.

We ran the global route alone on copies of both chips' clock tree stage,
loaded and set up as the route stage does, to see whether real tracks carry
the routes. The first row gives the route stage's own figures again, to the
byte of its congestion report:

.. list-table:: Global route trials on the clock tree stage
   :header-rows: 1

   * - Trial
     - doune_fbc4
     - doune_fbc4_133
   * - As the route stage
     - 1,201 tracks on 859 edges, all with free tracks, tightest 98%
     - 1,587 on 1,125, all with free tracks, tightest 101%
   * - Kept to the tracks
     - 623 on 375, all with free tracks, tightest 93%, 4.3% more wire
     - 1,032 on 606, all with free tracks, tightest 99%, 4.2% more wire
   * - No layer adjustment
     - no overflow, tightest 119%, 0.8% of the die above 100%
     - no overflow, tightest 121%, 0.9% of the die above 100%
   * - Every layer cut by 93%, a die far too full
     - 185,212 tracks, tightest 143%, the route goes on
     -
   * - The same, kept to the tracks
     - stops: Global routing finished with congestion
     -

In their first passes both route stages ran short of tracks, and the router
then routed the upper layers off their tracks at the least pitch that the
rules allow (Metal4 rises from 626,564 to 723,946 tracks). Kept to the real
tracks, both chips still route with every edge below its track count and
their tightest areas under 100%, at about 4% more wire. Without the layer
adjustments the router finds room on every edge but packs 0.8% and 0.9% of
the die beyond what detailed routing can fill, which is what the
adjustments are there to prevent. No capacity is lost on either chip, so the route stage
gets no stop on this figure, and the released layouts keep their routes.

The trials show a weakness all the same. With the closer upper-layer tracks
the router reports free tracks on every edge, even at 143% in the trial
with every layer cut, so the route stage as written goes on into detailed
routing whatever the overflow. Only a global route kept to the tracks stops
on it, and that changes the routes. The figures of every released layout:

.. list-table:: Route stage's global route of each released layout
   :header-rows: 1

   * - Layout
     - Tracks above the adjusted capacity
     - Tightest area
     - Upper layers off their tracks
   * - doune_fbc (1.0)
     - 17 on 14 edges
     - 84%
     - no
   * - doune_fbc_eco (1.1), incremental route
     - 3 on 3 edges
     -
     - no
   * - doune_fbc3 (1.4)
     - 211 on 100 edges
     - 96%
     - no
   * - doune_fbc3_eco (1.5), route of the changed nets
     - 0
     - 38%
     - no
   * - doune_fbc4 (1.6)
     - 1,201 on 859 edges
     - 98%
     - yes
   * - doune_fbc4_133 (1.7)
     - 1,587 on 1,125 edges
     - 101%
     - yes
   * - fbc_lane, fbc_lane_lp, fbc_lane_133
     - 0, 2 on 2 edges, 0
     - 91%, 97%, 82%
     - no

Every one closed its detailed route with no violation. The four-lane parts
are the first whose route needed the closer tracks. Not checked: whether
the detailed router itself used those closer tracks on Metal4, and the
overflow of the repair's incremental route, which the route stage reports
only as a count (1,314 tracks on 974 edges on doune_fbc4, 1,458 on 1,049 on
the grade, again all with free tracks).

Spare figure at the spare stage
-------------------------------

The figures script judged the grade's spare stage as the own checks judge a
layout, with the spare limit
(``python3 scripts/figures.py --only spares --spare-limit --chip-def
build/doune_fbc4_133/3_4_spares.def``):

.. code-block:: text

   PASS  spare_flop_distance    528 idle spares (...); from 3211 registers the farthest idle spare flop is 288.2 um away, from u_core.u_symsync.low_qq\[14\]$_SDFF_PP0_ (at most 300)

.. list-table::
   :header-rows: 1

   * - Layout
     - Spare stage (um)
     - Routed chip (um)
   * - doune_fbc4 (1.6)
     - 300.0, u_symsync.greater
     - 287.4, u_estimator.coef_wdata[20]
   * - doune_fbc4_133 (1.7)
     - 288.2, u_symsync.low_qq[14]
     - 295.7, u_symsync.low_qq[14]

The grade's placement leaves 11.8 um at the spare stage where doune_fbc4
left none, and the same register is the farthest on both of its stages.
Repair after the clock tree moves it 7.5 um further from its spare flop.

Power of each lane copy
-----------------------

``make power-lanes-activity power-lanes POWER_CHIP=doune_fbc4_133`` ran the
chip's workload bench (test=workload, seed 1) at 7.50 ns with
fbc_lane_133's routed netlist in all four copies, then priced each copy on
the lane's routed layout with sign-off's typical parasitics. flow/power.mk
now takes the lane and the CLK period from the chip's design file
(bdd4e80), and on doune_fbc4 it gives the four figures of that record
again. The bench passed with FIGURE msps 5.882. With sign-off's own
activity file of the lane, the estimate reads 4.359 mW against sign-off's
4.947 mW, so we scale by 1 / 0.881, as doune_fbc4 did by 1 / 0.887:

.. list-table:: fbc_lane_133 copies from their own activity at 7.50 ns (mW)
   :header-rows: 1

   * - Copy
     - Estimate
     - Against lane 0
     - Scaled by 1 / 0.881
     - doune_fbc4's copy, estimate
   * - lane 0
     - 4.359
     - 0
     - 4.947
     - 4.260
   * - lane 1
     - 4.367
     - +0.008
     - 4.956
     - 4.268
   * - lane 2
     - 4.347
     - -0.012
     - 4.933
     - 4.248
   * - lane 3, the last
     - 4.308
     - -0.051
     - 4.889
     - 4.208
   * - four copies
     - 17.382
     -
     - 19.725
     - 16.984

Each copy draws 0.099 to 0.100 mW more than doune_fbc4's, the clock network
and the ungated registers at the faster CLK, and the copies differ from one
another as they do there. Sign-off counts 4 x 4.947 = 19.787 mW for the
lanes, 0.062 mW more than the copies' own figures, so the chip draws about
36.23 mW on the workload rather than 36.29 mW, against the goal of 38.0 mW.

Listed misses of doune_fbc4's bench
-----------------------------------

The three runs that failed with doune_fbc4's locked bench at 7.50 ns stay
in as listed misses beside the patched runs.
flow/doune_fbc4_133/locked_misses.txt gives each with its error count and
first error, and ``make fbc4-133-locked-misses``
(flow/doune_fbc4_133/restart_runs.mk) runs doune_fbc4's bench without the
grade's patch on the grade's RTL at 7.50 ns. It passes only when every run
fails exactly as listed:

.. code-block:: text

   MISS  fullscale  3 errors as listed, first: IRQ 1 at sample 281 after clips in samples that the restart drops or sends quiet
   MISS  underrun  180 errors as listed, first: TX_D sample 4730 I expected 000 seen e3c
   MISS  overrun  125 errors as listed, first: TX_D sample 3685 I expected 000 seen 1e3
   listed misses of doune_fbc4's bench: each failed as listed

The cause is the one of section The testbench at 7.50 ns. The restart's hold
ends within a few ns of an RX_CLK rising edge, new sample 0 comes one edge
before the one that the four-lane cases give, and the chip's first sample
after the quiet ones is one that the case expects as zero. Its bad case,
``make fbc4-133-locked-misses-bad``, runs the same list on the grade's
patched bench, where each run passes, and must see all three reported as
not failing as listed. It does.

.. list-table::
   :header-rows: 1

   * - Run
     - Locked bench, 7.50 ns (listed miss)
     - Grade's bench, 7.50 ns
     - Grade's bench, 8.50 ns
   * - test=fullscale
     - 3 errors
     - BENCH PASS
     - BENCH PASS
   * - test=underrun
     - 180 errors
     - BENCH PASS
     - BENCH PASS
   * - test=overrun
     - 125 errors
     - BENCH PASS
     - BENCH PASS

Restart at an RX_CLK edge
-------------------------

A board cannot choose where CLK stops, so the grade now has runs whose
restart's hold ends at an RX_CLK rising edge R(j), where the grade's own
bench stops a run. tests/restart_window/fbc_tb.patch, applied on top of the
grade's bench copy, adds test=restart_window. It stops CLK as test=overrun
does and runs it again so that the hold, 66 to 68 cycles later, lies across
R(j). New sample 0 is read from TX_D: samples go out as zero up to new
sample 67, and new samples 68 to 71 are sent as received, because their
estimates see only quiet samples and GAIN is 1.0. The run passes only if
new sample 0 is R(j+2) or R(j+3). ``make fbc4-133-restart-window`` runs it
twice at each period, with CLK running again at two offsets after
R(k+12):

.. code-block:: text

   INFO hold ends -7.5 to 7.5 ns from R(3615)
   INFO new sample 0 at R(3617), R(3617) or R(3618) allowed
   INFO hold ends 7.5 to 22.5 ns from R(3615)
   INFO new sample 0 at R(3618), R(3617) or R(3618) allowed

.. list-table::
   :header-rows: 1

   * - CLK period, offset after R(k+12)
     - Hold ends, from R(j)
     - New sample 0
     - Run
   * - 7.50 ns, 7.5 ns
     - -7.5 to +7.5 ns, R(3615)
     - R(3617)
     - BENCH PASS
   * - 7.50 ns, 22.5 ns
     - +7.5 to +22.5 ns, R(3615)
     - R(3618)
     - BENCH PASS
   * - 8.50 ns, 110.5 ns
     - -8.5 to +8.5 ns, R(3616)
     - R(3618)
     - BENCH PASS
   * - 8.50 ns, 125.5 ns
     - +6.5 to +23.5 ns, R(3616)
     - R(3619)
     - BENCH PASS

A sweep of the offset at 7.50 ns gave R(3617) up to 7.5 ns and R(3618)
from 12.5 ns on, and at 8.50 ns R(3618) at 100.5 ns and R(3619) from
115.5 ns on, so both allowed edges occur at both periods and no other. The
bad case, ``make fbc4-133-restart-window-bad``, shortens the hold by 23
cycles in a copy of fbc_restart.sv, about one RX_CLK period at 7.50 ns, and
the run must fail on the check:

.. code-block:: text

   646425.0 ns ERROR new sample 0 at R(3616), only R(3617) or R(3618) allowed
   BENCH FAIL test restart_window, 1 errors

The specification's rule, an edge earlier or later where the hold ends
within a few ns of an edge, gives neither the width of that window nor the
two edges, so the check takes the window of the grade's bench (20 ns either
side of the hold) and the two edges that the interface specification now
states (section Faster speed grade). The simulation has no delays, so it
shows where the RTL changes over between the two edges, not where a chip
does. These runs are not in the sign-off bench, and the samples after new
sample 71 are not compared with the case, since they depend on the edge.

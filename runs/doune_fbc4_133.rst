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
since they follow the sample rate. The per-copy power of the lanes from
their own activity (make power-lanes) was not run for the grade, so each
copy counts at the lane's own sign-off figure.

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

What was left alone: the lanes' per-copy power from their own activity was
not run; lane 0's run counts for every copy. The SRAM clock leads are 0.13
to 0.20 ns, below the flow's aim of 0.4 ns, and the residual read keeps
+0.216 ns with them. The farthest register from an idle spare flop is
295.7 um against the limit of 300 um, a margin of 4.3 um.

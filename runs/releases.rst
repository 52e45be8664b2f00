Releases
========

Each release is named here with the commit that its figures come from and
the runs that signed it off, since a clone carries no tags. A release's
commit is the one whose clean checkout `make signoff` built; the records of
its runs were committed after it, and only documents and run records changed
in between.

.. list-table::
   :header-rows: 1

   * - Release
     - Built from
     - Records
     - Runs and verdicts
   * - 1.0
     - 691b330
     - 7e962ef, 280c966, f9da873
     - make signoff from a clean checkout of 691b330 (32.6 minutes): SIGNOFF
       PASS for fbc_lane (28 checks passed) and doune_fbc (29 passed), every
       own check passed. make release on that build from a checkout of
       ea2126f: SIGNOFF PASS for fbc_lane (30 passed) and doune_fbc (31
       passed, the lock among them). Verdict lines in
       runs/signoff_fbc_lane.txt and runs/signoff_doune_fbc.txt, record in
       runs/closure.rst.
   * - 1.1 (not signed off)
     - cc49932
     - the commits after it, to the one that adds this row
     - make signoff from a clean checkout of cc49932 (68.5 minutes): SIGNOFF
       PASS for fbc_lane (29 passed) and doune_fbc (30 passed, release 1.0
       rebuilt unchanged), SIGNOFF OPEN for doune_fbc_eco (30 passed, the
       ECO's target nets_rerouted open at 1,086 of at most 1,000), every own
       check passed on both chips. make release on that build: SIGNOFF PASS
       for fbc_lane (30 passed, lock and record among them), SIGNOFF FAIL
       for doune_fbc_eco (31 passed, goals failed on the same item, which a
       release run does not take as pending). make handoff from the ECO's
       build. After cc49932 only documents and run records changed, and one
       option of the router moved into tools/ with the routed DEF unchanged.
       Verdict lines in runs/signoff_doune_fbc_eco.txt and
       runs/release_1.1.txt, record in runs/eco_1.1.rst.
   * - 1.2, the three-lane derivative doune_fbc3
     - 632a3ba
     - the commits after it, to the one that adds this row
     - make signoff from a clean checkout of 632a3ba (67.8 minutes): SIGNOFF
       PASS for fbc_lane (28 passed), doune_fbc (29 passed, release 1.0
       rebuilt unchanged) and doune_fbc3 (29 passed), SIGNOFF OPEN for
       doune_fbc_eco (29 passed, release 1.1's open target unchanged), every
       own check passed on the three chips. make release on that build from
       a checkout of fdc0e78 with the lock present: SIGNOFF PASS for
       fbc_lane (30 passed) and doune_fbc3 (31 passed, lock and record among
       them). make handoff HANDOFF_CHIP=doune_fbc3 from the same build. The
       kit's extra DRC rules passed on the same layout in the work build.
       After 632a3ba only documents and run records changed. Verdict lines
       in runs/signoff_doune_fbc3.txt and runs/release_1.2.txt, record in
       runs/doune_fbc3.rst.

   * - 1.3, the low-power revision of doune_fbc3 (fbc_lane_lp)
     - 079c425
     - the commits after it, to the one that adds this row
     - make signoff from a clean checkout of 079c425 (90.8 minutes, the
       lock compared): SIGNOFF PASS for fbc_lane (29 passed), doune_fbc (30
       passed), fbc_lane_lp (29 passed) and doune_fbc3 (30 passed), SIGNOFF
       OPEN for doune_fbc_eco (30 passed, release 1.1's open target
       unchanged), every own check and floorplan check passed on the three
       chips. make release on that build from a checkout of e9f86ec:
       SIGNOFF PASS for fbc_lane_lp (30 passed) and doune_fbc3 (31 passed,
       lock and record among them), power 4.81 mW a lane and 28.9 mW at the
       chip. make handoff HANDOFF_CHIP=doune_fbc3 from the same build. The
       kit's extra DRC rules passed on the same layout in the work build.
       After 079c425 only documents and run records changed. Release 1.2
       is built from a checkout of 632a3ba. Verdict lines in
       runs/signoff_fbc_lane_lp.txt, runs/signoff_doune_fbc3.txt and
       runs/release_1.3.txt, record in runs/power_1.3.rst.

   * - 1.4, doune_fbc3 with spare cells
     - 74beb5f
     - the commits after it, to the one that adds this row
     - make signoff from a clean checkout of 74beb5f (51.4 minutes, the
       lock compared, releases 1.0 and 1.1 beside the three-lane part):
       SIGNOFF PASS for fbc_lane (29 passed), doune_fbc (30 passed),
       fbc_lane_lp (29 passed) and doune_fbc3 (30 passed), SIGNOFF OPEN
       for doune_fbc_eco (30 passed, release 1.1's open target unchanged),
       every own check and floorplan check passed on the four chips. make
       release on that build from a checkout of 0a1fa8f: SIGNOFF PASS for
       fbc_lane_lp (30 passed) and doune_fbc3 (31 passed, lock and record
       among them), power 28.95 mW at the chip. The routed DEFs of
       fbc_lane, fbc_lane_lp, doune_fbc and doune_fbc_eco are byte for
       byte those that a checkout of 079c425 builds. Release 1.3 is built
       from a checkout of 079c425. Verdict lines in
       runs/signoff_doune_fbc3.txt and runs/release_1.4_1.5.txt, record in
       runs/spares_1.4.rst.

   * - 1.5, doune_fbc3_eco, metal-only ECO on 1.4
     - 74beb5f
     - the commits after it, to the one that adds this row
     - the same make signoff: SIGNOFF PASS for doune_fbc3_eco (31 passed,
       frozen among them: cells added, removed and moved 0, 137 nets
       rerouted against at most 150, no change on Via3 to TopMetal2), its
       own checks and floorplan check passed. make release from 0a1fa8f:
       SIGNOFF PASS for doune_fbc3_eco (32 passed, lock and record among
       them), power 28.96 mW. make handoff HANDOFF_CHIP=doune_fbc3_eco
       from the same build. Verdict lines in
       runs/signoff_doune_fbc3_eco.txt and runs/release_1.4_1.5.txt,
       record in runs/spares_1.4.rst.

   * - 1.6, the four-lane derivative doune_fbc4
     - 094c1e1
     - the commits after it, to the one that adds this row
     - make signoff from a clean checkout of 094c1e1 (64.7 minutes, figures
       recorded): SIGNOFF PASS for fbc_lane (29 passed), doune_fbc (30),
       fbc_lane_lp (29), doune_fbc3 (30, release 1.4), doune_fbc3_eco (31,
       release 1.5) and doune_fbc4 (30), SIGNOFF OPEN for doune_fbc_eco as
       before, every own check and floorplan check passed on the five
       chips, and every released level's routed DEF byte for byte that of
       release 1.5's run at 74beb5f. make release on that build from a
       checkout of 91f8c62: SIGNOFF PASS for fbc_lane_lp (30 passed) and
       doune_fbc4 (31 passed, lock and record among them), power 35.08 mW.
       make handoff HANDOFF_CHIP=doune_fbc4 from the same build. The kit's
       extra DRC rules passed on a layout with the same routed DEF in the
       work build. After 094c1e1 the cases check rule of CI, documents and
       run records changed. Verdict lines in runs/signoff_doune_fbc4.txt
       and runs/release_1.6.txt, record in runs/doune_fbc4.rst.

   * - 1.7, the four-lane part's speed grade doune_fbc4_133
     - 5b6ec45
     - the commits after it, to the one that adds this row
     - make signoff from a clean checkout of 5b6ec45 (60.8 minutes, figures
       recorded): SIGNOFF PASS for fbc_lane (29 passed), doune_fbc (30),
       fbc_lane_lp (29), doune_fbc3 (30, release 1.4), doune_fbc3_eco (31,
       release 1.5), doune_fbc4 (30, release 1.6), fbc_lane_133 (29) and
       doune_fbc4_133 (30), SIGNOFF OPEN for doune_fbc_eco as before, every
       own check and floorplan check passed on the six chips, and every
       released level's routed DEF byte for byte that of release 1.6's run
       at 094c1e1. make release on that build from a checkout of 58ff95e:
       SIGNOFF PASS for fbc_lane_133 (30 passed) and doune_fbc4_133 (31
       passed, lock and record among them), power 36.29 mW at 7.50 ns.
       make handoff HANDOFF_CHIP=doune_fbc4_133 from the same build. The
       kit's extra DRC rules passed on the work build's layout, whose DEF
       and GDS are the clean run's but for the GDS dates. After 5b6ec45
       documents and run records changed. Verdict lines in
       runs/signoff_doune_fbc4_133.txt, runs/signoff_fbc_lane_133.txt and
       runs/release_1.7.txt, record in runs/doune_fbc4_133.rst.

   * - 1.8, the metal-only ECO doune_fbc4_eco on release 1.6's routed
       doune_fbc4
     - bc4f1f1
     - the commits after it, to the one that adds this row
     - make signoff from a clean checkout of bc4f1f1 (85.1 minutes, figures
       recorded): SIGNOFF PASS for fbc_lane (29 passed), doune_fbc (30),
       fbc_lane_lp (29), doune_fbc3 (30, release 1.4), doune_fbc3_eco (31,
       release 1.5), doune_fbc4 (30, release 1.6), doune_fbc4_eco (31, the
       frozen and goals checks among them), fbc_lane_133 (29) and
       doune_fbc4_133 (30, release 1.7), SIGNOFF OPEN for doune_fbc_eco as
       before, the late update runs on 1.8's routed netlist passing, every
       own check and floorplan check passed on the seven chips, and every
       released level's routed DEF byte for byte that of release 1.7's run
       at 5b6ec45. make release on that build from a checkout of 41c8c64:
       SIGNOFF PASS for fbc_lane_lp (30 passed) and doune_fbc4_eco (32
       passed, lock and record among them), power 35.10 mW. make handoff
       HANDOFF_CHIP=doune_fbc4_eco from the same build. The kit's extra DRC
       rules passed on the work build's layout, whose DEF is the clean
       run's. After bc4f1f1 documents, run records, the test command's list
       of steps and make release's default chip changed. Verdict lines in
       runs/signoff_doune_fbc4_eco.txt and runs/release_1.8.txt, records in
       runs/doune_fbc4_eco.rst and runs/limits_1.8.rst.

   * - 1.10, doune_fbc4 with release 1.8's guard and the SPI access
       handshake, built in full
     - 9b471f6
     - the commits after it, to the one that adds this row
     - make signoff from a clean checkout of 9b471f6 (50 minutes, figures
       recorded, the lock compared): SIGNOFF PASS for fbc_lane (29 passed),
       doune_fbc (30, release 1.13), fbc_lane_lp (29), doune_fbc3 (30,
       release 1.12), doune_fbc4 (30), fbc_lane_133 (29) and doune_fbc4_133
       (30, release 1.7), the late update runs on doune_fbc4's routed netlist
       passing, and every own check and floorplan check passed on the four
       chips. Every routed DEF is byte for byte that of the work builds.
       make release on that build: SIGNOFF PASS for fbc_lane_lp (30 passed), doune_fbc4 (31, lock and record among them) and doune_fbc3 (31), and for fbc_lane (30) and doune_fbc (31). make handoff for the three chips from their work builds, whose DEFs are the clean run's. Verdict lines in runs/signoff_doune_fbc4_1.10.txt and
       runs/release_1.10_1.12_1.13.txt, record in runs/spi_handshake.rst.
       After 9b471f6 documents, run records and the rule of release 1.7's
       listed misses, which now makes release 1.6's bench in a copy of its
       own, changed; no stage input of a signed-off level did.
   * - 1.12, doune_fbc3 with release 1.5's CLIPPED and the handshake, built
       in full
     - 9b471f6
     - as 1.10
     - the same make signoff and make release. Verdict lines in
       runs/signoff_doune_fbc3_1.12.txt.
   * - 1.13, doune_fbc with release 1.1's restart and the handshake, built
       in full
     - 9b471f6
     - as 1.10
     - the same make signoff and make release. Verdict lines in
       runs/signoff_doune_fbc_1.13.txt.
   * - 1.11, doune_fbc4_133 with the handshake, built in full
     - 5d0fd16
     - the commits after it, to the one that adds this row
     - make signoff from a clean checkout of 5d0fd16 (50 minutes, figures
       recorded, the lock compared): SIGNOFF PASS for fbc_lane (29 passed),
       doune_fbc (30, release 1.13), fbc_lane_lp (29), doune_fbc3 (30,
       release 1.12), doune_fbc4 (30, release 1.10), fbc_lane_133 (29) and
       doune_fbc4_133 (30), the late update runs on doune_fbc4's routed
       netlist passing, and every own check and floorplan check passed on
       the four chips. Every routed DEF is byte for byte that of the work
       builds, so releases 1.10, 1.12 and 1.13 were built again unchanged.
       make release RELEASE_CHIP=doune_fbc4_133 on that build: SIGNOFF PASS
       for fbc_lane_133 (30 passed) and doune_fbc4_133 (31, lock and record
       among them). make handoff HANDOFF_CHIP=doune_fbc4_133 from the work
       build, whose DEF is the clean run's. Verdict lines in
       runs/signoff_doune_fbc4_133_1.11.txt and runs/release_1.11.txt,
       record in runs/spi_handshake.rst. After 5d0fd16 documents, run
       records, the 10 MHz part's files and the floorplan check's test for
       overlapping macros changed; the check gives the same verdicts on the
       four released chips, and no stage input of a signed-off level
       changed.
   * - 1.14, doune_fbc4 with release 1.10's function and the core ring's
       TopMetal2 sides 5.0 um apart, built in full
     - 6bf227f
     - the commits after it, to the one that adds this row
     - make signoff from a clean checkout of 6bf227f (49.6 minutes, figures
       recorded, the lock compared): SIGNOFF PASS for fbc_lane (29 passed),
       doune_fbc (30, release 1.17), fbc_lane_lp (29), doune_fbc3 (30,
       release 1.16), doune_fbc4 (30), fbc_lane_133 (29) and doune_fbc4_133
       (30, release 1.15), the late update runs on doune_fbc4's routed
       netlist passing, and every own check, the TopMetal2 wide-space check
       among them, and floorplan check passed on the four chips. Every routed
       DEF is byte for byte that of the work builds, and each chip's differs
       from that of release 1.10, 1.11, 1.12 or 1.13 as built at 85b905d
       only in TopMetal2 and TopVia2 shapes. make release on that build, three runs side by
       side: SIGNOFF PASS for fbc_lane_lp (30 passed), doune_fbc4 (31, lock and
       record among them) and doune_fbc3 (31), for fbc_lane_133 (30) and
       doune_fbc4_133 (31), and for fbc_lane (30) and doune_fbc (31). make handoff for the four chips from their work
       builds, whose DEFs are the clean run's. Verdict lines in
       runs/signoff_doune_fbc4_1.14.txt and runs/release_1.14_to_1.17.txt,
       record in runs/ring_spacing.rst. After 6bf227f documents, run
       records and the hand-off timing records changed; no stage input of a
       signed-off level did.
   * - 1.15, doune_fbc4_133 with release 1.11's function and the core
       ring's TopMetal2 sides 5.0 um apart, built in full
     - 6bf227f
     - as 1.14
     - the same make signoff and make release. Verdict lines in
       runs/signoff_doune_fbc4_133_1.15.txt.
   * - 1.16, doune_fbc3 with release 1.12's function and the core ring's
       TopMetal2 sides 5.0 um apart, built in full
     - 6bf227f
     - as 1.14
     - the same make signoff and make release. Verdict lines in
       runs/signoff_doune_fbc3_1.16.txt.
   * - 1.17, doune_fbc with release 1.13's function and the core ring's
       TopMetal2 sides 5.0 um apart, built in full
     - 6bf227f
     - as 1.14
     - the same make signoff and make release. Verdict lines in
       runs/signoff_doune_fbc_1.17.txt.

Release notes
-------------

The notes below say what each release is and how it was built. The verdicts
of its runs are in the table above.

Releases 1.14 to 1.17
~~~~~~~~~~~~~~~~~~~~~

Each is the part of release 1.10, 1.11, 1.12 or 1.13, built in full from the
same series, with the core ring's TopMetal2 sides 11 um wide, 5.0 um apart
and 7 um from the core. The earlier releases have them 12 um wide and 4.0 um
apart, and break the kit's rule TM2.bR in 2 places a chip, which the
sign-off command's DRC does not find (runs/ring_spacing.rst). Placement,
routing, timing, power and the spare figures are those of the releases that
they replace. The IR drop at the chip rises by 0.006 to 0.008 points of the
supply with the narrower ring sides (0.0057 on doune_fbc3 to 0.0077 on
doune_fbc4_133), to 0.32% on doune_fbc4.

Release 1.8, doune_fbc4_eco
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.8 is release 1.6's routed doune_fbc4 with an update deadline guard
built from 43 of its 528 spare cells in seven clusters, in Metal1 to Metal3
and their vias alone, with no cell added, removed or moved (the
specification, section Update deadline guard as a metal-only ECO on the
four-lane part).

At four lanes the estimator's MAC and tap update fit before the bank swap
only while a sample period holds 18.7 CLK cycles, which is 110.1 MHz at the
fastest RX_CLK. Below that, releases 1.6 and 1.7 corrupt their taps with no
event. At 9.52 ns release 1.6's first update ends 21.5 samples after its
swap position, its second is written from the wrong bank, and TX_D leaves
the model at sample 3,456 (runs/limits_1.8.rst, ``make fbc4-limit-952``,
which CI keeps as release 1.6's listed limit). Release 1.8 holds the MAC
while a swap is pending, so below 110.1 MHz the taps step every second
symbol, each update whole, down to the per-sample schedule's floor of
100.0 MHz. It sets UPDATE_LATE (IRQ_PENDING and IRQ_ENABLE bit 5) at a late
swap position. From 110.1 MHz up it is release 1.6 cycle for cycle.

Its RTL, bench and model changes are the patches in doune_fbc4_eco/ on
release 1.6's series. The late update cases from the model are in
tests/cases/late4 and run at 9.52, 9.115 and 9.00 ns beside the twelve runs
at 8.50 ns, and again on the routed netlist (``make eco4-gatesim-late``).
The clean ``make signoff SIGNOFF_ARGS=--record`` at bc4f1f1 ran the four
parts side by side at four threads a step. ``make handoff
HANDOFF_CHIP=doune_fbc4_eco`` wrote 1.8's views, whose timing record is
runs/handoff_timing_fbc4_eco.rst.

Release 1.7, doune_fbc4_133
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 is doune_fbc4's function with CLK at 133.3 MHz (7.50 ns)
instead of 117.6 MHz. The estimator's MAC and tap update then leave 109.8
samples of each symbol to spare at the fastest RX_CLK, against 28.6 at
117.6 MHz, as release 1.8's limit runs measured them (77.5 and 28.5 by the
specification's bound, section Faster speed grade of the four-lane part).

Its RTL is doune_fbc4's with one patch of its own in doune_fbc4_133/, which
renames the lane module to fbc_lane_133. That is a new hardened partition
with fbc_lane_lp's function, outline and settings, closed at 7.50 ns and
placed four times. The chip keeps doune_fbc4's pads, floorplan, macro
arrangement, spares, scan and constraints but for the CLK period, and was
placed and routed afresh. No path needed an RTL change for timing.

The testbench is doune_fbc4's with the grade's own patch. Its three CLK
stops that end in a restart now run CLK again 40 ns after an RX_CLK edge
instead of 10 ns. At 7.50 ns the restart's 64-cycle hold ended 1.25 ns
before an edge, where the specification leaves new sample 0 one edge either
way, and the three runs failed on the four-lane cases (runs/doune_fbc4_133.rst,
design review R9-2). Those three runs of the locked bench stay in CI as
listed misses with 3, 180 and 125 errors (``make
fbc4-133-locked-misses``). Since a board cannot choose where CLK stops, runs
whose restart's hold ends at an RX_CLK edge R(j) check at 7.50 and 8.50 ns
that new sample 0 comes at R(j+2) or R(j+3) and nowhere else (``make
fbc4-133-restart-window``). Every run of the bench also runs at 8.50 ns, on
which the grade works as doune_fbc4 does.

The clean ``make signoff SIGNOFF_ARGS=--record`` at 5b6ec45 ran the
released parts, the three- and four-lane parts and the grade side by side,
four threads a step, and every own check and the floorplan check passed on
it. ``make handoff HANDOFF_CHIP=doune_fbc4_133`` wrote 1.7's views at
7.50 ns (runs/release_1.7.txt, runs/handoff_timing_fbc4_133.rst). After
58ff95e only documents and run records changed.

Release 1.6, doune_fbc4
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 is doune_fbc3's latest function at four lanes (64 taps, lags 4
to 67). It is release 1.0's RTL with the patches of releases 1.1 to 1.3,
release 1.5's CLIPPED built into its RTL, LANES = 4 and its own patch in
doune_fbc4/. That patch raises the last lane's sum valid only in the cycle
of that lane's last accumulation, so that its input clock gate closes. The
chip places fbc_lane_lp four times exactly as released, carries release
1.4's spare cells (528 in 24 clusters) in its own logic, and has nine SRAMs.

Four stacked lanes leave too little height for the capture buffers beside a
52% core, so the core is 1,617.84 um square at 50.1% flat utilization, with
both capture buffers along the south edge and the accumulator and the
product window along the north edge (the specification, section Four-lane
derivative, and runs/doune_fbc4.rst for the three arrangements tried).

The clean ``make signoff SIGNOFF_ARGS=--record`` at 094c1e1 ran the released
parts and the three- and four-lane parts side by side, four threads a step,
with the locked files beside the clone (runs/runs.rst). ``make handoff
HANDOFF_CHIP=doune_fbc4`` wrote 1.6's views, whose timing record is
runs/handoff_timing_fbc4.rst.

The lanes are released partitions and carry no spares, so a fix inside a
lane still needs every mask (integration notes, sections Spare cells and
later fixes and Four-lane part). A fix in the chip's own logic can use the
spares in metal, as release 1.5 did on doune_fbc3.

Releases 1.4 and 1.5 of doune_fbc3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is release 1.3's doune_fbc3 with 528 spare cells in 24 clusters
over its own logic, and nothing else changed. Release 1.5, design name
doune_fbc3_eco, is a metal-only ECO on 1.4's routed chip. It builds
IRQ_PENDING bit 4 (CLIPPED, set when the cancel path's output stage clips
either half of a sample) and IRQ_ENABLE bit 4 from 42 of those spares, with
no cell added, removed or moved and only Metal1 to Metal3 and their vias
changed.

The clean ``make signoff`` at 74beb5f ran the two parts side by side, four
threads a step, with ``SIGNOFF_ARGS=--record`` and the locked files beside
the clone. Release 1.1's ECO stayed OPEN as in 1.1 (30 passed, its own
target nets_rerouted open). ``make handoff HANDOFF_CHIP=doune_fbc3_eco``
on that build wrote 1.5's views. The routed DEFs of
fbc_lane, doune_fbc, the ECO of 1.1 and fbc_lane_lp in that run are byte for
byte those that a checkout of release 1.3's commit 079c425 builds
(runs/runs.rst). After 74beb5f only documents and run records changed.

``make signoff`` now builds both beside doune_fbc4, and 1.4's doune_fbc3 in
the place of release 1.3's. Both passed again in release 1.6's run. The
kit's extra DRC rules, which had been started on their layouts and not
finished, now pass on both (runs/extra_drc_1.4_1.5.rst). Release 1.5's open
wiring of net ``_17572_`` is described in runs/spares_1.4.rst and the
integration notes, section Spare cells and later fixes.

Releases 1.2 and 1.3
~~~~~~~~~~~~~~~~~~~~

Releases 1.2 and 1.3 are signed off as they were released. Each is built
from a checkout of its commit (632a3ba and 079c425) with ``make signoff``
there, which builds it with releases 1.0 and 1.1.

Release 1.3 places fbc_lane_lp, which keeps a packed copy of its
multiplier's coefficients in its SRAM's spare words, so that a sweep reads
the SRAM 8 times instead of 16, and gates the clocks of its input and port
registers. The chip also gates the clocks of its own registers that held
their value in most cycles (the specification, section Power recovery of
the three-lane part).

Releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1 stays not signed off. It is release 1.0's routed chip with a
functional ECO, whose own target of at most 1,000 rerouted nets is missed at
1,086. The item stands in signoff/pending with its cause, and
runs/eco_1.1.rst gives the three attempts. Release 1.0 stays signed off, and
``make signoff`` rebuilds both unchanged, with SIGNOFF PASS for 1.0 and
OPEN for 1.1.

Sources of each release
-----------------------

Release 1.0's RTL was frozen at commit a4a5b87a1027. Release 1.1's changes
are the patches in eco/. doune_fbc3's RTL is that RTL with both patches and
its own, in doune_fbc3/: LANES = 3 and the testbench reading the three-lane
cases in tests/cases/lanes3 (release 1.2), then release 1.3's restart count
sized from LANES, the low-power lane, the chip's clock gates and the gates
that open during reset. Release 1.5's changes are the patches in
doune_fbc3_eco/ (RTL, testbench and the reference model), and its clip cases
are in tests/cases/clip3. Releases 1.6, 1.7 and 1.8 add the patches in
doune_fbc4/, doune_fbc4_133/ and doune_fbc4_eco/ as above. make applies the
patches to copies in the build folder.

The test command
----------------

``bash .ci/run`` makes the patched sources first and then runs four lanes
of steps side by side. The first takes the flow through the spare stage of
releases 1.17, 1.16 and 1.14 with their lanes' views, their equivalence and
floorplan checks and the four-lane cases. The second takes the model, case,
document, wide-space and restart checks, the speed grade's layout, checks and listed
misses, and the 10 MHz part's model, cases, synthesis and lane
equivalence. The third starts with the speed grade lane's sign-off run, and
the fourth takes sign-off runs alone. Each lane then takes the sign-off
command's runs of the levels' sources from a queue, longest first.
Layout, synthesis, equivalence and simulation steps run at four threads and
each sign-off run at its lane's 4, 4, 4 or 3 cores, so CI holds at most 15
cores. It passed its 63 steps in 22.7 minutes on a clean clone of 03de32e
with an empty HOME on an otherwise quiet machine, against 33.1 minutes for
50 steps one after another at release 1.7. After 03de32e only the README
and this record changed.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Cells
     - Registers
     - SRAMs
   * - doune_fbc4_eco, release 1.8
     - as doune_fbc4
     - release 1.6's cells, places and fill; 43 spares in use
     - 3,213, and 46 spare flops
     - 5
   * - doune_fbc4_133, release 1.7
     - as doune_fbc4
     - 19,805 logic cells (20,734 at synthesis), and 528 spares and 168 ties
       beside them; 42,229 cells over both levels at synthesis
     - 3,211, and 48 spare flops
     - 5
   * - fbc_lane_133, placed four times in doune_fbc4_133
     - 950.40 x 325.08
     - 5,606
     - 941
     - 1
   * - doune_fbc4, release 1.6
     - die 2,363.76 square, core 1,617.60 x 1,617.84
     - 19,313 logic cells (20,273 at synthesis), and 528 spares and 168 ties
       beside them; 41,213 cells over both levels at synthesis
     - 3,211, and 48 spare flops
     - 5
   * - fbc_lane_lp, placed four times in doune_fbc4
     - 950.40 x 325.08
     - 5,475
     - 941
     - 1
   * - doune_fbc3, release 1.4
     - die 2,250.36 square, core 1,504.32 x 1,504.44
     - 19,239 logic cells as in 1.3 (35,664 over both levels), and 528
       spares and 168 ties beside them
     - 3,200, and 48 spare flops
     - 5
   * - doune_fbc3_eco, release 1.5
     - as release 1.4
     - the same cells, 42 spares in use
     - 3,202, and 46 spare flops
     - 5
   * - fbc_lane_lp, placed three times in doune_fbc3
     - 950.40 x 325.08
     - 5,475
     - 941
     - 1
   * - doune_fbc, release 1.1
     - die 2,144.52 square, core 1,398.24 x 1,398.60
     - 21,107 logic cells (32,027 over both levels)
     - 3,191
     - 5
   * - fbc_lane, placed twice in doune_fbc
     - 950.40 x 325.08
     - 5,460
     - 921
     - 1

In doune_fbc4 the four lanes stand in a stack east of the hub column with
their pins toward it and a 76 um column for the TX_D launch registers east
of them. Both capture buffers lie along the south edge under the estimator
band, the accumulator and the product window along the north edge over the
symbol-timing band, and the residual SRAM in the hub column. The stack's
west edge stands half way between two TopMetal1 strap pairs, since a strap
at that edge shorted the wires into the lane pins.

doune_fbc4_133 keeps doune_fbc4's floorplan, macro arrangement, grid and
spare plan. Its own placement put symbol timing's multipliers under the
residual SRAM and the MAC's sums under the accumulator, so its bus plan is
its own (doc/bus_plan_fbc4_133.rst).

In doune_fbc3 the three lanes stand in a stack east of the hub column with
their pins toward it, the residual SRAM and the product window lie along the
north edge, and the capture buffers and accumulator along the south edge
(the specification, section Three-lane derivative). The read registers of
every SRAM, the lanes' included, are placed at their pins, and the TX_D
launch registers at the east edge beside their pads. Releases 1.3 and 1.4
keep release 1.2's floorplan, macro arrangement and grid. Release 1.4's
spare clusters are placed after the last global placement, the first two at
the register block and the cancel path's output stage.

Targets and results of earlier releases
---------------------------------------

Timing is the sign-off command's, with extracted parasitics, 5% OCV and the
specification's uncertainty (setup 255 ps, hold 50 ps). Every figure comes
from the run named in its row.

doune_fbc4, release 1.10
~~~~~~~~~~~~~~~~~~~~~~~~~

Figures from the clean ``make signoff`` at 9b471f6 (runs/spi_handshake.rst).
Release 1.12 (doune_fbc3) signed off in the same run with setup +1.029 ns,
hold +0.050 ns, 28.97 mW and 241.6 um to the farthest idle spare flop, and
release 1.13 (doune_fbc) with setup +1.073 ns, hold +0.077 ns and
33.87 mW. Release 1.11 (doune_fbc4_133) signed off at CLK 7.50 ns with setup
+0.336 ns, hold +0.053 ns, 36.52 mW (limit 38.0) and 251.8 um to the
farthest idle spare flop, in the clean ``make signoff`` at 5d0fd16, which
built releases 1.10, 1.12 and 1.13 again byte for byte.

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Limit
     - Measured
     - Run
   * - CLK, slow corner (1.08 V, 125 C)
     - 8.50 ns
     - setup slack +1.215 ns chip (residual SRAM to old_raw_q), +0.965 ns lane
     - make signoff
   * - Hold, fast corner
     - no violation
     - +0.086 ns chip in func, +0.085 ns in shift and capture
     - make signoff
   * - Scan modes (CLK 40 ns)
     - met at both corners
     - setup +29.06 ns, hold +0.085 ns
     - make signoff
   * - Power on the workload
     - chip at most 38.0 mW
     - 35.20 mW
     - make signoff (goals)
   * - Tap update against its swap
     - no update writes a pending bank; UPDATE_LATE at a late swap position
     - the guard's four late update runs pass in the sign-off run and on the routed netlist, from X, ones and a random start
     - extra bench of the sign-off run; make fbc4-gatesim-late
   * - SPI access across a CLK stop
     - no access lost, merged or answered with another's value; BUSY and NO_DATA as specified
     - test=spi's CLK stop cases pass (released RTL: GAIN write lost, ID read returns 0100 and 1804, the old assertion fires)
     - bench; runs/spi_handshake.rst
   * - Throughput
     - 5.6 MSps
     - 5.882 MSps at the fastest RX_CLK (170 ns)
     - bench run test=workload
   * - Pin-to-pin latency
     - 4 RX_CLK periods, every sample
     - 4 periods on every sample sent in all twelve runs
     - bench
   * - Spare flops within reach
     - every register of the chip's own logic within 300 um of an idle spare flop
     - 276.3 um, 48 spare flops left idle
     - own check (figures)
   * - Outline
     - die at most 5,650,000 um2
     - 5,587,361 um2
     - make signoff (goals)
   * - Static IR drop, per rail
     - 3% (chip 2.0%, lane 1.0%)
     - 0.31% chip
     - make signoff
   * - DRC, LVS, antenna
     - clean
     - clean
     - make signoff
   * - Coverage, mutants
     - 90%; 85% and 70%
     - lines 99.5%, branches 98.1%, mutants 29 of 30 and 18 of 20
     - make signoff

doune_fbc4_eco, release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures from the clean ``make signoff`` at bc4f1f1 unless the row names
another run (runs/doune_fbc4_eco.rst, runs/limits_1.8.rst):

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Limit
     - Measured
     - Run
   * - CLK, slow corner (1.08 V, 125 C)
     - 8.50 ns
     - setup slack +0.546 ns chip, the path of release 1.6; the ECO's new
       logic +1.658 ns at worst (rdata[5]); +0.965 ns lane
     - make signoff
   * - Hold, fast corner
     - no violation
     - +0.031 ns chip, every mode
     - make signoff
   * - Scan modes (CLK 40 ns)
     - met at both corners
     - setup +3.290 ns, hold +0.031 ns
     - make signoff
   * - Power on the workload
     - chip at most 38.0 mW
     - 35.10 mW (1.6: 35.08 mW); lane copies 4.74 to 4.81 mW, as release 1.6
       from their own activity
     - make signoff (goals), make power-lanes POWER_CHIP=doune_fbc4_eco
   * - Tap update against its swap
     - no update writes a pending bank; UPDATE_LATE at a late swap position
     - 28.6 samples to spare at 8.50 ns as in 1.6; at 9.52 ns updates 21.5
       then 18.5 samples late, taps every second symbol and every sample as
       the model's; at 9.00 ns with readbacks, at 9.115 ns and with DP_RESET,
       a restart and ADAPT_EN cleared during late updates as the model gives
       them; the same four runs pass on the routed netlist
     - make fbc4-limits; extra bench of the ECO's sign-off run; make
       eco4-gatesim-late
   * - Throughput
     - 5.6 MSps
     - 5.882 MSps at the fastest RX_CLK (170 ns)
     - bench run test=workload
   * - Pin-to-pin latency
     - 4 RX_CLK periods, every sample
     - 4 periods on every sample sent in all twelve runs
     - bench
   * - ECO's own targets
     - cells added, removed and moved 0, nets rerouted at most 150, Metal1 to
       Metal3 alone
     - 0, 0, 0, 144; every other layer of the GDS as release 1.6's
     - make signoff (frozen, goals), the ECO's XOR check
   * - Spare flops within reach
     - every register of the chip's own logic within 300 um of an idle spare
       flop
     - 287.4 um, 46 spare flops left idle
     - own check (figures)
   * - SRAM read registers, TX_D launch registers, SRAM clock order, cancel
       path
     - as release 1.6
     - as release 1.6, with the same cells and places
     - own checks (figures, flat timing)
   * - Outline
     - die at most 5,650,000 um2
     - 5,587,361 um2, as release 1.6
     - make signoff (goals)
   * - Static IR drop, per rail
     - 3% (chip 2.0%, lane 1.0%)
     - 0.26% chip
     - make signoff
   * - DRC, LVS, antenna
     - clean
     - clean; the kit's extra DRC rules clean too
     - make signoff; extra rules on the work build's layout, whose DEF is the
       clean run's
   * - Coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - lines 99.5%, branches 98.1%, mutants 29 of 30 and 18 of 20; by the
       design's own bench alone, which binds at a release, 99.2%, 97.4%, 29
       of 30 and 17 of 20
     - make signoff

doune_fbc4_133, release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures from the clean ``make signoff`` at 5b6ec45 unless the row names
another run (runs/doune_fbc4_133.rst):

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Limit
     - Measured
     - Run
   * - CLK, slow corner (1.08 V, 125 C)
     - 7.50 ns
     - setup slack +0.216 ns chip (the residual SRAM's read), +0.630 ns lane
     - make signoff
   * - Hold, fast corner
     - no violation
     - +0.031 ns chip, +0.087 ns lane, every mode
     - make signoff
   * - Scan modes (CLK 40 ns)
     - met at both corners
     - setup +2.719 ns, hold +0.031 ns
     - make signoff
   * - Power on the workload
     - chip at most 38.0 mW, lane at most 6.7 mW
     - chip 36.29 mW, lane 4.95 mW, at 7.50 ns; lane copies 4.89 to 4.96 mW
       from their own activity (the project's estimate scaled by its ratio
       of 0.881 to sign-off)
     - make signoff (goals), make power-lanes POWER_CHIP=doune_fbc4_133
       (runs/doune_fbc4_133.rst)
   * - Throughput
     - 5.6 MSps
     - 5.882 MSps at the fastest RX_CLK (170 ns), at 7.50 and at 8.50 ns
     - bench run test=workload
   * - Pin-to-pin latency
     - 4 RX_CLK periods, every sample
     - 4 periods on every sample sent, in all twelve runs at 7.50 ns and
       again at 8.50 ns
     - bench
   * - Update margin at the fastest RX_CLK
     - the taps updated before the swap
     - 109.8 samples to spare, measured (77.5 by the schedule's bound, since
       a lane's longer free stretch at 7.50 ns serves a second access); the
       estimator's assertion held in every run
     - make fbc4-limits (runs/limits_1.8.rst), bench
   * - Cancel path
     - at most 6 CLK cycles
     - 6 register stages
     - own check (figures)
   * - SRAM read registers at the pins
     - within 100 um
     - chip SRAMs at most 19.3 um, the lane's 39.1 um
     - own check (figures)
   * - TX_D launch registers beside their pads
     - within 250 um
     - at most 78.1 um
     - own check (figures)
   * - SRAM clock order
     - no SRAM after its output registers
     - every SRAM ahead, 0.13 to 0.20 ns
     - own check (flat timing)
   * - Spare flops within reach
     - every register of the chip's own logic within 300 um of an idle spare
       flop
     - 295.7 um routed, 288.2 um at the spare stage
     - own check (figures), figures script on the spare stage's DEF
       (runs/doune_fbc4_133.rst)
   * - Outline
     - die at most 5,650,000 um2, lane at most 309,000 um2
     - 5,587,361 um2, lane 308,956 um2
     - make signoff (goals)
   * - Starting utilization
     - 52% +- 2, flat
     - 50.3% at the floorplan
     - own check (floorplan)
   * - Cells at the chip level
     - at most 42,000
     - 20,734 at synthesis
     - make signoff (size)
   * - Static IR drop, per rail
     - 3% (chip 2.0%, lane 1.0%)
     - 0.29% chip (sign-off), 0.32% on the worse rail with the lane (own
       check)
     - make signoff, own check (figures)
   * - DRC, LVS, antenna
     - clean
     - clean; the kit's extra DRC rules clean too
     - make signoff; extra rules on the work build's layout, whose DEF and
       GDS are the clean run's apart from the GDS dates
   * - Coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - chip lines 99.2%, branches 97.6%, mutants 29 of 30 and 17 of 20 (16
       of 20 by the design's own bench); lane lines 100%, branches 96.6%,
       mutants 29 of 30 (28 by the design's own bench) and 18 of 20
     - make signoff

doune_fbc4, release 1.6
~~~~~~~~~~~~~~~~~~~~~~~

Figures from the clean ``make signoff`` at 094c1e1 unless the row names
another run (runs/doune_fbc4.rst):

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Limit
     - Measured
     - Run
   * - Power on the workload
     - chip at most 38.0 mW
     - 35.08 mW; lane copies 4.74 to 4.81 mW from their own activity (the
       project's estimate scaled by its ratio of 0.887 to sign-off), the
       last lane the lowest
     - make signoff (goals), make power-lanes (runs/doune_fbc4.rst)
   * - CLK, slow corner (1.08 V, 125 C)
     - 8.50 ns
     - setup slack +0.546 ns chip, +0.965 ns lane
     - make signoff
   * - Hold, fast corner
     - no violation
     - +0.031 ns chip, +0.107 and +0.083 ns at capture A's and B's data
       inputs, every mode
     - make signoff, own check (flat timing)
   * - Scan modes (CLK 40 ns)
     - met at both corners
     - setup +3.290 ns, hold +0.031 ns
     - make signoff
   * - Throughput
     - 5.6 MSps
     - 5.882 MSps at the fastest RX_CLK (170 ns)
     - bench run test=workload
   * - Pin-to-pin latency
     - 4 RX_CLK periods, every sample
     - 4 periods on every sample sent in all twelve runs
     - bench
   * - Recovery after a CLK stop
     - returns to normal on its own
     - 68 quiet samples, every sample exact after them
     - bench runs test=underrun, test=overrun
   * - CLIPPED
     - as release 1.5, and a clip in a sample later sent as zero counts,
       clips in samples a restart drops do not, a clip loaded before
       DP_RESET stays
     - every clip case of tests/cases/clip4 as the model gives it, the three
       new steps among them
     - bench run test=fullscale
   * - Cancel path
     - at most 6 CLK cycles
     - 6 register stages
     - own check (figures)
   * - SRAM read registers at the pins
     - within 100 um
     - chip SRAMs at most 19.3 um, the lane's 39.1 um
     - own check (figures)
   * - TX_D launch registers beside their pads
     - within 250 um
     - at most 78.1 um
     - own check (figures)
   * - SRAM clock order
     - no SRAM after its output registers, lead 0.4 ns in the flow
     - every SRAM ahead, 0.13 to 0.31 ns, the residual SRAM 0.50 ns (cause
       in runs/doune_fbc4.rst)
     - own check (flat timing)
   * - Spare flops within reach
     - every register of the chip's own logic within 300 um of an idle spare
       flop
     - 287.4 um routed, 300.0 um at the spare stage
     - own check (figures)
   * - Outline
     - die at most 5,650,000 um2
     - 5,587,361 um2 (2,363.76 um square)
     - make signoff (goals)
   * - Starting utilization
     - 52% +- 2, flat
     - 50.1% at the floorplan
     - own check (floorplan)
   * - Cells at the chip level
     - at most 42,000
     - 20,273 at synthesis
     - make signoff (size)
   * - Static IR drop, per rail
     - 3% (chip 2.0%, lane 1.0%)
     - 0.26% chip (sign-off), 0.28% on the worse rail with the lane (own
       check)
     - make signoff, own check (figures)
   * - Signals
     - Metal1 to Metal5, TopMetal1
     - no signal wire on TopMetal2
     - make signoff (routing)
   * - DRC, LVS, antenna
     - clean
     - clean; the kit's extra DRC rules clean too
     - make signoff; extra rules on the work build's layout, whose DEF is
       the clean run's byte for byte
   * - Coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - lines 99.2%, branches 97.6%, mutants 29 of 30 and 17 of 20
     - make signoff
   * - Cancellation
     -
     - echo power 9,004 to 817 (10.4 dB) in the four-lane workload case
     - reference model (make fbc4-cases)

doune_fbc3, releases 1.4 and 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures from the clean ``make signoff`` at 74beb5f unless the row names
another run (1.5's figure where it differs from 1.4's):

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Limit
     - Measured
     - Run
   * - Power on the workload
     - chip at most 38.0 mW, lane at most 6.7 mW
     - chip 28.95 mW, 1.5 28.96 mW (1.3: 28.88), fbc_lane_lp 4.81 mW
     - make signoff (goals)
   * - CLK, slow corner (1.08 V, 125 C)
     - 8.50 ns
     - setup slack +0.698 ns chip, 1.5 +0.347 ns (the clip path), +0.965 ns
       lane
     - make signoff
   * - Hold, fast corner
     - no violation
     - +0.069 ns chip in both releases, +0.084 and +0.095 ns at capture A's
       and B's data inputs, +0.074 ns lane, every mode
     - make signoff
   * - Scan modes (CLK 40 ns)
     - met at both corners
     - setup +3.958 ns, hold +0.069 ns
     - make signoff
   * - Throughput
     - 5.6 MSps
     - 5.882 MSps at the fastest RX_CLK (170 ns)
     - bench run test=workload
   * - Pin-to-pin latency
     - 4 RX_CLK periods, every sample
     - 4 periods on every sample sent in all twelve runs
     - bench
   * - Recovery after a CLK stop
     - returns to normal on its own
     - every sample exact from new sample 52 after a restart
     - bench runs test=underrun, test=overrun
   * - CLIPPED (1.5)
     - set by a clip of either half at either limit, cleared by writing one
       unless a clip meets the write
     - every clip and non-clip case of tests/cases/clip3 as the model gives
       it, a clear swept across a clip one cycle at a time
     - bench run test=fullscale
   * - Cancel path
     - at most 6 CLK cycles
     - 6 register stages
     - own check (figures)
   * - SRAM read registers at the pins
     - within 100 um
     - chip SRAMs 16 to 19 um, the lane's 39 um
     - own check (figures)
   * - TX_D launch registers beside their pads
     - within 250 um
     - at most 78 um
     - own check (figures)
   * - SRAM clock order
     - no SRAM after its output registers
     - every SRAM 0.14 to 0.82 ns ahead (the product window's 0.82,
       runs/spares_1.4.rst gives the cause)
     - own check (flat timing)
   * - Spare flops within reach
     - every register of the chip's own logic within 300 um of an idle spare
       flop
     - 243.4 um; 528 spares in 1.4, 486 idle in 1.5
     - own check (figures)
   * - ECO's own targets (1.5)
     - cells added, removed and moved 0, nets rerouted at most 150, Metal1
       to Metal3 alone
     - 0, 0, 0, 137; no change on Via3 to TopMetal2
     - make signoff (frozen, goals)
   * - Outline
     - die at most 5,150,000 um2, lane at most 309,000 um2
     - 5,064,120 um2, lane 308,956 um2
     - make signoff (goals)
   * - Starting utilization
     - 52% +- 2, flat
     - 51.0% at the floorplan, 51.4% with the spares
     - own check (floorplan)
   * - Static IR drop, per rail
     - 3% (chip 2.0%, lane 1.0%)
     - 0.23% with the lane (chip 0.21%, lane 0.03%)
     - make signoff, own check (figures)
   * - Signals
     - Metal1 to Metal5, TopMetal1
     - no signal wire on TopMetal2
     - make signoff (routing)
   * - DRC, LVS, antenna
     - clean
     - clean at both releases
     - make signoff
   * - Coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - chip lines 99.0%, branches 97.4%, mutants 29 of 30 and 17 of 20 in
       both releases with the locked bench alone; lane lines 100%, branches
       96.6%, mutants 28 of 30 and 18 of 20
     - make release
   * - Cancellation
     -
     - echo power 9,023 to 760 (10.7 dB) in the workload case
     - reference model

doune_fbc, release 1.1 (the ECO), and the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures from the clean ``make signoff`` at cc49932 (runs/eco_1.1.rst), which
the runs at 632a3ba and 079c425 reproduced with the same routed DEFs:

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Limit
     - Measured
     - Run
   * - CLK, slow corner
     - 8.50 ns
     - setup slack +0.179 ns chip (1.0: +1.114), +0.716 ns lane
     - make signoff
   * - Hold, fast corner
     - no violation
     - +0.050 ns chip, +0.075 ns lane, every mode
     - make signoff
   * - Scan modes (CLK 40 ns)
     - met at both corners
     - setup +2.935 ns, hold +0.050 ns
     - make signoff
   * - Throughput
     - 5.6 MSps
     - 5.882 MSps
     - bench run test=workload
   * - Recovery after a CLK stop
     - returns to normal on its own
     - every sample exact from new sample 36 after a restart
     - bench runs test=underrun, test=overrun
   * - Outline
     - die at most 4,600,000 um2, lane at most 309,000 um2
     - 4,598,966 um2, lane 308,956 um2
     - make signoff (goals)
   * - ECO's own targets
     - cells added 500, removed 120, moved 48, nets rerouted 1,000
     - 401, 99, 48, **1,086 (over)**
     - make signoff (goals), signoff/pending
   * - Static IR drop, per rail
     - 3% (chip 2.0%, lane 1.0%)
     - chip 0.26% (VDD), 0.28% with the lane
     - make signoff
   * - DRC, LVS, antenna
     - clean
     - clean at every level
     - make signoff
   * - Coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - chip lines 98.8%, branches 97.6%, mutants 28 of 30 and 18 of 20; lane
       lines 100%, branches 96.2%, mutants 28 of 30 and 18 of 20
     - make signoff
   * - Power
     - none given
     - 34.3 mW on the workload
     - make signoff

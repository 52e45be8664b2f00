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

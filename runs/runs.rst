Runs
====

One row for each run that reached a stage worth recording. Timing is at the
slow corner (setup) and the fast corner (hold) with 5% OCV. A blank is a
figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane placement 1
     - fbc_lane
     - global placement
     - -0.74
     -
     -
     -
     -
     -
     - place_trial.rst
   * - lane placement 2
     - fbc_lane
     - placement
     - +0.01
     - 0
     -
     -
     -
     - 141,220 (synthesis)
     - place_trial.rst
   * - chip placement 1
     - doune_fbc, 3 lanes
     - global placement
     - -2.42
     - -163
     -
     - 296
     -
     -
     - place_trial.rst
   * - chip placement 2
     - doune_fbc
     - global placement
     - -0.55
     - -0.55
     -
     -
     -
     -
     - place_trial.rst
   * - chip placement 3
     - doune_fbc
     - global placement
     - +0.43
     - 0
     -
     -
     -
     - 1,465,166 (synthesis, pads included)
     - place_trial.rst
   * - lane route 1
     - fbc_lane
     - sign-off (FAIL)
     - +0.740
     - 0
     - +0.048
     - 0
     - 0
     - 115,700 (cells)
     - fbc_lane_signoff.rst
   * - lane route 2
     - fbc_lane
     - sign-off (OPEN)
     - +0.836
     - 0
     - +0.077
     - 0
     - 0
     - 117,731 (cells)
     - fbc_lane_cts.rst, fbc_lane_signoff.rst
   * - chip clock tree 1
     - doune_fbc
     - clock tree
     - +1.19 (estimate)
     - 0
     - +0.10
     -
     -
     -
     - doune_fbc_cts.rst
   * - chip route 1
     - doune_fbc
     - detailed route
     - +0.75
     - 0
     - +0.09
     - 112 over the adjusted capacity, none short of tracks
     - 0
     - 1,386,199 (design, macros included)
     - doune_fbc_cts.rst
   * - chip route 2
     - doune_fbc
     - detailed route
     - +0.91
     - 0
     - +0.06
     - 112 over the adjusted capacity, none short of tracks
     - 0
     - 1,385,874 (design, macros included)
     - doune_fbc_cts.rst
   * - chip sign-off 1
     - doune_fbc
     - sign-off (FAIL)
     - +0.881
     - 0
     - +0.042
     -
     - 94 (KLayout), 0 (router)
     - 445,564 (cells)
     - doune_fbc_signoff.rst, doune_fbc_gds.rst
   * - chip route 3
     - doune_fbc
     - detailed route
     - +0.65
     - 0
     - +0.10
     - 149 over the adjusted capacity, none short of tracks
     - 0
     - 1,423,258 (design, macros included)
     - doune_fbc_signoff.rst
   * - chip sign-off 2
     - doune_fbc
     - sign-off (FAIL)
     - +0.387
     - 0
     - +0.079
     -
     - 47,157 (KLayout, stale GDS), 0 (router)
     - 482,948 (cells)
     - doune_fbc_signoff.rst, doune_fbc_gds.rst
   * - chip sign-off 3
     - doune_fbc
     - sign-off (FAIL, drc: MnFil.h only)
     - +0.387
     - 0
     - +0.079
     -
     - 15 (MnFil.h), 0 (router)
     - 482,948 (cells)
     - doune_fbc_signoff.rst
   * - lane sign-off 3
     - fbc_lane
     - sign-off (PASS), after the reset-qualified assertions
     - +0.836
     - 0
     - +0.077
     - 0
     - 0
     - 117,731 (cells)
     - signoff_fbc_lane.txt
   * - make signoff, lane
     - fbc_lane
     - sign-off (PASS) from a clean checkout at 62b7b58, with the lane's metal fill
     - +0.836
     - 0
     - +0.077
     - 0
     - 0
     - 117,731 (cells)
     - lane_fill.rst, signoff_fbc_lane.txt
   * - make signoff, chip
     - doune_fbc
     - sign-off (FAIL: drc M2Fil.h and M3Fil.h in two windows, record) from a clean checkout at 62b7b58
     - +0.227
     - 0
     - +0.051
     -
     - 4 (M2Fil.h 2, M3Fil.h 2), 0 (router)
     - 444,797 (cells)
     - lane_fill.rst, signoff_doune_fbc.txt
   * - chip sign-off with core fill
     - doune_fbc
     - sign-off (FAIL: drc M2Fil.h in one window)
     - +0.227
     - 0
     - +0.051
     -
     - 1 (M2Fil.h), 0 (router)
     - 444,797 (cells)
     - lane_fill.rst, signoff_doune_fbc.txt
   * - lane sign-off with gap fill
     - fbc_lane
     - sign-off (FAIL: drc M2Fil.b, three pairs of gap-fill shapes 0.38 um
       apart; record: power 7.49 against 7.67 mW), after the SRAM clock change
     - +0.716
     - 0
     - +0.075
     - 0
     - 3 (M2Fil.b)
     -
     - closure.rst
   * - lane sign-off, --record
     - fbc_lane
     - sign-off (PASS), gap fill with its spacing check, figures recorded
     - +0.716
     - 0
     - +0.075
     - 0
     - 0
     -
     - closure.rst
   * - chip sign-off with gap fill
     - doune_fbc
     - sign-off (FAIL: drc, lvs and levels, since a lane run started beside
       it emptied the lane's report; the pending M2Fil.h row had nothing
       left to hold)
     - +1.188
     - 0
     - +0.064
     -
     - 0 (M2Fil.h passes)
     -
     - closure.rst
   * - extra DRC rules 1
     - doune_fbc
     - drc with the kit's extra rules, 22 minutes (FAIL: Slt.c.TM1 and
       Slt.c.TM2 at the eight supply pad links)
     -
     -
     -
     -
     - 8 (Slt.c)
     -
     - closure.rst
   * - chip sign-off, --record
     - doune_fbc
     - sign-off (FAIL: drc, only the pending M2Fil.h row with nothing left
       to hold), gap fill and new clock tree, before the transmit FIFO fix
     - +1.188
     - 0
     - +0.064
     -
     - 0
     - 443,018 (cells)
     - closure.rst
   * - chip sign-off after the transmit FIFO fix and supply strips
     - doune_fbc
     - sign-off (FAIL: levels, since the lane's passing run predates the
       RTL fix that its bench compiles)
     - +1.017
     - 0
     - +0.037
     -
     - 0
     - 444,486 (cells)
     - closure.rst
   * - extra DRC rules 2
     - doune_fbc
     - drc with the kit's extra rules on the closed layout, 23 minutes (PASS)
     -
     -
     -
     -
     - 0
     -
     - closure.rst
   * - IR check with the VDD links on the ring
     - doune_fbc
     - sign-off --only ir,grid (PASS): VDD 0.26%, VSS 0.23%, against 1.39%
       with the links beside a cut ring
     -
     -
     -
     -
     -
     -
     - closure.rst
   * - extra DRC rules 3
     - doune_fbc
     - drc with the kit's extra rules on the closed layout, 21 minutes (PASS)
     -
     -
     -
     -
     - 0
     -
     - closure.rst
   * - make signoff, lane
     - fbc_lane
     - sign-off (PASS) from a clean checkout at 691b330, figures recorded
     - +0.716
     - 0
     - +0.075
     - 0
     - 0
     - 117,379 (cells)
     - closure.rst
   * - make signoff, chip
     - doune_fbc
     - sign-off (PASS) from a clean checkout at 691b330, figures recorded,
       every own check passing
     - +1.114
     - 0
     - +0.037
     -
     - 0
     - 444,486 (cells)
     - closure.rst
   * - release 1.0, lane
     - fbc_lane
     - signoff run --release (PASS, 30 passed, lock and record among them)
       from a checkout of ea2126f on the build of make signoff at 691b330; a
       first release run from the clone printed N/A for the lock
     - +0.716
     - 0
     - +0.075
     - 0
     - 0
     - 117,379 (cells)
     - signoff_fbc_lane.txt
   * - release 1.0, chip
     - doune_fbc
     - signoff run --release (PASS, 31 passed, lock and record among them)
       on the same build
     - +1.114
     - 0
     - +0.037
     -
     - 0
     - 444,486 (cells)
     - signoff_doune_fbc.txt

   * - ECO layout, work build
     - doune_fbc_eco
     - detailed route of the touched nets on 1.0's routed chip
     - +0.41 (route stage extraction)
     - 0
     - +0.09
     -
     - 0
     - 445,424 (cells)
     - eco_1.1.rst
   * - ECO sign-off 1
     - doune_fbc_eco
     - sign-off (FAIL: clocks, goals, record)
     - +0.136
     - 0
     - +0.068
     -
     - 0
     - 448,630 (cells)
     - eco_1.1.rst
   * - ECO sign-off 2
     - doune_fbc_eco
     - sign-off (FAIL: goals, record) with capture A's registers on near
       clk leaves
     - +0.179
     - 0
     - +0.050
     -
     - 0
     - 448,641 (cells)
     - eco_1.1.rst

   * - make signoff, lane (release 1.1)
     - fbc_lane
     - sign-off (PASS) from a clean checkout at cc49932, figures recorded
     - +0.716
     - 0
     - +0.075
     - 0
     - 0
     - 117,379 (cells)
     - eco_1.1.rst
   * - make signoff, 1.0 chip (release 1.1)
     - doune_fbc
     - sign-off (PASS) on the same run, rebuilt unchanged
     - +1.114
     - 0
     - +0.037
     -
     - 0
     - 444,486 (cells)
     - eco_1.1.rst
   * - make signoff, ECO
     - doune_fbc_eco
     - sign-off (OPEN: goals, nets_rerouted 1,086 of at most 1,000) on the
       same run, every own check passing on both chips
     - +0.179
     - 0
     - +0.050
     -
     - 0
     - 448,641 (cells)
     - eco_1.1.rst, signoff_doune_fbc_eco.txt
   * - derivative placement 1
     - doune_fbc3
     - global placement (work build), symbol band 60.4 um
     - -4.47
     - -4.47
     -
     - 837 edges
     -
     - 2,263,159 (core)
     - doune_fbc3.rst
   * - derivative placements A to D
     - doune_fbc3
     - global placement (work build), four arrangements
     - -0.21 to -4.45
     -
     -
     - 402 to 1,956 edges
     -
     - 2,263,159 (core)
     - doune_fbc3.rst
   * - derivative layout 1
     - doune_fbc3
     - sign-off (FAIL: hold in shift and capture), stack 40 um from the
       residual SRAM, work build
     - +0.73 (route stage)
     - 0
     - -0.088
     - 0 edges short
     - 0
     -
     - doune_fbc3.rst
   * - derivative layout 2
     - doune_fbc3
     - sign-off (FAIL: record only, no row yet), scan-mode hold repair,
       SRAM clock lead, 59.5 um gap, work build of 36b3b54
     - +0.454
     - 0
     - +0.037
     - 0 edges short
     - 0
     - 450,590 (cells)
     - doune_fbc3.rst
   * - derivative extra DRC rules
     - doune_fbc3
     - drc with the kit's extra rules on layout 2, 16.6 minutes (PASS)
     -
     -
     -
     -
     - 0
     -
     - doune_fbc3.rst
   * - make signoff, derivative (release 1.2)
     - doune_fbc3
     - sign-off (PASS) from a clean checkout at 632a3ba, figures recorded;
       the lane, 1.0's chip (PASS) and the ECO (OPEN, as in 1.1) rebuilt
       with the same DEFs, every own check passing on the three chips
     - +0.454
     - 0
     - +0.037
     - 0 edges short
     - 0
     - 450,590 (cells)
     - doune_fbc3.rst, signoff_doune_fbc3.txt
   * - make release, release 1.2
     - fbc_lane, doune_fbc3
     - release bars (PASS at both, lock and record among them) on that build
     - +0.454
     - 0
     - +0.037
     -
     - 0
     -
     - doune_fbc3.rst, release_1.2.txt
   * - low-power lane, cache trial
     - fbc_lane_lp
     - synthesis of a 512-flop coefficient cache (bench passed), dropped for
       the flat utilization (56% against 52% +- 2)
     -
     -
     -
     -
     -
     - 171,707 (synthesis)
     - power_1.3.rst
   * - low-power lane, read word by an enable
     - fbc_lane_lp
     - sign-off in a trial flow (FAIL: gate-level runs from seed 1, record),
       5.15 mW
     - +0.691
     - 0
     - +0.091
     - 0 edges short
     - 0
     -
     - power_1.3.rst
   * - low-power lane 1
     - fbc_lane_lp
     - sign-off (FAIL: gate-level runs from seed 1, record), read word
       behind a gate, 4.67 mW, work build
     - +0.748
     - 0
     - +0.089
     - 0 edges short
     - 0
     - 117,912 (cells)
     - power_1.3.rst
   * - low-power lane 2
     - fbc_lane_lp
     - sign-off (PASS), gates opening during reset, read registers at the
       SRAM pins, 4.805 mW, work build of the lane sources of a61740d
     - +0.965
     - 0
     - +0.074
     - 0 edges short
     - 0
     - 118,558 (cells)
     - power_1.3.rst
   * - release 1.3 chip layout 1
     - doune_fbc3
     - sign-off stopped (rtl: the transmit FIFO slots gathered into one
       memory), work build
     - +0.76 (route stage)
     - 0
     - +0.10 (route stage)
     - 0 edges short
     -
     -
     - power_1.3.rst
   * - release 1.3 chip layout 2
     - doune_fbc3
     - sign-off (FAIL: levels only, a lane run older than the chip's
       sources), 28.88 mW, work build of 27b4a7d
     - +0.980
     - 0
     - +0.022
     - 0 edges short
     - 0
     - 435,068 (cells)
     - power_1.3.rst
   * - release 1.3 extra DRC rules
     - doune_fbc3
     - drc with the kit's extra rules on release 1.3's layout 2 (PASS),
       47 minutes beside other runs; the run's levels check failed as in
       layout 2, every other check passed
     -
     -
     -
     -
     - 0
     -
     - power_1.3.rst
   * - make signoff, release 1.3
     - fbc_lane_lp, doune_fbc3
     - sign-off (PASS at both) from a clean checkout at 079c425, figures
       recorded; fbc_lane, 1.0's chip (PASS) and the ECO (OPEN, as in 1.1)
       rebuilt with the same DEFs, every own check and floorplan check
       passing on the three chips; the lane's and chip's DEFs those of the
       work build
     - +0.980 (chip), +0.965 (lane)
     - 0
     - +0.022 (chip), +0.074 (lane)
     - 0 edges short
     - 0
     - 435,068 (chip cells)
     - power_1.3.rst, signoff_doune_fbc3.txt, signoff_fbc_lane_lp.txt
   * - make release, release 1.3
     - fbc_lane_lp, doune_fbc3
     - release bars (PASS at both, lock and record among them) on that build
     - +0.980
     - 0
     - +0.022
     -
     - 0
     -
     - power_1.3.rst, release_1.3.txt
   * - spare plan 1 (18 clusters)
     - doune_fbc3
     - spare stage after global placement; the spare figure missed, 321.7
       um from u_regs.irq_pending[0] to the nearest spare flop (limit 300)
     -
     -
     -
     -
     -
     -
     - spares_1.4.rst
   * - spare plan 2 (24 clusters, farthest-first)
     - doune_fbc3
     - spare stage; spare figure 254.1 um, replaced after review R7-2 by
       the plan with its first clusters at the register block and the
       cancel path's output stage
     -
     -
     -
     -
     -
     -
     - spares_1.4.rst
   * - release 1.4 work layout (24 clusters, seeded)
     - doune_fbc3
     - routed and signed off in the work build: every check passed but
       the record, as expected; spare figure 243.4 um
     - +0.698
     - 0
     - +0.069
     - 0 edges short
     - 0
     - 444,575 (cells)
     - spares_1.4.rst
   * - release 1.5 ECO route, every neighbour held
     - doune_fbc3_eco
     - ECO detailed route on Metal1 to Metal3 stopped with 7 violations at
       spare input pins under 1.4's Metal2 wires; Metal4 added did not
       clear them
     -
     -
     -
     -
     - 7
     -
     - spares_1.4.rst
   * - release 1.5 ECO route, 20 neighbours released
     - doune_fbc3_eco
     - ECO route closed; work sign-off failed only its frozen check (the
       table listed the layers that may change) and the record; after the
       table's fix frozen passed with 137 nets rerouted
     - +0.347
     - 0
     - +0.069
     -
     - 0
     - 444,575 (cells)
     - spares_1.4.rst
   * - make signoff, releases 1.4 and 1.5
     - all six levels
     - sign-off from a clean checkout at 74beb5f, figures recorded, 51.4
       minutes with both parts side by side: PASS at fbc_lane, doune_fbc,
       fbc_lane_lp, doune_fbc3 and doune_fbc3_eco, OPEN at release 1.1's
       ECO as before, every own check and floorplan check passing on the
       four chips
     - +0.698 (1.4), +0.347 (1.5)
     - 0
     - +0.069 (both)
     - 0 edges short
     - 0
     - 444,575 (cells, both)
     - spares_1.4.rst, signoff_doune_fbc3.txt, signoff_doune_fbc3_eco.txt
   * - release 1.3's released levels rebuilt
     - fbc_lane, fbc_lane_lp, doune_fbc, doune_fbc_eco
     - the four routed DEFs built again from a checkout of 079c425 on the
       same machine (make with both lanes' final.def, then make lane,
       top-final and eco-final there), each
       byte for byte the DEF of the clean run at 74beb5f (MD5 1d0dda2e,
       51c0753c, 8f0a103b, 9f55fd34)
     -
     -
     -
     -
     -
     -
     - releases.rst
   * - make release, releases 1.4 and 1.5
     - fbc_lane_lp, doune_fbc3, doune_fbc3_eco
     - release bars (PASS at all three, lock and record among them) on
       that build from a checkout of 0a1fa8f, the chips side by side
     - +0.698 (1.4), +0.347 (1.5)
     - 0
     - +0.069
     -
     - 0
     -
     - spares_1.4.rst, release_1.4_1.5.txt
   * - release 1.4 and 1.5 layouts rebuilt
     - doune_fbc3, doune_fbc3_eco
     - make fbc3-final, make eco3-sources eco3-final in the work build of
       d535e8d, 17.1 minutes; DEFs byte for byte the releases' (SHA-256
       6f836f4fc97a, ceebf6786e6b), the ECO's GDS XOR passed
     -
     -
     -
     -
     -
     -
     - extra_drc_1.4_1.5.rst
   * - release 1.4 extra DRC rules
     - doune_fbc3
     - drc with the kit's extra rules on release 1.4's layout, 20.1 minutes
       on three cores (PASS, 3 of 3, no rule fired)
     -
     -
     -
     -
     - 0
     -
     - extra_drc_1.4_1.5.rst
   * - release 1.5 extra DRC rules
     - doune_fbc3_eco
     - drc with the kit's extra rules on release 1.5's layout, 20.0 minutes
       on three cores (PASS, 3 of 3, no rule fired)
     -
     -
     -
     -
     - 0
     -
     - extra_drc_1.4_1.5.rst
   * - release 1.5 LVS and antenna
     - doune_fbc3_eco
     - sign-off --only lvs,antenna on release 1.5's layout, 7.9 minutes
       (PASS: 0 opens, 0 shorts, 0 antenna nets, with the open wiring of
       _17572_ in place)
     -
     -
     -
     -
     -
     -
     - spares_1.4.rst
   * - lane sign-off for the copies' power
     - fbc_lane_lp
     - sign-off (PASS, 30 passed), 4.805 mW, 10.4 minutes, lane of the
       release build
     - +0.965
     - 0
     - +0.074
     -
     - 0
     - 118,558 (cells)
     - spares_1.4.rst
   * - lane copies from their own activity
     - doune_fbc3 (three fbc_lane_lp)
     - make power-lanes-activity and power-lanes: 4.263, 4.263 and 4.418 mW
       on the estimate, 0.887 of sign-off's 4.805; lane 2 about +0.18 to
       +0.20 mW at sign-off's scale; same figures on release 1.5's sources
     -
     -
     -
     -
     -
     -
     - spares_1.4.rst
   * - four-lane trial west
     - doune_fbc4
     - global placement and spares, capture buffers in the hub column's
       corners, core 1,617.84 um
     - -0.532
     -
     -
     - 420
     -
     - 50.1% flat
     - doune_fbc4.rst
   * - four-lane trial south (chosen)
     - doune_fbc4
     - global placement and spares, capture buffers along the south edge,
       accumulator and window along the north edge
     - +0.478
     -
     -
     - 138
     -
     - 50.1% flat
     - doune_fbc4.rst
   * - four-lane trial column
     - doune_fbc4
     - global placement and spares, capture buffers facing each other in
       the hub column
     - -0.137
     -
     -
     - 295
     -
     - 50.1% flat
     - doune_fbc4.rst
   * - four-lane trial south, least core
     - doune_fbc4
     - global placement and spares at a 1,610.28 um core
     - +0.313
     -
     -
     - 288
     -
     - 50.5% flat
     - doune_fbc4.rst
   * - four-lane trials, residual SRAM mirrored
     - doune_fbc4
     - south with the residual SRAM's pins toward the accumulator's band,
       100 and 160 um from the north row
     - -6.736, -5.967
     -
     -
     - 2,262, 877
     -
     -
     - doune_fbc4.rst
   * - four-lane layout 2
     - doune_fbc4
     - detailed route (70 Metal3 shorts and spacings at the lanes' pin
       edge under a TopMetal1 strap pair, 110 antenna nets)
     - -0.28 (route stage)
     - -0.40
     - +0.09
     -
     - 70
     -
     - doune_fbc4.rst
   * - four-lane layout 3
     - doune_fbc4
     - GDS; sign-off timing FAIL on three symbol-timing endpoints
     - -0.379
     - -0.563
     - +0.024
     -
     - 0
     -
     - doune_fbc4.rst
   * - four-lane layout 4, work sign-off
     - doune_fbc4
     - GDS, work build of a1d002f; whole sign-off run: 30 passed, only the
       record open (no committed row yet); 35.08 mW
     - +0.546
     - 0
     - +0.031
     -
     - 0
     - 5,587,361 (die)
     - doune_fbc4.rst
   * - four-lane extra DRC rules
     - doune_fbc4
     - drc with the kit's extra rules on layout 4, 23.9 minutes on three
       cores (PASS, 3 of 3)
     -
     -
     -
     -
     - 0
     -
     - doune_fbc4.rst
   * - four-lane lane copies from their own activity
     - doune_fbc4 (four fbc_lane_lp)
     - make power-lanes-activity power-lanes POWER_CHIP=doune_fbc4: 4.260,
       4.268, 4.248 and 4.208 mW on the estimate
     -
     -
     -
     -
     -
     -
     - doune_fbc4.rst
   * - make signoff, release 1.6
     - all seven levels
     - sign-off from a clean checkout at 094c1e1, figures recorded, 64.7
       minutes with three parts side by side: PASS at fbc_lane, doune_fbc,
       fbc_lane_lp, doune_fbc3, doune_fbc3_eco and doune_fbc4, OPEN at
       release 1.1's ECO as before, every own check and floorplan check
       passing on the five chips; every released level's routed DEF byte
       for byte that of release 1.5's clean run
     - +0.546 (1.6)
     - 0
     - +0.031 (1.6)
     -
     - 0
     - 5,587,361 (die, 1.6)
     - doune_fbc4.rst, signoff_doune_fbc4.txt
   * - make release, release 1.6
     - fbc_lane_lp, doune_fbc4
     - release bars (PASS at both, lock and record among them) on that
       build from a checkout of 91f8c62, about 28 minutes; make handoff
       HANDOFF_CHIP=doune_fbc4 after it
     - +0.546
     - 0
     - +0.031
     -
     - 0
     -
     - release_1.6.txt, handoff_timing_fbc4.rst
   * - grade lane, work build
     - fbc_lane_133
     - routed at 7.50 ns in 18 s (b0ac654); sign-off FAIL on the bench's
       three restart runs, every other check passing
     - +0.630
     - 0
     - +0.087
     -
     - 0
     - 308,956 (die)
     - doune_fbc4_133.rst
   * - grade chip, work build
     - doune_fbc4_133 (four fbc_lane_133)
     - routed at 7.50 ns (b0ac654), placement -3.68 ns before the clock
       tree's repair; sign-off FAIL on the bench's three restart runs and
       the lane's run, every other check passing
     - +0.216
     - 0
     - +0.031
     -
     - 0
     - 5,587,361 (die)
     - doune_fbc4_133.rst
   * - grade bench with its patch, work build
     - doune_fbc4_133, fbc_lane_133
     - --only lock,design,bench,coverage,mutants (d0b1535): 12 of 12 runs
       at 7.50 ns and 12 at 8.50 ns pass, lines 99.2%, branches 97.6%,
       mutants 29 of 30 and 17 of 20 at the chip, 29 and 18 at the lane
     -
     -
     -
     -
     -
     -
     - doune_fbc4_133.rst
   * - kit's extra DRC rules, grade
     - doune_fbc4_133
     - --only drc with the extra rules on the work build's GDS, 18.6
       minutes, PASS
     -
     -
     -
     -
     - 0
     -
     - doune_fbc4_133.rst
   * - make signoff, release 1.7
     - all nine levels
     - sign-off from a clean checkout at 5b6ec45, figures recorded, 60.8
       minutes with four parts side by side: PASS at fbc_lane, doune_fbc,
       fbc_lane_lp, doune_fbc3, doune_fbc3_eco, doune_fbc4, fbc_lane_133
       and doune_fbc4_133, OPEN at release 1.1's ECO as before, every own
       check and floorplan check passing on the six chips; every released
       level's routed DEF byte for byte that of release 1.6's clean run
     - +0.216 (1.7)
     - 0
     - +0.031 (1.7)
     -
     - 0
     - 5,587,361 (die, 1.7)
     - doune_fbc4_133.rst, signoff_doune_fbc4_133.txt
   * - make release, release 1.7
     - fbc_lane_133, doune_fbc4_133
     - release bars (PASS at both, lock and record among them) on that
       build from a checkout of 58ff95e, 33.8 minutes; make handoff
       HANDOFF_CHIP=doune_fbc4_133 after it
     - +0.216
     - 0
     - +0.031
     -
     - 0
     -
     - release_1.7.txt, handoff_timing_fbc4_133.rst
   * - route stage overflow, released four-lane layouts
     - doune_fbc4, doune_fbc4_133
     - the route stage's own global route read again by make route-overflow,
       and global routes alone on copies of the clock tree stage (kept to
       the tracks: 623 and 1,032 tracks, all edges with free tracks;
       without layer adjustments: no overflow, tightest 119% and 121%);
       reserve used, no capacity lost, detailed routes with 0 violations
     -
     -
     -
     - 1,201 tracks on 859 edges (1.6), 1,587 on 1,125 (1.7), tightest 98%
       and 101%
     - 0
     -
     - doune_fbc4_133.rst
   * - grade spare figure at the spare stage
     - doune_fbc4_133
     - figures.py --only spares --spare-limit on 3_4_spares.def: PASS,
       farthest idle spare flop 288.2 um from u_symsync.low_qq[14] (295.7 um
       routed)
     -
     -
     -
     -
     -
     -
     - doune_fbc4_133.rst
   * - grade lane copies from their own activity
     - doune_fbc4_133 (four fbc_lane_133)
     - make power-lanes-activity power-lanes POWER_CHIP=doune_fbc4_133 at
       7.50 ns: 4.359, 4.367, 4.347 and 4.308 mW on the estimate, 0.881 of
       sign-off's 4.947 on lane 0; 4.947, 4.956, 4.933 and 4.889 mW scaled
     -
     -
     -
     -
     -
     -
     - doune_fbc4_133.rst
   * - doune_fbc4's bench on the grade, listed misses
     - doune_fbc4_133
     - make fbc4-133-locked-misses at 7.50 ns: test=fullscale, underrun and
       overrun fail with 3, 180 and 125 errors as listed; its bad case on
       the grade's patched bench (all three pass) fails as it should
     -
     -
     -
     -
     -
     -
     - doune_fbc4_133.rst
   * - grade restart at an RX_CLK edge
     - doune_fbc4_133
     - make fbc4-133-restart-window: four runs at 7.50 and 8.50 ns with the
       hold across R(j), new sample 0 at R(j+2) twice and R(j+3) twice, all
       BENCH PASS; its bad case (hold 23 cycles short) fails on the check
     -
     -
     -
     -
     -
     -
     - doune_fbc4_133.rst
   * - CLK limit runs, release 1.8
     - doune_fbc4, doune_fbc4_133
     - make fbc4-limits on the released sources at 86d6b13, the locked
       bench at the fastest RX_CLK with the update margin monitor: 12 of 12
       pass at 8.50 and 9.00 ns (updates 28.6 and 4.6 samples early), 7 of
       12 at 9.52 ns (first update 21.5 samples late, update_before_swap,
       first sample error at 3,456), 12 of 12 for doune_fbc4_133 at 7.50 ns
       (109.8 samples early, not 77.5); make fbc4-limit-952 passes on the
       recorded failure and fails on the ECO's sources
     -
     -
     -
     -
     -
     -
     - limits_1.8.rst
   * - ECO bench, release 1.8
     - doune_fbc4_eco
     - sources of make eco4-sources with the ECO's bench patch: signoff
       --only design,bench 17 of 17 at 8.50 ns at 86d6b13
       (build/verif/so_bench), and --only lock,design,bench,coverage,mutants
       at b602956 (build/verif/so_full2):
       lines 99.36%, branches 97.87%, mutants 29 of 30 and 18 of 20 (99.2%,
       97.4%, 29 of 30 and 17 of 20 by the design's own bench); test=late at
       9.52 ns and test=late_readback at 9.00 ns pass; hand-made mutants of
       the guard and the event caught by both
     -
     -
     -
     -
     -
     -
     - limits_1.8.rst
   * - ECO bench, late mode changes and band, release 1.8
     - doune_fbc4_eco
     - sources of make eco4-sources at 1c68241: test=late_modes at 9.52 ns
       (DP_RESET with a swap pending, a restart during a late update,
       ADAPT_EN cleared with a swap pending, the taps changing at the first
       and third swap positions after it) and test=late_band at 9.115 ns
       (9 swaps in 16 positions, 10 late) pass; signoff --only
       lock,design,bench,coverage,mutants (build/verif2/so_full): lines
       99.55%, branches 98.10%, mutants 29 of 30 and 18 of 20 (99.2%,
       97.4%, 29 of 30 and 17 of 20 by the design's own bench); five
       hand-made mutants caught
     -
     -
     -
     -
     -
     -
     - limits_1.8.rst
   * - release 1.8 netlist patch, release 1.5's options
     - doune_fbc4_eco
     - patch of 81 cells (14 MAC counter cones copied); the spare mapping
       found no free spare in reach for five of them
     -
     -
     -
     -
     -
     -
     - doune_fbc4_eco.rst
   * - release 1.8 patch with one gate inside the MAC's cones
     - doune_fbc4_eco
     - 34 cells on 43 spares; the first proof failed at irq_enable[5] (a
       tapped net that placement repair had inverted), EQUIVALENT once taps
       were held to their cone's structure
     -
     -
     -
     -
     -
     -
     - doune_fbc4_eco.rst
   * - release 1.8 ECO routes 1 to 6
     - doune_fbc4_eco
     - ECO detailed route on Metal1 to Metal3 stopped with 15, 10, 7, 5, 2
       and 4 violations at spare pins as nets were released and spares left
       out
     -
     -
     -
     -
     - 15 to 2
     -
     - doune_fbc4_eco.rst
   * - release 1.8 ECO route 7 and work sign-off
     - doune_fbc4_eco
     - ECO route closed (five Metal1 minimum-area faults at branch anchors
       cut by the dead-end cleanup); signoff run --out
       build/signoff_work/doune_fbc4_eco passed every check but the record,
       144 nets rerouted of at most 150; own checks and floorplan check
       passed
     - +0.546
     - 0
     - +0.031
     -
     - 0
     - 455,984 (cells)
     - doune_fbc4_eco.rst
   * - release 1.8 CI flow on 1.6's placement
     - doune_fbc4_eco
     - make eco4-ci: 30 cells on 40 spares of the spare stage's DEF, the
       patched placed netlist EQUIVALENT to the ECO's RTL; make
       eco4-map-bad-placed failed as it must
     -
     -
     -
     -
     -
     -
     - doune_fbc4_eco.rst
   * - ECO late runs on the routed netlists, release 1.8
     - doune_fbc4_eco
     - routed chip and lane netlists with the ECO's bench, make
       eco4-gatesim-late at 0104f35 (build/gatesim_eco4): test=late at
       9.52 ns from X, from all ones and from seed 7, test=late_readback at
       9.00 ns, test=late_modes at 9.52 ns and test=late_band at 9.115 ns
       pass, 6 of 6 in 66 s; test=late on release 1.6's routed chip fails
       (make eco4-gatesim-late-bad, 20,601 errors)
     -
     -
     -
     -
     -
     -
     - limits_1.8.rst
   * - release 1.8 extra DRC rules
     - doune_fbc4_eco
     - signoff run signoff/doune_fbc4_eco_extra.toml --only drc on the
       work build's layout: 3 of 3 items passed in 20.0 minutes
     -
     -
     -
     -
     - 0
     -
     - doune_fbc4_eco.rst
   * - make signoff, release 1.8
     - all ten levels
     - sign-off from a clean checkout at bc4f1f1, figures recorded, 85.1
       minutes with four parts side by side: PASS at fbc_lane, doune_fbc,
       fbc_lane_lp, doune_fbc3, doune_fbc3_eco, doune_fbc4, doune_fbc4_eco,
       fbc_lane_133 and doune_fbc4_133, OPEN at release 1.1's ECO as before,
       the late update runs on 1.8's routed netlist and every own check and
       floorplan check passing on the seven chips; every released level's
       routed DEF byte for byte that of release 1.7's clean run
     - +0.546 (1.8)
     - 0
     - +0.031 (1.8)
     -
     - 0
     - 5,587,361 (die, 1.8)
     - doune_fbc4_eco.rst, signoff_doune_fbc4_eco.txt
   * - make release, release 1.8
     - fbc_lane_lp, doune_fbc4_eco
     - release bars (PASS at both, lock and record among them) on that
       build from a checkout of 41c8c64, 35.5 minutes; make handoff
       HANDOFF_CHIP=doune_fbc4_eco after it
     - +0.546
     - 0
     - +0.031
     -
     - 0
     -
     - release_1.8.txt, handoff_timing_fbc4_eco.rst
   * - first synthesis, 2ffe093
     - doune_fbc10 and fbc_lane10
     - synthesis
     - -2.22 (TX_D, ideal TX_CLK)
     -
     -
     -
     -
     - 1,720,592 flat
     - doune_fbc10.rst
   * - release 1.10 first route, 2b7c8bc
     - doune_fbc4 with the guard and the SPI handshake
     - sign-off, FAIL at slack (scan-mode hold) and electrical (slew)
     - +0.718
     - 0
     - -0.005 (shift)
     -
     - 0
     - 5,587,361 (die)
     - spi_handshake.rst
   * - release 1.10 work build, f18cdec
     - doune_fbc4 with the guard and the SPI handshake
     - sign-off PASS, own checks and floorplan check passed
     - +1.215
     - 0
     - +0.085
     - 831 edges, all with free tracks
     - 0
     - 5,587,361 (die)
     - spi_handshake.rst
   * - release 1.12 work build
     - doune_fbc3 with CLIPPED and the SPI handshake
     - sign-off PASS, own checks and floorplan check passed
     - +1.030
     - 0
     - +0.050
     -
     - 0
     - 5,064,100 (die)
     - spi_handshake.rst
   * - release 1.13 first build
     - doune_fbc with the restart and the SPI handshake
     - sign-off, FAIL at goals (die area)
     - +0.917
     - 0
     - +0.068
     -
     -
     - 4,615,200 (die)
     - spi_handshake.rst
   * - release 1.13 work build
     - doune_fbc with the restart and the SPI handshake, release 1.0's core
     - sign-off PASS, own checks and floorplan check passed
     - +1.073
     - 0
     - +0.077
     -
     - 0
     - 4,598,966 (die)
     - spi_handshake.rst
   * - release 1.11 first build
     - doune_fbc4_133 with the SPI handshake
     - route; sign-off slack FAIL at 7.50 ns
     - -0.266
     - -0.382
     -
     -
     -
     -
     - spi_handshake.rst
   * - release 1.11 with the fitted layer capacitance
     - doune_fbc4_133 with the SPI handshake
     - route; sign-off slack FAIL (scan-mode hold)
     - +0.336
     - 0
     - -0.007 (shift, capture)
     -
     -
     -
     - spi_handshake.rst
   * - release 1.11 work build, 901eb61
     - doune_fbc4_133 with the SPI handshake
     - sign-off, all passed but record (release 1.7's figures); own checks and floorplan check passed
     - +0.336
     - 0
     - +0.053
     -
     - 0
     - 5,587,361 (die)
     - spi_handshake.rst
   * - 85b905d with the wide-space check
     - doune_fbc, doune_fbc3, doune_fbc4, doune_fbc4_133 (releases 1.13, 1.12, 1.10, 1.11)
     - sign-off PASS at each; own check wide-space FAIL, TM2.bR in 2 places a chip
     - +1.073, +1.029, +1.215, +0.336
     - 0
     - +0.077, +0.050, +0.085, +0.053
     -
     - 0 (sign-off); 2 TM2.bR a chip (own check)
     -
     - ring_spacing.rst
   * - ring 5.0 um apart on both layers
     - doune_fbc4
     - sign-off, all passed but record; bus plan missed 3 rows; placement changed
     - +0.125
     - 0
     - +0.015
     -
     - 0
     - 5,587,361 (die)
     - ring_spacing.rst
   * - releases 1.14 to 1.17 work build, 6bf227f
     - doune_fbc4, doune_fbc4_133, doune_fbc3, doune_fbc
     - sign-off PASS at each; floorplan checks and own checks passed but the bus plan documents, then written again
     - +1.215, +0.336, +1.029, +1.073
     - 0
     - +0.085, +0.053, +0.050, +0.077
     -
     - 0; TM2.bR none
     -
     - ring_spacing.rst
   * - releases 1.14 to 1.17 clean make signoff, 6bf227f
     - doune_fbc4, doune_fbc4_133, doune_fbc3, doune_fbc
     - sign-off PASS at each; own checks and floorplan checks passed; make release passed
     - +1.215, +0.336, +1.029, +1.073
     - 0
     - +0.085, +0.053, +0.050, +0.077
     -
     - 0; TM2.bR none
     - 5,587,361, 5,587,361, 5,064,120, 4,598,966 (die)
     - ring_spacing.rst

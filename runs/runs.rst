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

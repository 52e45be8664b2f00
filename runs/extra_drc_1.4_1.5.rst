The kit's extra DRC rules on releases 1.4 and 1.5
=================================================

The release runs of doune_fbc3 leave the kit's extra DRC rules out, as a
design of over 10,000 cells may, and we run them on their own on each
released layout. They passed on releases 1.2 and 1.3. On releases 1.4 and
1.5 they were started and never finished, so no result stood for the 528
spare cells and their 168 ties that 1.4 put into the base layers, nor for
the Metal1 to Metal3 wiring and fill that 1.5 redrew.

We built both layouts again with their own flow (``make fbc3-final``, then
``make eco3-sources eco3-final``) in the work build at d535e8d, 17 minutes
for both. The routed DEFs are byte for byte those of the releases, whose
SHA-256 the bus plans record, and the ECO's GDS XOR passed as in the
release (41 layers outside the ECO's, 0 differ).

.. list-table::
   :header-rows: 1

   * - Layout
     - final.def SHA-256
     - final.gds SHA-256
   * - release 1.4 (build/doune_fbc3)
     - 6f836f4fc97a
     - 617aef618914
   * - release 1.5 (build/doune_fbc3_eco)
     - ceebf6786e6b
     - 663d11c61134

Each configuration includes the release configuration with the extra rules
on and a patience of 10. We ran the drc check alone, one run after the
other, each with its own output folder and three cores, with
single-threaded simulations and power estimates beside them for a few
minutes of each run:

::

  signoff run signoff/doune_fbc3_extra.toml -j 3 --only drc --out build/findings_fbc3_extra_drc
  signoff run signoff/doune_fbc3_eco_extra.toml -j 3 --only drc --out build/findings_eco3_extra_drc

Both passed, with no marker outside the black boxes:

::

  doune_fbc3
  PASS  drc          3 of 3 items passed, 1206 s
        note: not counted: 746 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  SIGNOFF PARTIAL doune_fbc3 (not signed off): 1 passed; not run: ...

  doune_fbc3_eco
  PASS  drc          3 of 3 items passed, 1198 s
        note: not counted: 746 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  SIGNOFF PARTIAL doune_fbc3_eco (not signed off): 1 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - Release
     - Time
     - Items (GDS against database, deck)
     - Rules that fired
   * - 1.2 (doune_fbc3)
     - 16.6 minutes
     - PASS, 3 of 3
     - none
   * - 1.3 (doune_fbc3)
     - 47 minutes beside other runs
     - PASS
     - none
   * - 1.4 (doune_fbc3)
     - 20.1 minutes
     - PASS, 3 of 3: 0 database shapes missing from the GDS, 0 cells
       differ, 863 rules and the density deck
     - none
   * - 1.5 (doune_fbc3_eco)
     - 20.0 minutes
     - PASS, 3 of 3, as for 1.4
     - none

The 746 markers that are not counted lie where a bond pad meets its I/O
cell, inside the kit's black boxes, the same count as on doune_fbc and on
release 1.2. The lane is a black box here as well. Its own whole sign-off
run, made for the lane power of release 1.4 (``signoff run
signoff/fbc_lane_lp.toml -j 3``, SIGNOFF PASS), runs the same extra deck
(862 rules, without density) on the lane and passed drc.

No rule fired, so nothing was changed. The runs cover the DRC deck alone:
the other checks of these configurations were not run, and each release's
whole sign-off stands as recorded in runs/releases.rst.

Release 1.8: the update deadline guard as a metal-only ECO
==========================================================

doune_fbc4_eco is release 1.6's routed doune_fbc4 with the update deadline
guard (specification, section Update deadline guard as a metal-only ECO on
the four-lane part) built from 1.6's spare cells in Metal1 to Metal3 and
their vias. No cell of the base layers is added, removed or moved. The
figures below come from the work build of 803ab8b and da4840f, whose
sign-off run is in build/signoff_work/doune_fbc4_eco. The clean ``make
signoff`` has not run on them yet.

The patch
---------

The patched RTL synthesized with doune_fbc4's settings to 20,319 cells and
3,213 registers, against 20,302 and 3,211 for 1.6. The netlist comparison
found 19 changed endpoints: the 17 control registers of the estimator's MAC
(mac_busy, mac_buffer, mac_issuing, mac_kind, mac_i and mac_k), and irq and
rdata[5] in the register block. The two new registers are irq_enable[5] and
irq_pending[5].

With release 1.5's options the comparison asked for 81 cells, because
resynthesis had folded the new start condition into each MAC counter's next
state, and 14 cones were copied whole. The spare mapping then failed, for
example::

  no free spare sg13g2_nor2b_1 within 300 um of cell eco_fix_3 at (890.6, 1181.2) um
  no free spare sg13g2_nor3_1 within 300 um of cell eco_cell_20090 at (779.9, 623.7) um

The comparison gained an option that first looks for one gate on an old net
inside the cones of several changed endpoints (``--inside``). It found the
old start condition on ``_03564_``, a net with one routed load, and an or2
with swap_pending's Q on it serves all 17 MAC endpoints::

  gate inside the cones   sg13g2_or2_1 on _03564_ (1 routed loads) with u_core.u_estimator.swap_pending, for 17 changed endpoints

The patch then has 34 cells, the rest being the UPDATE_LATE decode, the two
registers' next state, IRQ and read data bit 5. The first proof of the
patched database failed at irq_enable[5]'s D input. Placement repair in 1.6
had swapped the two inverters on ``_14362_``, so the routed ``_14363_``
carries the complement of the synthesized net of that name. The comparison
now taps a routed net only where its cone has the structure of the
synthesized net of its name (``--check-taps``), and copies a gate rather
than load a routed net past 7 loads (``--max-fanout``), one short of the
kit's limit, since the mapping may put a net on two pins of a rebuilt gate.
All three options are off by default, and release 1.5's patch and route
plan come out byte for byte as before.

.. list-table:: Patch on the spares (2_patch_summary.txt, make eco4-map eco4-patch)
   :header-rows: 1

   * - Item
     - Value
   * - Spares used
     - 43 for 34 patch cells, in 7 clusters (spare_00, 01, 11, 13, 15, 17
       and 21); two a22oi, two nand4, a nor4, an and2, buf_1 and buf_4 were
       rebuilt from the mix, each checked over its truth table
   * - Distance of a spare to the centre of its pins
     - mean 117.8 um, largest 283.4 um, reach 300 um
   * - MAC start gate
     - spare_01_or2_1_0, 167.7 um, onto ``_20209_/C``
   * - irq_enable[5]
     - spare_21_sdfrbpq_1_1, on clknet_leaf_1__00808_ (the settings
       gate's tree) 205.3 um from coef_select[2], on chain 1 between
       coef_select[2] and rb_word[0]
   * - irq_pending[5]
     - spare_11_sdfrbpq_1_1, 283.4 um, on clknet_leaf_90__00776_ (the
       free-running tree) beside the estimator's e_q[9], on chain 0 between
       e_i[5] and e_q[1]
   * - Chains
     - 1,743, 1,744, 1,744, 1,744 before; 1,744, 1,745, 1,744, 1,744 after
   * - Left in place with no load
     - _31049_, _31054_, _34421_, _34422_ and the tie of spare_21_tie_1
   * - Touched nets
     - 123 (43 new), widest 8 loads
   * - Patched netlist against the ECO's RTL
     - EQUIVALENT, before any wire was drawn

Routing
-------

The route holds every other net as fixed wiring and routes the touched ones
on Metal1 to Metal3. It took seven runs to close, each stopping on
violations at pins of the dense spare clusters:

.. list-table:: ECO routes (3_1_route.log)
   :header-rows: 1

   * - Run
     - Change before it
     - Violations left
   * - 1
     - none, every neighbour held
     - 15
   * - 2
     - the 17 nets of the blocker list released
     - 10
   * - 3
     - the Via2 that ``_17779_`` kept over irq's D pin cut (``--cut-vias``),
       ``_03389_`` released, both spare_00 flops left out of the mapping
     - 7
   * - 4
     - spare_00_nand2_1_0, spare_15_nand2_1_1 and spare_17_and2_1_0 left out,
       four more nets released
     - 5
   * - 5
     - spare_16_and2_1_0 left out, eight more nets released (152 nets planned)
     - 2
   * - 6
     - four released nets far from the new wiring taken back, ``_14407_``
       and ``_14410_`` routed whole, patches kept on kept wires
     - 4
   * - 7
     - net3681 released
     - 0

The spares left out had an input or output beside the pin of an abutting
cell or under a held Metal2 wire, where the router could not reach them
without a spacing fault. Run 3's cut left the Metal3 landing of a frozen
Via3 below the minimum area, so a patch on a kept wire of its layer now
stays.

The last route closed, but the final stage's rule check found five Metal1
minimum-area faults. Each was a via stack that the router had dropped onto
a branch's anchor, left with nothing below it once the branch was joined to
its net. A cleanup of dead ends in the spliced wiring (clean_ends.py) took
40 shapes off six nets, and the check then passed with no violation. The
route stages run again at four threads, as ``make signoff`` runs them (from
the same patched DEF, in build/eco4_t4), gave the same final.def byte for
byte (MD5 b3cbf7dd4fb8).

.. list-table:: The ECO against its targets (sign-off's frozen and goals checks, 3_4_check.rpt, 3_7_xor.rpt)
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 150
     - 144 by sign-off's count; the held-wiring check finds 143 of the 149
       planned nets (123 touched by the patch, 26 released held nets) with
       changed wiring
   * - layers changed
     - Metal1 to Metal3, Via1 and Via2
     - GDS 8, 10, 19, 29 and 30 alone; every other layer XORs empty against
       1.6's (41 layers)
   * - held wiring
     - every other net as in 1.6
     - 28,723 nets compared, 0 faults
   * - metal fill
     - redone on the changed layers only
     - Metal2 20,613 shapes in 1.6, 20,484 now, 20,247 unchanged; Metal3
       15,240, 15,132 and 14,912
   * - router DRC, antennas
     - none
     - 0, 0

Sign-off
--------

``signoff run signoff/doune_fbc4_eco.toml -j 4 --out
build/signoff_work/doune_fbc4_eco`` took 25.2 minutes::

  PASS  frozen       13 of 13 items passed, 91 s
  PASS  bench        17 of 17 items passed, 1176 s
  PASS  equiv        6 of 6 items passed, 1193 s
  PASS  slack        66 of 66 items passed, 1206 s
  PASS  lvs          27 of 27 items passed, 981 s
  PASS  drc          3 of 3 items passed, 1272 s
  PASS  goals        7 of 7 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL doune_fbc4_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

Every check passed but the record, which needs a row of the ECO in
runs/signoff.csv from a run with ``--record``. That row belongs to the clean
``make signoff``. The own checks (``own-checks-eco4`` with the work run's
parasitics) and ``make check-floorplan-eco4`` passed, the bus plan with 75
buses in doc/bus_plan_fbc4_eco.rst.

For CI, ``make eco4-ci`` takes the patch against 1.6's placed netlist, maps
it onto the spare stage's DEF (30 cells on 40 spares, with the MAC start as
a nor2b on ``_03565_``) and proves the patched placed netlist EQUIVALENT to
the ECO's RTL in 3.2 minutes, without the routed chip. The bad cases
``eco4-map-bad``, ``eco4-map-bad-placed``, ``eco4-check-bad`` (one held
net's wire moved) and ``eco4-xor-bad`` (one Metal4 shape moved) each failed
as they must.

.. list-table:: Timing, power and area (sign-off; 1.6 from its clean run at 094c1e1)
   :header-rows: 1

   * - Figure
     - doune_fbc4 (1.6)
     - doune_fbc4_eco (1.8)
   * - Setup slack, slow corner
     - +0.546 ns
     - +0.546 ns, the same path (old_raw_i[10] to high_qi[23])
   * - Worst setup of the new logic, slow corner
     -
     - +1.658 ns into rdata[5], +2.541 ns into irq_pending[5], +3.592 ns
       into mac_k[0] through the MAC start gate
   * - Hold slack, fast corner
     - +0.031 ns
     - +0.031 ns; the new flops' scan inputs +0.261 and +0.278 ns
   * - Power on the workload
     - 35.08 mW
     - 35.10 mW
   * - Cell area
     - 455,984 um2
     - 455,984 um2
   * - Wire
     - 1,934,120 um
     - 1,950,626 um
   * - Register to idle spare flop, largest
     - 287.4 um, 48 idle spare flops
     - 287.4 um, 46 idle spare flops (limit 300 um)

What failed or was not run
--------------------------

* The first comparison (81 cells) did not fit the spares, the first proof
  failed on the swapped inverter pair, and six routes stopped on
  violations, as above.
* The messages of release 1.5's scripts named the start as 1.4 (for example
  ``FAIL held net _00001_ differs from 1.4``), since the scripts are shared.
  Each make rule now passes the start's name to them, so this release's
  messages read ``release 1.6``.
* The kit's extra DRC rules ran through signoff/doune_fbc4_eco_extra.toml
  with ``--only drc -j 4`` on this layout and passed (3 of 3 items, 20.0
  minutes). As on doune_fbc4, 746 markers where a bond pad meets its I/O
  cell lie inside the kit's black boxes and are not counted.
* The clean ``make signoff`` and the hand-off views are recorded in
  runs/releases.rst and runs/release_1.8.txt.

Power by lane
-------------

make power-lanes-activity power-lanes POWER_CHIP=doune_fbc4_eco (work
build, the ECO's bench on the workload at 8.50 ns with the lane's routed
netlist in every copy, each copy priced on fbc_lane_lp's routed layout with
sign-off's typical parasitics) gives the same four figures as release 1.6,
since the lanes, the workload and its timing are release 1.6's:

.. list-table:: Lane copies from their own activity
   :header-rows: 1

   * - Copy
     - Estimate (mW)
     - Scaled by 1 / 0.887 (mW)
   * - lane 0
     - 4.260
     - 4.802
   * - lane 1
     - 4.268
     - 4.812
   * - lane 2
     - 4.248
     - 4.789
   * - lane 3, the last
     - 4.208
     - 4.744

The scale is release 1.6's ratio of the estimate to the lane's sign-off
figure (runs/doune_fbc4.rst, section Power by lane).

Rerun after the message and comment fixes
-----------------------------------------

The shared ECO scripts now take the start design's name from their make
rule, and the comment of flow/doune_fbc4_eco/released_nets.txt lost a line
break that had left "# stays, and" on a line of its own. Neither should
change a layout, so we reran the ECO from release 1.6's routed chip in a
work tree of its own, with both changes on 0cfa145. Its build folder held
copies of the clean run's doune_fbc4, fbc_lane_lp, eco4 and synth folders
and the ECO's synthesized netlist and start stamp, and nothing else of the
ECO's build::

  make eco4-route eco4-final THREADS=4          13.8 minutes
  make eco4-check-bad eco4-xor-bad eco4-map-bad eco4-map-bad-placed eco4-ci THREADS=4

Release 1.5's ECO was rerun the same way from copies of doune_fbc3, eco3
and fbc3 (``make eco3-route eco3-final``, 11.2 minutes, then
``eco3-check-bad`` and ``eco3-xor-bad``).

.. list-table:: Rerun against the clean run at bc4f1f1
   :header-rows: 1

   * - Output
     - Compared by
     - Result
   * - doune_fbc4_eco final.def
     - cmp
     - byte for byte as released (MD5 b3cbf7dd4fb8)
   * - 1_patch.txt, 1_spares.txt, 2_patch.def, 2_patch.v, 3_1_route_plan.txt,
       3_1_route.def, 3_2_splice.def, final.v, final.spef
     - cmp
     - the same
   * - final.gds
     - XOR on every layer against the released GDS
     - 58 layers, 0 differ
   * - 2_patch_summary.txt, 3_4_check.rpt, 3_7_xor.rpt
     - diff
     - only the start's name, ``release 1.6`` for ``1.4``
   * - doune_fbc3_eco final.def (release 1.5)
     - cmp
     - byte for byte as released (MD5 30602eeaecac)

The bad cases failed as they must, now on the new message::

  FAIL held net _00001_ differs from release 1.6
  FAIL    50/0: XOR 2 polygons, 28.68 um2, within (867.73, 1115.84) to (868.41, 1187.66)
  FAIL held net _00001_ differs from release 1.4

``eco4-map-bad`` and ``eco4-map-bad-placed`` named the nearest spare flops
as before, and ``eco4-ci`` proved the placed patch EQUIVALENT with the same
patched DEF. The release runs and the sign-off command were not rerun,
since no input of theirs changed.

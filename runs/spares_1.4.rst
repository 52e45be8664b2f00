Releases 1.4 and 1.5: spare cells and the metal-only ECO
========================================================

Release 1.4 is release 1.3's doune_fbc3 with 528 spare cells and their 168
tie cells added by a stage after the last global placement, and nothing else
changed. Release 1.5, doune_fbc3_eco, builds IRQ_PENDING bit 4 (CLIPPED) and
IRQ_ENABLE bit 4 from those spares on 1.4's routed chip, in metal alone. The
figures below come from the work build. The clean ``make signoff`` run at
74beb5f gave the same setup, hold, power, area and spare figures (its
verdict lines are in runs/signoff_doune_fbc3.txt and
runs/signoff_doune_fbc3_eco.txt); its DEFs were not compared with the work
build's, which is gone.

Spare cells of release 1.4
--------------------------

The first placement of the spares used 18 clusters, their centres chosen
farthest-first from the register nearest the core's south-west corner. The
own figure, the largest Manhattan distance from a register of the chip's
own logic to the nearest idle spare flop, came out at 321.7 um, at
``u_regs.irq_pending[0]``: the register block, where an event fix lands,
was the worst served place on the chip. At 24 clusters it fell to 254.1 um,
but the review (R7-2) showed that the figure alone says nothing of how many
cells of each kind lie within reach of a patch. The plan now seeds the first
two clusters at the register block and the cancel path's output stage, and
the mapping itself fails when a needed spare is out of reach.

.. list-table:: Spare stage, 24 clusters (3_4_spares.log, own figures)
   :header-rows: 1

   * - Item
     - Value
   * - Cells of each cluster
     - 22 spares (2 scan flops with reset, 2 each of nand2, nor2 and inv,
       one each of nand2b, nor2b, nand3, nor3, and2, or2, a21oi, o21ai,
       a22oi, mux2, xor2, xnor2, buf_2 and dlygate4sd3) and 7 ties
   * - Largest register distance to a cluster centre
     - 248.0 um
   * - Largest register distance to an idle spare flop, routed chip
     - 243.4 um (u_rx_if.sample_q[4]), limit 300 um
   * - Area
     - 8,970 um2, 0.40% of the core; 51.4% flat with the spares
   * - Leakage
     - about 0.11 uW, from the typical Liberty's leakage of the mix

The spares move the placement a little, and the router and repair then
land elsewhere. Setup at the slow corner went from +0.980 ns in 1.3 to
+0.698 ns in 1.4, with the worst path in the estimator's multiplier
(``u_i[0]`` to ``partial_qi[24]``), and hold stayed at +0.068 ns at the fast
corner in the scan modes. Every check of the sign-off command passed on the
first 1.4 layout, structure, LVS, DRC and the equivalence of the netlist
with its spares among them, and only the record differed from release 1.3's
figures, as expected.

The ECO of release 1.5
----------------------

The patched RTL synthesized to two changed endpoints (irq and rdata[4])
and two new registers once the netlist comparison took endpoints whose
extra start points change nothing in simulation as unchanged
(``--loose-support``). Without that option the comparison copied whole
multiplier cones of symbol timing, 2,091 cells, because resynthesis had
redrawn them. The 34 cells of the patch became 42 spares: two nand4 and two
nor4 were rebuilt as or2 and and2 of two-input gates, and buf_1 as buf_2,
each checked against the cell's truth table.

.. list-table:: Mapping (2_patch_summary.txt)
   :header-rows: 1

   * - Item
     - Value
   * - Spares used
     - 42 in 8 clusters: 8 nand2, 4 a22oi, 4 nand2b, 4 nor2, 3 and2, 3 or2,
       3 nor3, 2 each of inv, buf_2, nand3, nor2b, o21ai and sdfrbpq_1, and
       one a21oi
   * - Distance of a spare to the centre of its pins
     - mean 122.6 um, largest 286.0 um, reach 300 um
   * - irq_enable[4]
     - spare_01_sdfrbpq_1_1, on a leaf of the settings gate's tree beside
       step[2], on chain 2 behind step[0]
   * - irq_pending[4]
     - spare_10_sdfrbpq_1_1, on a leaf of the free-running clock, on chain
       0 behind symbol timing's offset_sum_next[1]
   * - Chains
     - 1,505, 1,506, 1,506, 1,506 before; 1,506, 1,506, 1,507, 1,506 after
   * - Left in place with no load
     - the nand2 _34168_ and the tie cell of spare_01_tie_2
   * - Proof of the patched netlist against the patched RTL
     - EQUIVALENT, before any wire was drawn

The first hookup put both flops on chain 2 as one run between a cancel path
register and an estimator register, so chain 2 would have held 1,508 flops
against 1,505 on chain 0, and the pending bit's scan input came from a
gated leaf. The stitching now puts each new flop on the shortest chain that
has a link behind a flop of its own clock tree.

Routing held every other net as special wiring in a scratch session. With
every neighbour held, the router stopped at 7 violations, all at spare
input pins under 1.4's Metal2 signal wires over the clusters, and adding
Metal4 to the layers did not clear them. The 17 held nets of its blocker
list that run on Metal1 to Metal3 alone, and three touched nets routed whole
instead of branched, were released on those layers (net4933, which also has
Metal4, is cut only near the changed pins). The route then closed with no
violation.

.. list-table:: The ECO against its targets (sign-off's frozen check, 3_4_check.rpt, 3_7_xor.rpt)
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 150
     - 137 (124 touched by the patch, 17 released, less those whose
       wiring stayed)
   * - layers changed
     - Metal1 to Metal3, Via1 and Via2
     - Metal1, Via1, Metal2, Via2, Metal3 (GDS 8, 19, 10, 29, 30); every
       other layer of the GDS XORs empty against 1.4's
   * - held wiring
     - every other net as in 1.4
     - 27,637 nets compared, 0 faults
   * - metal fill
     - redone on the changed layers only
     - Metal2 19,581 shapes in 1.4, 19,360 now, 19,019 unchanged; Metal3
       16,517, 16,428 and 16,150
   * - router DRC, antennas
     - none
     - 0, 0

Timing, power and distances
---------------------------

.. list-table:: Sign-off figures (work build; 1.3 from its release run)
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
     - 1.5
   * - Setup slack, slow corner
     - +0.980 ns
     - +0.698 ns
     - +0.347 ns, the clip path from scaled_q[11] to irq_pending[4]
   * - Hold slack, fast corner
     - +0.022 ns
     - +0.069 ns
     - +0.069 ns
   * - Hold at capture A's and capture B's data inputs (func)
     - +0.074 and +0.022 ns
     - +0.084 and +0.095 ns
     - +0.084 and +0.095 ns
   * - Power on the workload
     - 28.88 mW
     - 28.95 mW
     - 28.96 mW
   * - Cell area
     - 435,070 um2
     - 444,580 um2
     - 444,580 um2
   * - Register to idle spare flop, largest
     - no spares
     - 243.4 um
     - 243.4 um, 46 idle spare flops
   * - Residual SRAM's clock ahead of its read registers
     - 0.20 ns
     - 0.19 ns
     - 0.19 ns
   * - Product window's clock ahead of its read registers
     - 0.87 ns
     - 0.82 ns
     - 0.82 ns

The product window stays 0.82 ns ahead of its read registers, against the
flow's preference of 0.4 ns. Its read registers load behind release 1.3's
clock gates, whose leaves arrive 2.42 ns after CLK, while the window's
clock must hang on its own free-running tree. No leaf of that tree within
400 um of the window arrives later than 1.74 ns at its driver (the nearest
gated leaves, within 80 um, belong to other gates' trees), so the
closest that the attach step can come is about 0.7 ns. Bringing it to
0.4 ns would need a delay cell in the SRAM's clock, which 1.4 does not add.
The SRAM clock order check passes, and the window's input hold is met.

What failed on the way
----------------------

* The first spare plan (18 clusters) missed the distance figure at the
  register block (321.7 um against 300).
* The CI flow step failed on one commit because the clock tree's starting
  stage was set after the rule that named it, so a chip without spares
  asked for ``build/doune_fbc/.odb``; it was moved ahead of the rule.
* The netlist comparison without ``--loose-support`` asked for 2,091 cells.
* The first chain hookup (above) and the first strict route (above).
* The first sign-off run of 1.5 failed its frozen check, because the
  table listed the layers that may change, while the sign-off command
  reads ``layers`` as those that may not. The table now holds Via3 to
  TopMetal2, and the check passes with 137 nets rerouted.

Power of each lane from its own activity
----------------------------------------

doune_fbc3 places fbc_lane_lp three times, and sign-off's power check of the
chip counts every copy at the lane's own figure of 4.805 mW. That figure
comes from the lane's sign-off run, whose workload simulation puts the
lane's routed netlist into all three copies but samples lane 0
(u_core.g_lane[0].u_lane) alone. The copies do not carry the same traffic.
Lane 2 ends the sum cascade, so the chip ties its sum inputs to zero and
holds its sum_in_valid high, and the clock gate of its sum input registers
(upper_i and upper_q, 48 flops) never closes. The specification put that at
about 0.18 mW.

The chip's workload bench (test=workload, seed 1, CLK at 8.5 ns) ran on
the chip's RTL from make fbc3-sources with fbc_lane_lp's routed netlist
(build/fbc_lane_lp/final.v) in every copy, and the simulator wrote the
net activity of u_core as a SAIF file. The bench passed with the lines of
the sign-off runs (echo power 9,023 to 760, 5.882 MSps). Lane 0's nets in
that file agree with the activity file of the lane's sign-off run: over the
6,886 nets that a cell drives, both give a summed toggle rate of
1.556e11 per second, and the layout estimate reads 4.2630 mW from either.

Each copy was then priced on the lane's routed layout
(build/fbc_lane_lp/final.odb) with sign-off's typical parasitics
(build/signoff/fbc_lane_lp/parasitics/typ_1p20V_25C.spef). The layout power
estimate now reads a SAIF file and takes the nets of one instance of it, and
``make power-lanes`` runs it for the three copies.
To get the figure that sign-off's power check itself would give, the power
script of the lane's release 1.3 sign-off run
(build/signoff/fbc_lane_lp/power) was run again outside the project with
each copy's activity in place of the lane 0 file. With lane 0 it returns
the check's 4.805 mW exactly.

::

    lane 0
    ESTIMATE pins 25165 annotated 25165 of 7268 in the activity file
    Total                2.6085e-03 1.6530e-03 1.5525e-06 4.2630e-03 100.0%
    lane 2
    ESTIMATE pins 25165 annotated 25165 of 7268 in the activity file
    Total                2.7407e-03 1.6760e-03 1.5501e-06 4.4182e-03 100.0%

.. list-table:: fbc_lane_lp on the workload, each copy with its own activity (mW)
   :header-rows: 1

   * - Copy
     - Layout estimate
     - Sign-off's power script
     - Against lane 0
     - Against sign-off's 4.805
     - Cause
   * - u_core.g_lane[0].u_lane
     - 4.263
     - 4.805
     - 0
     - 0
     - The activity of the lane's sign-off run.
   * - u_core.g_lane[1].u_lane
     - 4.263
     - 4.802
     - -0.003
     - -0.003
     - Other samples and taps, with the same schedule and gates.
   * - u_core.g_lane[2].u_lane
     - 4.418
     - 5.073
     - +0.268
     - +0.268
     - The sum input gate stays open.
   * - three copies
     - 12.944
     - 14.680
     -
     - +0.265 on 14.415
     -

Against lane 0, lane 2's 48 upper registers draw 0.227 mW more, clocked in
every cycle while they hold zero (4.7 uW a register, within the 4 to 6 uW
that the specification measured for an ungated register), and the leaf
buffers behind the open gate draw 0.073 mW more. The constant zero sums take
0.03 mW off its logic and accumulator registers. Lane 2 stays well under
the lane's goal of 6.7 mW. Counted by their own activity, the three copies
draw 0.265 mW more than sign-off's chip figure holds for them, so release
1.3's doune_fbc3 draws about 29.14 mW on the workload rather than 28.88 mW,
against the goal of 38.0 mW.

The layout estimate reads 0.887 of sign-off's script on lanes 0 and 1 and
0.871 on lane 2. With the same cell Liberty, parasitics and pin activity,
it prices the internal power of the 941 scan flops 0.525 mW lower (about
0.56 uW a flop), and the other cells together differ by under 0.02 mW.
Lane 2's extra is mostly flop clock power, so the estimate shows 0.155 mW of
it. For this reason the table gives the differences on sign-off's script.

Release 1.4 places the same lane layout (final.def, final.odb and final.spef
of fbc_lane_lp have the same checksums in the release 1.3 build and in the
1.4 work build) and release 1.3's RTL, so these figures hold for 1.4 as
well. Its sign-off will again count 4.805 mW for every copy.

The chip's own logic of 1.4 was not estimated here, and no sign-off check
measures the copies one by one. ``make power-lanes-activity`` writes the
SAIF file (its simulator option is in tools/activity.mk), and it gave the
same file byte for byte as the run above. The simulation is zero-delay, as
sign-off's activity run is, so neither counts glitches.

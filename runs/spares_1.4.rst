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

Wiring left on _17572_
----------------------

In release 1.4 the nand2 ``_34168_`` drove the D input of
``u_core.u_regs.irq`` through net ``_17572_``. Release 1.5 drives that
input from ``spare_00_nand3_1_0`` (net ``eco_net_17707``), which takes the
same two inputs and the CLIPPED term, and leaves ``_34168_`` in place with
no load. The route plan trims ``_17572_`` back from the lost pin. It removed
the 1.68 um Metal2 jog at the flop's D pin with its Via1 and Via2, but it
keeps every line that ends on a via of a frozen layer, so the rest of the
net stays as 1.4 drew it and now ends open in Metal3 above the flop. The
route's wiring report (3_5_final_wiring.rpt) lists it as eight dead ends,
and the final route stage only counts dead ends on touched nets (9 in all).
The ninth is a 0.96 um Metal3 end of
``u_core.u_symsync.offset_sum_next[1]`` at (401.76, 1082.76), left where
the scan input of ``u_core.u_rx_fifo.wr_gray[2]`` moved to the new flop.

.. list-table:: _17572_ in release 1.5 (build/doune_fbc3_eco/final.def, SHA-256 ceebf6786e6b, coordinates in um)
   :header-rows: 1

   * - Part
     - From
     - To
     - Length (um)
     - Layer frozen in 1.5
   * - Via1_XY on _34168_ Y
     - (651.84, 1153.74)
     -
     -
     - no
   * - Metal2
     - (651.84, 1153.74)
     - (651.84, 1152.06)
     - 1.68
     - no
   * - Via2_YX
     - (651.84, 1152.06)
     -
     -
     - no
   * - Metal3
     - (651.84, 1152.06)
     - (661.92, 1152.06)
     - 10.08
     - no
   * - Via3_XY
     - (661.92, 1152.06)
     -
     -
     - yes
   * - Metal4
     - (661.92, 1152.06)
     - (661.92, 1111.32)
     - 40.74
     - yes
   * - Via3_XY
     - (661.92, 1111.32)
     -
     -
     - yes
   * - Metal3, open end
     - (661.92, 1111.32)
     - (687.84, 1111.32)
     - 25.92
     - no
   * - Whole net
     -
     -
     - 78.42 (80.10 in 1.4)
     -

The driver sits in the register block at (650.88, 1152.90), beside
``rebuffer7635``. The Metal4 runs south along x = 661.92 over the register
block's logic (``_25500_``, ``_25503_``, ``_25504_``, ``_31248_``,
``rebuffer3901``, ``rebuffer9971`` and the clock buffer
``clkbuf_2_1__f__00683_``). The open end lies over ``rebuffer12603`` at
(686.40, 1111.32), 1.68 um north of the irq flop's D pin (the flop is
placed at (685.44, 1107.54)), and ``eco_net_17707`` crosses under it on
Metal2 at x = 687.36 with no via between them. The flow's extraction gives
the net 10.4 fF of wire in 1.5, against 10.8 fF in 1.4.

Via3 and Metal4 are frozen in release 1.5, so the two Via3 and the 40.74 um
of Metal4 cannot be removed. Each Via3 also needs its Metal3 landing below
it. Within the ECO's layers two cuts would be possible:

* The open Metal3 end could be cut back to the landing of the lower Via3.
  That removes 25.9 um of the 78.4 um, about a third of the load on
  ``_34168_``, and changes Metal3 and its fill near the cut alone.
  ``_17572_`` is already among the 137 rerouted nets, so no target of the
  ECO would move.
* The Via1, the Metal2, the Via2 and the upper Metal3 could go as well, down
  to the landing of the upper Via3. The driver is then cut off, and the
  two Via3 with the Metal4 and both landings become metal that no cell
  drives, a net without pins in the DEF that floats beside the register
  block's wires.

We keep the wiring as it is. It is driven, so it does not float, and it
reaches no gate, so it carries no antenna ratio. The inputs of ``_34168_``
come from ``_34166_`` and ``_34167_``, which combine bits 0 to 3 of
IRQ_PENDING and IRQ_ENABLE, so the stub switches only when those registers
change and its 10 fF costs no measurable power. Cutting off the driver
would gain nothing and would leave 40.74 um of metal floating.

Sign-off's LVS and antenna checks on release 1.5's layout find nothing on
it (``signoff run signoff/doune_fbc3_eco.toml -j 3 --only lvs,antenna --out
build/findings_eco3_signoff``, 7.9 minutes, on the DEF and GDS of release
1.5, SHA-256 ceebf6786e6b and 663d11c61134):

::

  PASS  antenna      1 of 1 items passed, 21 s
  PASS  lvs          25 of 25 items passed, 472 s
  SIGNOFF PARTIAL doune_fbc3_eco (not signed off): 2 passed; not run: ...

LVS compared 80,172 instances, 28,304 nets and 40 ports with 0 opens and 0
shorts, because the stub joins only the output of ``_34168_`` in the GDS as
in the netlist. The antenna check found 0 nets that break a rule.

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
(``u_upper_gate``, in front of the 48 flops of upper_i and upper_q) never
closes. The specification put that at about 0.18 mW.

We price each copy with our own layout power estimate.
``make power-lanes-activity`` runs the chip's workload bench (test=workload,
seed 1, CLK at 8.5 ns) on the chip's patched RTL with fbc_lane_lp's routed
netlist (build/fbc_lane_lp/final.v) in every copy, and the simulator writes
the net activity of u_core as a SAIF file. ``make power-lanes`` then takes
each copy's nets from that file and prices them on the lane's routed layout
(build/fbc_lane_lp/final.odb) with sign-off's typical parasitics. Both ran
after a whole sign-off run of the lane (``signoff run
signoff/fbc_lane_lp.toml -j 3``, 10.4 minutes, SIGNOFF PASS with 30 checks
passed and 4.805 mW), on the lane of the release build (final.def MD5
51c0753c). The bench passed with the lines of the sign-off runs (echo power
9,023 to 760, 5.882 MSps).

The estimate and sign-off differ in how they price a flop. With sign-off's
own activity file for lane 0 (``make power-estimate POWER_LEVEL=fbc_lane_lp
POWER_STAGE=final`` with the same parasitics) the estimate reads 4.263 mW,
exactly as with lane 0's nets from the SAIF file, so the measured ratio of
the estimate to the lane's sign-off figure is 4.263 / 4.805 = 0.887. Group
by group against sign-off's report, the estimate gives the flops 0.525 mW
less (1.152 against 1.677 mW) and the other groups within 0.02 mW.

::

    lane 0
    ESTIMATE pins 25165 annotated 25165 of 7268 in the activity file
    Sequential           1.0158e-03 1.3506e-04 6.6886e-07 1.1516e-03  27.0%
    Clock                2.8987e-04 3.3518e-04 8.1469e-08 6.2513e-04  14.7%
    Total                2.6085e-03 1.6530e-03 1.5525e-06 4.2630e-03 100.0%
    lane 2
    ESTIMATE pins 25165 annotated 25165 of 7268 in the activity file
    Sequential           1.1217e-03 1.3179e-04 6.6688e-07 1.2542e-03  28.4%
    Clock                3.2439e-04 3.7689e-04 8.1114e-08 7.0136e-04  15.9%
    Total                2.7407e-03 1.6760e-03 1.5501e-06 4.4182e-03 100.0%

.. list-table:: fbc_lane_lp on the workload, each copy with its own activity (make power-lanes, mW)
   :header-rows: 1

   * - Copy
     - Layout estimate
     - Against lane 0
     - Scaled by 1 / 0.887
     - Cause
   * - u_core.g_lane[0].u_lane
     - 4.263
     - 0
     - 4.805
     - The activity of the lane's sign-off run.
   * - u_core.g_lane[1].u_lane
     - 4.263
     - +0.000
     - 4.805
     - Other samples and taps, with the same schedule and gates.
   * - u_core.g_lane[2].u_lane
     - 4.418
     - +0.155
     - 4.980
     - The sum input gate stays open.
   * - three copies
     - 12.944
     -
     - 14.590
     - Sign-off counts 14.415.

In the SAIF file the gated clock of lane 2's sum input registers toggles
419,037 times in the run, as often as CLK, against 18,468 times in lane 0.
Against lane 0 the estimate puts lane 2's flops 0.103 mW higher and its
clock buffers (the root and six leaves behind the gate) 0.076 mW higher,
while the constant zero sums take 0.024 mW off its logic. Scaled by the
whole ratio, lane 2 draws about 0.175 mW more than sign-off counts for it.
Because the estimate prices flops at 0.687 of sign-off's figure, and most
of lane 2's extra is flop power, scaling each group by its own ratio gives
about 0.20 mW (5.007 mW for lane 2). Either way the figure agrees with the
specification's 0.18 mW, and lane 2 stays well under the lane's goal of
6.7 mW. Release 1.4's doune_fbc3 therefore draws about 29.1 mW on the
workload rather than sign-off's 28.95 mW, against the goal of 38.0 mW.

The same two targets with ``POWER_CHIP=doune_fbc3_eco`` run release 1.5's
sources and give the same three figures to the fourth digit, since CLIPPED
changes nothing in the lanes. Release 1.4's sources are release 1.3's and
place the same lane layout, so the figures hold for 1.3 as well. The
sign-off runs of 1.4 and 1.5 count 4.805 mW for every copy. The chip's own logic was not
estimated here, and no sign-off check measures the copies one by one. The
simulation is zero-delay, as sign-off's activity run is, so neither counts
glitches.

The targets take the chip as ``POWER_CHIP`` (doune_fbc3 unless given), read
its RTL list from designs/ and its lane count from its patched package, and
write to build/power/CHIP/. On doune_fbc3 they give the same SAIF file byte
for byte and the same three reports as before that change. A wrong chip
(doune_fbc, which has no patched sources) and a lane count one too high
(lane 3 of doune_fbc3, which the SAIF file lacks) both stop with an error.
``make power-lanes-activity power-lanes POWER_CHIP=doune_fbc4`` has not been
run on committed sources of the four-lane derivative. It ran through on a
copy of the work tree with the derivative's bench patch and four-lane cases
not yet committed (BENCH PASS, four copies priced), so its figures belong
to the derivative's own record.

Layout of doune_fbc10
=====================

This record covers the layout of the 10 MHz part from its patched netlist
(build/doune_fbc10/1_synth.v of 06:42, 21,283 cells without the lanes) to
its sign-off: the floorplan trial of the two macro arrangements, the band
split that the estimator needed, the route settings, and the sign-off runs.
Every stage ran with THREADS=4 and the lane's views and GDS of 06:59
(build/fbc_lane10, the lane with spare padding fill), which did not change
while this work ran.

Floorplan trial
---------------

Both arrangements of the specification (section Floorplan at 10 MHz) were
placed from the same netlist in their own folders, with the core of the
sizing (1,821.96 um, 52.0% flat): make fbc10-trial into build/doune_fbc10
(south) and into build/doune_fbc10_north with
FBC10_MACRO_PLAN=flow/doune_fbc10/arrange_north.tcl. The slack figures are
flow/doune_fbc4/trial_figures.tcl on the placed database (slow corner,
placement parasitics). The wire figures are the first segment of each bit up
to its first repeater or branch, so they compare the trials and are not whole
bus lengths. Overflow and wire length are the place stage's global route.
Since both trials met at the clock tree, both were also routed
(make fbc10-route, with the route settings of that time, that is the setup
margin of 0.6 ns and nothing else), and the routed figures are the route
stage's own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - south
     - north
   * - Estimator / symbol timing band (um)
     - 74.7 / 80.8
     - 74.7 / 80.8
   * - WNS at placement, chip (ns)
     - -0.442 (symbol timing, product_q)
     - -0.050 (estimator)
   * - TNS at placement (ns)
     - -1.69
     - -0.05
   * - Cancel path, estimator, symbol timing (ns)
     - +0.899, +0.029, -0.442
     - +0.918, -0.050, +0.510
   * - Sum cascade, coefficient bus, transmit side (ns)
     - +6.157, +5.909, +6.422
     - +6.364, +6.064, +6.198
   * - Wire: transmit sample, coefficient read, transmit FIFO read (um)
     - 651, 12,151, 20,803
     - 3,115, 21,865, 17,131
   * - Place stage global route: overflow, wire length
     - 663 edges, 2,913,379 um
     - 740 edges, 2,995,581 um
   * - Farthest register from an idle spare flop (um)
     - 247.9
     - 237.4
   * - WNS, hold after the clock tree (ns)
     - +1.06, +0.10
     - +1.27, +0.10
   * - Route: global route WNS before repair (ns)
     - -4.40
     - -0.30
   * - Route: WNS, TNS, hold after extraction (ns)
     - -1.12, -3.09, +0.08
     - +0.10, 0.00, +0.04
   * - Route: faults, wire length
     - 0, 3,054,679 um
     - 0, 3,018,902 um

Every SRAM read register stood within 18 um of its pins and every TX_D
launch register within 78.1 um of its pad in both. The south arrangement
has less wire at placement, since t and r reach the capture buffers from
the cancel path a short way, but its estimator lost the route: the global
routes read -4.40 ns before repair and extraction -1.12 ns on the MAC's
products (u_q[7] to high_qq[15]), with two xnor2_1 taking 1.52 and 1.33 ns
on long nets. The north arrangement met after routing, so it is the chip's
(FBC10_MACRO_PLAN defaults to it), and the south one stays for trials.

Route settings
--------------

The first route of the north arrangement, with the setup margin of 0.6 ns
alone, met in the route stage's own extraction, but sign-off's slack and
electrical checks (``signoff run signoff/doune_fbc10.toml --only
slack,electrical --out build/signoff_try/fbc10_quick``) found two misses:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.000613 ns (at least 0), u_core.u_symsync.old_raw_0[12]$_DFF_P_/Q to u_core.u_rx_fifo.entry[2][11]$_DFFE_PP_/SCD
   fail slew/func/slow_1p08V_125C: 12 pins over; worst _29510_/A2 2.746 ns (at most 2.507), _29508_/Y 2.74 ns (at most 2.507)

These are the two misses that the route stage's opt-in settings answer. The
scan hold path is one that only the clock tree stage had repaired in the
scan modes, so the route repeats that repair on the global routes
(CHIP_ROUTE_TEST_HOLD=1). The slew misses sit on a22oi_1 and o21ai_1 nets
of the estimator's MAC whose detailed routes run mostly on Metal3 to Metal5,
where the platform's Metal5 capacitance is about 60% of the extraction's, so
the route takes the fitted layer capacitance (CHIP_ROUTE_LAYER_RC) and a
slew margin (CHIP_ROUTE_SLEW_MARGIN). Each route below restarted from the
same clock tree database (4_cts.odb).

.. list-table::
   :header-rows: 1

   * - Route settings
     - Route stage WNS, TNS (ns)
     - Sign-off setup, hold (ns)
     - Sign-off slew misses
   * - setup margin 0.6 ns only
     - +0.10, 0.00
     - +0.486, -0.0006
     - 12, worst 2.746 ns
   * - with scan hold, layer capacitance, slew margin 10%
     - -0.26, -0.65
     - +0.954, +0.041
     - 2, worst 2.630 ns
   * - slew margin 20%
     - -0.07, -0.13
     - +1.161, +0.025
     - 1, 2.511 ns
   * - slew margin 30%
     - -0.12, -0.39
     - +1.095, +0.060
     - 2, worst 3.091 ns

The remaining misses were all on one kind of net, which the next section
explains, and the chip keeps the 20% margin. The route stage's negative
figures are the TX_D[3:0] paths, which the section on TX_D below covers.

Band split
----------

The arrangement scripts share the height left by the macros evenly between
the two bands. In the north arrangement the estimator band, between the
capture buffers' pins and the accumulator's, held the capture and
accumulator read registers and little else, and the placer put the MAC's
operand registers (u_q, e) under the accumulator's west half, in the hub
column's north end and the accumulator channel. The capture word select in
the band (a22oi_1) then drove them across the accumulator, whose Metal5 is
mostly power grid, and the router went round the accumulator's west end
through the core ring gap, about 800 um for a 130 um hop. Those are
the slew misses of the last three routes above (_29503_ to _29504_ and
_29403_ to _29405_). The global route crosses the accumulator on Metal5 in a
straight line, so repair on it never saw the detour, and a larger slew
margin did not help. arrange_north.tcl now gives the symbol timing band its
least height of one and a half channels (61.9 um) and the estimator band the
rest (93.6 um), close to the 94 um that the specification's estimate of
the core gave each band. The same placement, clock tree and route then ran
with the route settings above. At placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - even bands (74.7 / 80.8 um)
     - estimator band 93.6 um, symbol band 61.9 um
   * - WNS, TNS at placement (ns)
     - -0.050, -0.05
     - +0.485, 0.00
   * - Cancel path, estimator, symbol timing (ns)
     - +0.918, -0.050, +0.510
     - +0.814, +0.723, +0.485
   * - Place stage global route: overflow, wire length
     - 740 edges, 2,995,581 um
     - 332 edges, 2,583,943 um
   * - Farthest register from an idle spare flop (um)
     - 237.4
     - 266.1

The bus plan's channels follow the arrangement by role, so they took the
new band heights without change.

Sign-off of the work build
--------------------------

The work build (make fbc10-final, build/doune_fbc10) was signed off twice
with ``signoff run signoff/doune_fbc10.toml -j 4``. The first run, started
while the lane's own whole run had not yet been written, failed levels, drc
and lvs on that alone: with no run of its own for the lane's GDS, sign-off
checked the lane flat and found 4,096 metal1_pin_Offgrid markers inside the
kit's 64x64 SRAM within the lanes, and lvs asked for the lane's netlist. It
also failed record, since runs/signoff.csv had no row for the part. Once
build/signoff/fbc_lane10 said PASS on the same lane GDS (SHA-256
28bee731...), the second run, with --record, passed in 24 minutes:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 543 s
   PASS  lvs          27 of 27 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 1362 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_msps=11.765 synth_cells=21252 die_area_um2=6.594e+06 core_area_um2=3.3189e+06
            cell_area_um2=4.9578e+05 wire_length_um=2.1716e+06 power_mw=57.403 period_ns=8.5
            setup_slack_ns=1.0931 hold_slack_ns=0.071422
   SIGNOFF PASS doune_fbc10: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Worst slack by mode and corner (ns), second whole run
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +1.093
     - +3.892
     - +5.400
     - +0.215
     - +0.130
     - +0.071
   * - shift
     - +5.774
     - +14.961
     - +17.688
     - +0.215
     - +0.130
     - +0.071
   * - capture
     - +5.774
     - +14.961
     - +17.688
     - +0.215
     - +0.130
     - +0.071

.. list-table:: The part's figures, second whole run
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at the chip level (synthesis), all levels
     - 21,252, 56,073
   * - Die, core
     - 2,567.88 um square (6.594 mm2), 1,821.96 um square (3.319 mm2)
   * - Flat utilization at the floorplan (own figure)
     - 51.7%
   * - Workload power (typical corner, lanes included)
     - 57.40 mW
   * - Static IR drop, chip and lane together (own figure)
     - VDD 0.338%, VSS 0.466%
   * - Wire length
     - 2,171,630 um

The own checks (make own-checks-fbc10, after that run) pass: scan shift on
all four chains of 1,936 flops, the reset X check, flat timing with
sign-off's parasitics (func setup +0.491 ns at the slow corner, inside a
lane, and hold +0.071 ns at the fast one), the figures (cancel path 5 to 6
stages, every chip SRAM read register and the TX_D launch registers within
their limits, the farthest register 266.2 um from an idle spare flop in the
chip and 263.3 um in the lane), the bus plan with its 87 buses, the pad list
and the lane's spare access. doc/bus_plan_fbc10.rst is written from this
build with sign-off's parasitics (make bus-plan-doc-fbc10). The bad cases
of the part's own checks (make own-checks-cases-fbc10) each fail on their
own.

TX_D
----

The chip's worst setup path at sign-off is TX_D[3], +1.093 ns at the slow
corner, while TX_D[11:4] keep +4.393 ns, the 4.3 ns that the specification
derived for 24 stages. The flow closes each TX_D delay line to repair by
walking back from its pad, and on bits 3 to 0 the walk stops at the gate
that synthesis made of the RTL's test multiplexer, so the nets from the
launch register through the DDR XOR to that gate stay open. The route
stage's hold repair on the global routes, which times both corners in one
session, put five dlygate4sd3_1 and two inverters there on TX_D[3] (about
3.3 ns at the slow corner), and the like on bits 2 to 0. The route stage's
own extraction then reads TX_D[3:0] at -0.10 to -0.13 ns, while sign-off,
one corner at a time, reads +1.09 ns. Hold on TX_D is +0.394 ns at the fast corner
(TX_D[9]). Nothing in the chip's own files can close those nets, so the
margin stands as measured.

What failed or was not run
--------------------------

* make check-floorplan-fbc10 fails macro_channels with "u_core.g_lane\[0\].u_lane
  to u_core.g_lane\[1\].u_lane -1.0 um". The lanes abut exactly in the DEF
  (y 623,700 and 933,660 nm, lane height 309.96 um), but the check adds the
  height in floats (623.7 + 309.96 = 933.6600000000001) and its gap function
  then reports an overlap, which its allowance for abutting lanes does not
  cover. Every other item of the check passes (utilization 51.7%, core
  square, pad ring and sides, lane stack and pins, macro orientation, chains
  of 1,936 flops, layers).
* The first whole sign-off run failed as described above, before the lane's
  own run existed.
* The flow's own flat timing with its one-corner extraction reads TX_D[3:0]
  at -0.130 ns, which sign-off's parasitics do not show.
* The south arrangement was not taken past its first route, and no
  hand-off views, release run or make signoff from a clean checkout were
  run for this part.

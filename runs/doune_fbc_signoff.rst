Chip sign-off runs
==================

Run 1
-----

The first whole sign-off of the chip ran on the routed database with the
lane's routed views and GDS, in 21.5 minutes with four threads. It passed
28 checks, timing, electrical, power, IR drop, LVS and the gate-level bench
among them, and failed three:

::

  FAIL  routing      5 of 6 items passed, 455 s
          fail top_layer: 36 nets above TopMetal1: CLK on TopMetal2 at 732.000 2039.000 um, ...
  FAIL  drc          3 of 8 items passed, 1070 s
          fail rule/M2Fil.h: 4 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
               for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 800.00) ...
          (M3Fil.h 4, M4Fil.h 3 and M5Fil.h 4 likewise)
          fail rule/NW.b1: 79 of '5.1.NW.b1 : Min. PWell width between NWell regions
               (different net) is 1.8 um' at (985.56, 1757.70) ...
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for doune_fbc

top_layer. The signal ports are the bond pads' pins, which the pad
placement draws on TopMetal2, the layer that carries power alone. The bond
pad stacks every metal from Metal2 up, so the route stage now moves each
signal pin to the same pad's TopMetal1 before global routing.

NW.b1. Every marker is a strip of p-well 1.68 um wide between an SRAM's
edge and the first column of cells beside it (x 789.60 to 791.28 along the
residual SRAM, for example). The SRAMs' n-well reaches their outline, the
rows stopped four sites (1.92 um) from it, and a cell's n-well stands 0.24
um out of its own outline. The rows now stop five sites (2.4 um) from the
SRAMs.

MnFil.h. The four windows that miss 25% lie over the lane stack. The lane's
GDS carries no fill, and the kit's metal fill keeps 1.5 to 2 um between its
squares, so over the lanes it reached only 19.5% on Metal2 (11.5% drawn,
8.0% fill) in the window from 800 to 1,600 um. Metal2 there is short of
room: its free space, 0.42 um clear of metal and at least 1 um wide, is 27%
of the window. A second pass of 1 um squares in the gaps was tried for
run 2 (see below).

record is the project's table of whole runs (runs/signoff.csv), which a run
with --record writes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.881 / +3.663 / +5.263
   * - Setup slack, shift and capture, slow (ns)
     - +2.508
   * - Hold slack, func, fast / typical / slow (ns)
     - +0.042 / +0.122 / +0.231
   * - Hold slack, shift and capture, fast (ns)
     - +0.042
   * - Clock skew, latency (ns)
     - 0.594, 1.964
   * - Port skew (ns)
     - 0.483
   * - Router violations, antenna violations
     - 0, 0
   * - DRC markers
     - 94 (79 NW.b1, 15 MnFil.h)
   * - IR drop, worst rail
     - 0.71% (8.5 mV) against 2.0%
   * - Power (mW)
     - 34.3, of which SRAMs 16.1 and pads 4.6
   * - Cell area, utilization
     - 445,564 um2, 70.9% (sign-off's count, lanes by outline)
   * - Wire length, vias
     - 1,493,306 um, 202,817
   * - Global density, Activ / GatPoly / Metal1 to Metal5
     - 35.8 / 16.0 / 42.2, 36.3, 44.6, 45.5, 44.7 %

Run 2
-----

Run 2 took 20.7 minutes and was written to runs/signoff.csv with --record.
The pin move and the wider row halos held: routing passed 6 of 6 items and
no NW.b1 marker was left. Setup repair at global route now aims 0.3 ns above
zero, since run 1's flow read the symbol-timing multiplier paths 0.3 ns
worse after extraction than on the global routes (r_hold_i to low_ii, about
45 cells, +0.01 ns in the flow's own extraction before the change).

Two faults of our own failed drc and lvs:

::

  fail gds/wires: 154775 shapes of the database are missing from the GDS: Metal5 at (1037.04, 496.02), ...
  fail gds/cells: 13569 cells differ between the GDS and the database: sg13g2_nor4_2 has no layout in the GDS, ...
  fail rule/metal5_filler_Offgrid: 27604 of '3.1 metal5_filler_Offgrid: metal5_filler layer is Offgrid ...'
  fail rule/M2Fil.h: 3 of '5.18. M2Fil.h: ...' at (800.00, 800.00), (800.00, 1200.00), (1200.00, 1200.00)
  fail rule/M3Fil.h: 2 of '5.18. M3Fil.h: ...' at (800.00, 800.00), (800.00, 1200.00)

The GDS was merged from the DEF of the route before the new setup margin.
Make saw no change in final.def, which the route stage writes but no rule
of its own makes, so the merge now depends on final.odb. The gap fill put
its squares wherever each gap suited them, off the 5 nm grid, and still left
three Metal2 windows and two Metal3 windows under 25%. We dropped that pass.
M4Fil.h and M5Fil.h passed with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.881 / +3.663 / +5.263
     - +0.387 / +3.479 / +5.255
   * - Setup slack, shift and capture, slow (ns)
     - +2.508
     - +2.673
   * - Hold slack, func, fast / typical / slow (ns)
     - +0.042 / +0.122 / +0.231
     - +0.079 / +0.153 / +0.244
   * - Hold slack, shift and capture, fast (ns)
     - +0.042
     - +0.079
   * - Clock skew, latency, port skew (ns)
     - 0.594, 1.964, 0.483
     - 0.593, 2.003, 0.497
   * - IR drop, worst rail
     - 0.71% (8.5 mV)
     - 0.71% (8.6 mV)
   * - Power (mW)
     - 34.3
     - 34.5
   * - Cell area (um2), utilization
     - 445,564, 70.9%
     - 482,948, 72.8%
   * - Wire length (um), vias
     - 1,493,306, 202,817
     - 1,468,347, 217,049

Run 3
-----

Run 3 is the final database, with the GDS merged from the current DEF and
without the gap fill, again written with --record. Routing, the wells and
the front-end and back-end rule tables came out clean, apart from the
Pad.fR markers of the kit's bond pad against its pad cell, which sign-off
notes and does not count. The 800 um metal windows over the lane stack
stay under 25%, as in run 1, and are listed in signoff/pending until the
lane's GDS carries fill of its own. Run 3's remaining figures are in
runs/signoff.csv.

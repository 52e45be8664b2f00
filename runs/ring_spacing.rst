Core ring spacing and releases 1.14 to 1.17
===========================================

Releases 1.0 to 1.13 draw the core ring's VDD and VSS rings 12 um wide and
4.0 um apart on TopMetal1 and TopMetal2. The ring's north and south sides are
on TopMetal2 and run the core's whole width, so the two rings run side by
side for well over 50 um, and the kit's rule TM2.bR asks for 5.0 um there (at
least 5.0 um beside a TopMetal2 line wider than 5.0 um where the parallel run
is more than 50.0 um). The sign-off command's DRC passed every one of these
chips. This record gives the check that finds the miss, the fix and the runs
of the revised parts (specification, section Parts revised for the core
ring's spacing).

Why the sign-off DRC passes the ring
------------------------------------

The kit's deck takes the parts of TopMetal2 wider than 5.0 um (TopMetal2
shrunk by 2.5 um and grown back) and measures the space from TopMetal2 to
them. Both rings are wide, so each is in both inputs, and the measurement
from the VSS ring to the VDD ring's wide copy is shielded by the VDD ring's
own edge, which lies on that copy's edge. The same measurement made through
KLayout's Python module on doune_fbc's GDS gave no marker with shielding on
and the two ring sides with shielding off. The kit's own runner, run_drc.py
with the topmetal2 table and recommended rules on, gave no violation in flat
and in deep mode on the TopMetal1, TopMetal2 and inductor layers of the same
GDS.

The own check, scripts/wide_space.py (make wide-space, one of each chip's own
checks), makes the measurement without shielding, outside inductor markers,
with the rule's three values read from the kit's rule table. Each place is
found from both of its sides and counted once. Its cases
(tests/cases/wide_space_bad/make_cases.py, make wide-space-bad, a step of the
test command) gave the status that each expects: 1 for two 12 um lines 4 um
apart over 300 um, for a run of 51 um and for a 6 um line 4 um from a 2 um
one; 0 for 5 um, for a run of exactly 50 um, for two lines of exactly 5.0 um
and under an inductor marker; 2 for a layout without TopMetal2.

The miss in the released layouts
--------------------------------

make signoff of 85b905d, with the own check added and nothing else changed,
rebuilt the four chips. Every sign-off run passed (31 passed at each chip,
30 at each lane) with the recorded figures of releases 1.10 to 1.13, and the
own check failed on each chip, every other own check and the floorplan checks
passing:

.. list-table::
   :header-rows: 1

   * - Chip (release)
     - Places
     - Space and run
     - Centres (um)
   * - doune_fbc (1.13)
     - 2
     - 4.00 um over 1,440.24 um
     - (1072.08, 350.44), (1072.08, 1789.04)
   * - doune_fbc3 (1.12)
     - 2
     - 4.00 um over 1,546.32 um
     - (1125.12, 350.44), (1125.12, 1894.88)
   * - doune_fbc4 (1.10)
     - 2
     - 4.00 um over 1,659.60 um
     - (1181.76, 350.44), (1181.76, 2008.28)
   * - doune_fbc4_133 (1.11)
     - 2
     - 4.00 um over 1,659.60 um
     - (1181.76, 350.44), (1181.76, 2008.28)

The ring's sizes have not changed since the grid script was first committed
(c8c15ee, before release 1.0), and the metal-only ECOs of releases 1.5 and
1.8 and the functional ECO of release 1.1 left TopMetal2 alone, so the parts of
releases 1.0 to 1.13, and the 10 MHz part's work build of ac44aa7, carry the
same two places. That follows from the scripts; the check was not run on
builds of their commits.

The fix
-------

The first try put the rings 5.0 um apart on both layers. That moved the VDD
ring out by 1 um on both layers, and the TopMetal1 straps, which end at the
TopMetal2 ring's outer edge, grew by 1 um at each end. doune_fbc and
doune_fbc3 placed as before, but doune_fbc4 and doune_fbc4_133 placed
differently. doune_fbc4 then signed off with setup +0.125 ns and hold
+0.015 ns against release 1.10's +1.215 ns and +0.085 ns, failing only the
record check, and its bus plan missed three rows (u_symsync.residual_add and
the window SRAM's inputs with 85% and 82% of their long run on the planned
layers, and u_rx_fifo.rd_index with 8 repeaters outside 10 to 40 um). That
try was stopped there.

The ring now keeps the outer edges of both rings where they were and takes
the 1 um from the TopMetal2 sides' width (flow/chip/pdn.tcl): on TopMetal2
the rings are 11 um wide, 5.0 um apart and 7 um from the core; on
TopMetal1, which has no such rule, they stay 12 um wide, 4.0 um apart and
6 um from the core. With that the pdn stage's DEF of doune_fbc4 differed
from 85b905d's only in TopMetal2 and TopVia2 shapes, and so did its placed
DEF, line for line. After routing, the final DEFs of the four chips differ
from those of 85b905d's build in 728 (doune_fbc), 736 (doune_fbc3) and 752
(doune_fbc4, doune_fbc4_133) lines, every one of them a TopMetal2 shape or
a TopMetal1 to TopMetal2 via: the ring's TopMetal2 sides, the via arrays on
them (five rows instead of six), the VDD pad links' ends and the VSS pad
links' TopVia2 on the north side.

Work build
----------

In the work build, after the lanes' sign-off runs of 85b905d's build (the
lanes did not change), each chip was routed again and signed off, with the
late update runs on doune_fbc4's netlist, the own checks and the floorplan
checks:

.. list-table::
   :header-rows: 1

   * - Chip
     - Sign-off
     - Setup, hold (ns)
     - Power (mW)
     - IR drop, before and after
     - Own checks
   * - doune_fbc
     - PASS, 31 passed
     - +1.073, +0.077
     - 33.87
     - 0.254%, 0.260%
     - wide space passed; bus plan document differed
   * - doune_fbc3
     - PASS, 31 passed
     - +1.029, +0.050
     - 28.97
     - 0.192%, 0.198%
     - as doune_fbc
   * - doune_fbc4
     - PASS, 31 passed
     - +1.215, +0.085
     - 35.20
     - 0.311%, 0.319%
     - as doune_fbc; late update runs passed
   * - doune_fbc4_133
     - PASS, 31 passed
     - +0.336 at 7.50 ns, +0.053
     - 36.52
     - 0.275%, 0.283%
     - as doune_fbc

Each bus plan document differed from the one written from the routed chip in
the DEF's hash and, on doune_fbc, doune_fbc4 and doune_fbc4_133, in a few
slacks, by 1 to 3 ps: sign-off's extraction sees the ring's TopMetal2 over
the TopMetal1 and Metal5 wires along the north and south edges. The four
documents were written again (make bus-plan-doc, bus-plan-doc-fbc3,
bus-plan-doc-fbc4, bus-plan-doc-fbc4-133).

Clean run and releases
----------------------

make signoff SIGNOFF_ARGS=--record from a clean checkout of 6bf227f, with
the locked files beside it, passed every level and every own and floorplan
check in 49.6 minutes, with the figures of the work build, and each routed
DEF byte for byte that of the work build. The wide-space check passed on
the four chips (118 TopMetal2 polygons on doune_fbc, 121 on doune_fbc3 and
124 on each four-lane chip). make release on that build, in three runs side by side,
gave SIGNOFF PASS for fbc_lane_lp (30 passed), doune_fbc4 and doune_fbc3 (31
each), fbc_lane_133 (30), doune_fbc4_133 (31), fbc_lane (30) and doune_fbc
(31), the lock and record checks among them (runs/release_1.14_to_1.17.txt). The releases are in
runs/releases.rst.

Not checked
-----------

The kit's deck measures M1.e, M1.f, Mn.e and Mn.f (space beside wide Metal1
to Metal5 lines) the same way as TM2.bR, so it may miss those rules between
two wide lines too. No own check covers them. A measurement without
shielding on doune_fbc's Metal1, in KLayout's Python module, had not
finished after 40 minutes and was stopped, and Metal2 to Metal5 were not
measured.

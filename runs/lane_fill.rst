Metal fill inside the lane
==========================

The chip's third whole sign-off run failed drc on the kit's local coverage
rule alone:

::

  fail rule/M2Fil.h: 4 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
       for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 800.00) ...
  (M3Fil.h 4, M4Fil.h 3 and M5Fil.h 4 likewise)

Every failing window lies over the lane stack. The chip's metal fill treats
the lanes as placed blocks and cannot put shapes inside them, and the lanes
carried no fill of their own, so the window from 800 to 1,600 um read 19.5%
on Metal2 (11.5% drawn, 8.0% fill). A second fill pass at the chip, with
1 um squares in the gaps, reached only about 24% and put its squares off the
5 nm grid, so it was dropped.

The lane now fills Metal2 to Metal5 itself after detailed routing, with
shapes of 2 to 5 um, 0.7 um apart and 0.5 um from drawn metal, inside the
kit's filler rules (at least 2 um wide, at most 5, 0.6 um apart and 0.42 um
from metal). The lane's GDS keeps the fill cell that the DEF reader makes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill added over the lane
   * - Metal2
     - 21.7%
   * - Metal3
     - 20.9%
   * - Metal4
     - 38.8%
   * - Metal5
     - 39.2%

With the fill, the lane's drc and lvs pass again (both levels' whole runs
are in runs/runs.rst). Make had also kept the lane's old GDS after the
routed database changed, because the DEF that the GDS read has no rule of
its own; the GDS and the picture now follow the routed database.

The clean run of make signoff then left two windows failing on Metal2 and
Metal3, centred at (800, 800) and (800, 1200) um, over the chip's west
column rather than the lanes. The chip's core now gets the same fill shapes
after its detailed route, and its GDS keeps them (the GDS script had emptied
the DEF's fill cell, as the lane's had). The next whole run of the chip
passed 29 checks and left one window on Metal2 at 24.7% by our own count.

.. list-table::
   :header-rows: 1

   * - Window centre (um)
     - Metal2 before
     - Metal2 after
     - Metal3 before
     - Metal3 after
   * - (800, 800)
     - under 25% (sign-off)
     - 27.1%
     - under 25% (sign-off)
     - 28.8%
   * - (800, 1200)
     - 19.6%
     - 24.7%
     - 21.0%
     - 26.8%

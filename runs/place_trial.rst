Trial placements of both levels
===============================

These runs took the first full RTL through synthesis and global placement of
both levels, to find the long paths while fixing them in the RTL was cheap.
Timing is at the slow corner with 5% OCV and 0.255 ns setup uncertainty, with
ideal clocks and estimated parasitics.

Lane
----

The first lane placement missed by 0.74 ns on accumulate_first to
accum_i[33], 42 cells: the 34-bit accumulate and its first-sample select in
one cycle, after every flop had been swapped for its larger scan twin (about
0.2 ns a path). Synthesis now times with a late derate of 1.10 on top of the
constraints' 5%, so that it sizes the logic for the scan flops it does not yet
see. The next placement met with 0.01 ns to spare, for 0.2% more area.

Chip
----

The first chip placement (three lanes) missed by 2.42 ns:

::

  Startpoint: u_core.u_estimator.u_i[2]$_DFFE_PP_
  Endpoint: u_core.u_estimator.product_i[25]$_DFF_P_
  ...
                                 10.34   data arrival time
                                 -2.42   slack (VIOLATED)

The estimator formed both 13x13 products of e * conj(u) and their sum in one
cycle, which synthesis had estimated at +0.07 ns. The four partial products
now have a stage of their own, and the accumulator read and write move one
stage later, still on alternate cycles. The next placement missed by 0.55 ns
on symbol timing's r_hold_q to cross_qq, a whole 16x16 product behind a
fan-out of 32 on the residual operand. Each 16x16 product is now two 16x8
halves summed with the pair in the next stage.

The same placement had removed all 336 TX_D delay cells as buffering, which
would have broken the TX_D hold window. The delay cells, the clock
multiplexers and the reset bypasses are now dont-touch in every chip stage.

After the first synthesis the lane count went from three to two (the
specification, section Lane count and size), which shrank the core and moved
the lane stack to x = 375 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - chip placement 1
     - 3
     - -2.42
     - -163 (with scan-entry paths)
     - estimator u_i to product_i
   * - chip placement 2
     - 2
     - -0.55
     - -0.55
     - symbol timing r_hold_q to cross_qq
   * - chip placement 3
     - 2
     - +0.43
     - 0
     - met
   * - lane placement 1
     - 
     - -0.74
     - 
     - accumulate_first to accum_i
   * - lane placement 2
     - 
     - +0.01
     - 0
     - met

Not checked here: hold, clock trees and routed parasitics, which the later
runs cover. The RX_D to scan-entry paths (-33.6 ns in placement 1) were a
constraint gap, since RX_D changes 40 ns after RX_CLK and no one-period
crossing bound can hold them. They now keep a 50 ns bound in func mode.

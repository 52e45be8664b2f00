Lane clock tree: the SRAM on the register tree
===============================================

The first clock tree of the lane gave the SRAM a leaf buffer of its own
(clkbuf_leaf_0_clk, one sink). The tree builder balanced that branch with
the macro's insertion delay, so the SRAM's clock pin arrived ahead of the
registers and the tree's skew doubled:

::

  [INFO CTS-0901]  Latency 696.3 - 851.8 ps, skew 155.5 ps, largest slew at a register 91.0 ps
  [INFO RSZ-0046] Found 190 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 247 hold buffers.

After routing, at the slow corner, A_CLK arrived at 0.67 ns and the read
registers (word) at 0.74 ns, and the write data register req_wdata[40] at
0.75 ns. The SRAM's 1.02 ns hold on its data inputs then had to cover that
0.08 ns as well, in buffers.

Building the tree with the insertion delays ignored was tried once and
dropped. It no longer balanced the branches behind the two clock gates
(skew 999.8 ps, 385 hold buffers).

The fix takes the SRAM's clock pin off the net before the tree is built and
connects it afterwards to the leaf that clocks most of its read registers,
among the leaves with room under the fan-out limit of 8. The tree then
serves registers only, and the SRAM shares an arrival with five of its read
registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - SRAM on its own branch
     - SRAM on a register leaf
   * - Tree latency (ps)
     - 696 to 852
     - 653 to 733
   * - Tree skew (ps)
     - 155.5
     - 80.4
   * - Hold buffers after the tree
     - 247
     - 230
   * - Routed WNS, slow (ns)
     - +0.80
     - +0.92
   * - Routed worst hold, fast (ns)
     - +0.06
     - +0.06
   * - SRAM read path slack, slow (ns)
     - +2.51
     - +2.11 (at the tree)

Both columns are before the port buffers were added, from the same
placement, with the flow's own extraction. In the final database, with port
buffers, the SRAM's clock arrives at 0.87 ns (slow, late) against 0.74 ns
at req_wdata, and its read path keeps 2.28 ns. Note that the SRAM is now
clocked a little after its read registers, which the 64x64 read can afford.

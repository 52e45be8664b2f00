Chip clock tree: SRAM clocks and the TX_D delay lines
=====================================================

Two things went wrong in the first chip runs through the clock tree and
routing. Both were fixed in the flow, not in the settings.

SRAMs clocked from the root
---------------------------

The first tree hung each SRAM on the leaf net that clocks most of its output
registers. That works for the capture buffers and the accumulator, but the
output registers of the residual and product-window SRAMs all sit behind the
clock gates of symbol timing, so the script found no ungated leaf and left
both SRAMs on the root net:

::

  u_core.u_symsync.u_residual.u_macro: output registers on gated or other clocks, clocked from the root
  [INFO CTS-0901]  Latency 1196.1 - 2060.0 ps, skew 863.9 ps, largest slew at a register 83.5 ps

  Clock clk
     2.49 source latency u_core.u_symsync.r_hold_q[3]$_DFF_P_/CLK ^
    -0.56 target latency u_core.u_symsync.u_residual.u_macro/A_CLK ^

The residual SRAM was clocked about 1.9 ns ahead of its registers, and hold
repair paid for it with 310 buffers at the SRAM inputs (-0.85 ns before
repair). We now choose the leaf by arrival instead. Every ungated leaf of
the SRAM's old clock net is timed after the tree is built, and the SRAM
joins the nearest one that arrives between 0.05 ns before and 0.15 ns after
the latest of its output registers and drives fewer than eight loads.

Delay lines repaired against a mixed clock
------------------------------------------

With the SRAMs fixed, the routed chip met timing in func mode but missed
setup on TX_D in both scan modes at the slow corner:

::

  TX_D[9] (output)                       29.74   31.61   -1.86 (VIOLATED)
     1    0.00    0.06    0.71   24.95 v hold16422/X (sg13g2_dlygate4sd3_1)
     ...
     1    0.05    0.27    0.85   27.07 v hold16425/X (sg13g2_dlygate4sd3_1)

Hold repair at global route had added delay cells behind the TX_D delay
lines, and after we closed those nets it added six in front of the DDR
encoding (out_r to the XOR) instead. The TX_D hold check is against
tx_clk, which is generated on the TX_CLK port. With two corners loaded in
one session its latency mixes them, so the flow saw hold misses that a
session with the fast corner alone does not. From the tree on, every net
from the TX_D and TX_CLK output registers through the encoding and the
delay cells to the pad is now dont-touch (fix_delay_lines in the loader).
Hold on TX_D was then checked in a session with the fast corner alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Leaf by arrival
     - Delay lines closed
   * - SRAM clock against its output registers, residual (ns)
     - 1.9 early
     - 0.04 early
     - 0.01 early
   * - Hold buffers after the tree
     - 310
     - 576
     - 571
   * - Func setup WNS, slow, extracted (ns)
     - +1.19 (placement estimate)
     - +0.75
     - +0.91
   * - Func hold, fast alone (ns)
     -
     - +0.09
     - +0.06
   * - TX_D setup in shift and capture, slow (ns)
     -
     - -1.86
     - +0.65
   * - TX_D hold to tx_clk, fast alone (ns)
     -
     - not run
     - +1.69

The hold-buffer count rose with the SRAMs on their proper leaves, because
the SRAMs now see their real hold requirement (up to 1.08 ns on the data
inputs) against registers at the same arrival. The figures of the last
two columns are the flow's own extraction, one corner a session. The lanes'
clock pins arrive about 0.65 ns before the median of the top's registers at
the slow corner, and the lanes' own tree (0.49 to 0.60 ns in their slow
view) brings their registers to within about 0.1 ns of the top's.

Not checked here: the skew that sign-off measures at the port registers,
which its own run reports.

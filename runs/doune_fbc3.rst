Three-lane derivative doune_fbc3
================================

doune_fbc3 is release 1.1's chip at three lanes, built from its patched RTL
through the whole flow (specification, section Three-lane derivative). This
record covers the floorplan trials, the first full layout and its sign-off
run, the fixes that followed and the layout that was released. Figures marked
work build come from the work build of the commits named; the clean run's
figures are in the section Clean run.

Synthesis and size
------------------

The first synthesis of the patched copy, with doune_fbc's script and
settings, gave 22,418 cells at the chip level (3,200 registers). With three
lanes of 5,628 cells the sizing script asked for a core of 1,504.44 um and a
die of 2,250.36 um square, 5,064,120 um2 against the goal of 5,150,000 um2.
The bench, coverage and mutant checks passed on these sources at the first
run (verification plan, section Three-lane derivative bench).

Floorplan trials
----------------

The stack of three lanes leaves 241.7 um of the core's height for the two
logic bands. Each trial ran the chip's stages through global placement
(about 15 s) and was judged by the slow-corner slack with OCV and
uncertainty, the global route's overflow and the placement picture. The
global route at placement still holds the placer's virtual repair buffers,
some of them over the lanes, so its overflow reads high.

.. list-table::
   :header-rows: 1

   * - Trial
     - Arrangement
     - Symbol / estimator band (um)
     - WNS at placement (ns)
     - Overflow (gcell edges)
   * - 1
     - window beside the residual SRAM, least symbol band
     - 60.4 / 179.8
     - -4.47
     - 837
   * - A
     - as 1, bands about even
     - 124.6 / 115.6
     - -0.21
     - 402
   * - B
     - as 1, symbol band larger
     - 143.5 / 96.7
     - -0.39
     - 1,075
   * - C
     - window at the east edge, bands about even
     - 124.6 / 115.6
     - -4.45
     - 1,956
   * - D
     - window at the east edge, symbol band larger
     - 162.4 / 77.8
     - -1.29
     - 685

Trial 1's worst path ran from symbol timing's best_metric to its greater
flag through 40 levels and a string of 16-drive repair buffers. The picture
and the register positions showed why: with a 60 um band under the window,
the placer put the metric's sums and magnitudes east of the window and the
peak search in the hub, so the comparison spanned about 1,000 um. With the
window at the east edge (C and D) the sums stay east and the search west,
which is worse. The window therefore stays beside the residual SRAM and the
bands share the height evenly (A). The arrangement committed computes that
share from the macros (symbol band 120.9 um, estimator band 119.4 um).

At placement the transmit FIFO's slots went to the east column beside the
launch registers, so t crosses from the hub to the east past the stack. The
first placement counted 41 nets with pins on both sides of the stack, which
the 41.5 um channel under it carries.

First layout
------------

The first full layout (work build, stack 40 um east of the residual SRAM)
routed with no violation: WNS +0.73 ns and hold +0.06 ns at the route stage.
Its sign-off run passed every check that finished (lvs, drc, ir, grid,
gatesim, crossings, equivalence, electrical, power) except slack::

    FAIL  slack        62 of 66 items passed
      fail hold/shift/fast_1p32V_m40C: -0.087825 ns (at least 0),
        u_core.u_req_sync.sync_stage1$_DFF_PN0_/Q to u_core.u_spi.req_addr[4]$_DFFE_PN0P_/SCD;
        10 of 7059 endpoints miss, by 0.5789 ns in all

The flow repairs hold in the functional mode only. In shift and capture the
SPI registers run on clk behind the SCK multiplexer, later than the request
synchronizer that feeds their scan input, and no stage had timed that path.
doune_fbc met it by margin alone. The own checks showed two more faults:

* The product window was clocked 1.15 ns ahead of its output registers. The
  SRAM clock step hangs each SRAM on the nearest tree net with room that
  arrives early enough, and the leaves beside the window were full, since
  its 64 read registers now stand in front of its pins, so it took a trunk.
  The register clock skew figure failed on it.
* The tightest area at global route (102%) was the corner between the
  residual SRAM and lane 2, the only way from the hub into the symbol-timing
  band below Metal5, and the bus plan showed symbol timing's wires going
  round that SRAM through the core ring's gap (review finding R4-3).

Fixes
-----

* Hold repair in the scan modes: the clock tree stage reads the constraints
  of shift and capture after the functional repair and repairs hold in each
  with the same 0.1 ns margin. It found 49 endpoints in shift and none left
  in capture, and inserted 47 buffers.
* A bound on how far ahead an SRAM is clocked: nets within 0.4 ns of its
  earliest output register and 400 um are tried first. The window went from
  1.15 to 0.18 ns ahead, and the estimator's SRAMs to 0.14 to 0.15 ns. The
  residual SRAM has no such net near it and stays 0.74 ns ahead.
* The gap beside the residual SRAM widened from 40 to 59.5 um, which
  narrows the east column to 77.8 um.
* SRAM clock pins left out of the register clock skew figure. Each SRAM's
  order against its own registers is a figure of its own.

Released layout
---------------

The layout of the flow at 36b3b54 (work build, final DEF SHA-256
006cc5d52905) passed every sign-off check but the record, which a first run
of a design cannot pass (runs/signoff.csv had no row for it)::

    PASS  slack        66 of 66 items passed, 294 s
    PASS  ir           2 of 2 items passed, 672 s
    PASS  drc          3 of 3 items passed, 712 s
    PASS  lvs          25 of 25 items passed, 802 s
    SIGNOFF FAIL doune_fbc3 (not signed off): 30 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Released layout
   * - Stack x from (um)
     - 456.96
     - 476.16
   * - Setup, slow corner, func (ns)
     - +0.73 (route stage)
     - +0.454 (sign-off)
   * - Hold, fast corner, every mode (ns)
     - -0.088 in shift and capture
     - +0.037
   * - Window clocked ahead of its registers (ns)
     - 1.15
     - 0.18
   * - Register clock skew, both levels (ns)
     - 1.18 with the window
     - 0.36
   * - Tightest global route area
     - 102%
     - 106%, same corner
   * - DRC, router violations
     - 0, 0
     - 0, 0

The widened gap did not lower the tightest gcell, which is the residual
SRAM's south-east corner where the wires turn into the gap. It stays a single
gcell with no edge short of tracks, and the detailed route has no violation.

The worst setup path is now symbol timing's multiplier (r_hold_q to
high_qq, +0.454 ns). Release 1.1's tightest path, from u_symsync.sym_pos_next
to u_cancel.t_bank through the recovery and lock-mask terms, has +5.47 ns
here (+0.18 ns on release 1.1's chip, the same session with each chip's
sign-off parasitics), so it no longer limits the chip. The worst hold is
capture A's data input (+0.037 ns, fast corner).

.. list-table::
   :header-rows: 1

   * - Own figure (released layout)
     - Value
   * - Chip SRAM read registers
     - 16.1 to 19.3 um from their pins
   * - Lane SRAM read registers
     - 260.2 um (released lane, stated)
   * - TX_D launch registers
     - at most 78.3 um from their pad's c2p pin
   * - Flat IR drop, both levels
     - 0.310% VDD, 0.352% VSS
   * - Scan chains
     - 1,490, 1,491, 1,491, 1,491 flops, three with a lane segment
   * - Cancel path
     - 5 to 6 register stages
   * - Power on the workload
     - 42.6 mW, 7.5 mW in each lane

Unchecked or open
-----------------

* The residual SRAM is clocked 0.74 ns ahead of its registers, which its
  input hold repair covers (+0.138 ns at the fast corner).
* The kit's extra DRC rules, which the whole run leaves out in a design of
  over 10,000 cells, ran on their own on the released layout (signoff run
  signoff/doune_fbc3_extra.toml --only drc, 16.6 minutes): PASS, 3 of 3
  items, with the 746 markers where a bond pad meets its I/O cell left
  uncounted inside those black boxes, as at doune_fbc.

Clean run
---------

make signoff from a clean checkout at 632a3ba, with an empty build folder,
four threads and SIGNOFF_ARGS=--record, took 67.8 minutes and built every
level. The derivative's routed DEF is the work build's byte for byte
(006cc5d52905), and doune_fbc's and the ECO's are release 1.1's (03a73e39524c
and a700a5c6bc38)::

    SIGNOFF PASS fbc_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS doune_fbc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF OPEN doune_fbc_eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, faults, record
    SIGNOFF PASS doune_fbc3: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    own checks: all passed
    own checks of the ECO: all passed
    own checks of doune_fbc3: all passed

The derivative's own checks on that build, in short::

    PASS  chain_0_shift          201 bits left TX_D[0] exactly 1490 cycles after RX_D[0]
    PASS  func/hold/fast               WNS 0.037 ns
    PASS  clk_skew               5569 registers of both levels from 2.073 to 2.432 ns against a mean of 2.231
    PASS  cancel_path_cycles     5 to 6 register stages from the receive FIFO output to a transmit FIFO slot
    PASS  tx_launch_registers    24 of 24 registers out_f and out_r traced to their TX_D pads, farthest 78.3 um
    PASS  ir_drop_VSS            0.327% at the chip and 0.025% in a lane, 0.352% together (at most 3)
    PASS  document               doc/bus_plan_fbc3.rst is the routed chip's
    PASS  pad_list               doc/pad_list_fbc3.rst is what the DEF gives

The floorplan check of CI, run on the same build's placed DEF, passed all 13
items. The lock printed N/A in that clone, which has no lock beside it, so
make release ran from a checkout of fdc0e78 (the same sources with the
recorded figures) in the project's usual place, on the same build, in 18.8
minutes::

    SIGNOFF PASS fbc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS doune_fbc3: 31 passed; not applicable: frozen, rebuilt, faults

make handoff HANDOFF_CHIP=doune_fbc3 then wrote the derivative's views from
that build (runs/handoff_timing_fbc3.rst). The verdict lines are in
runs/signoff_doune_fbc3.txt and runs/release_1.2.txt.

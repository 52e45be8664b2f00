Doune-FBC integration notes
===========================

Doune-FBC is a complete chip in a 56-lead QFN, so integration means the board
and the repeater's firmware. These notes collect what the board and the
software must do, and what the hand-off views are.

Board
-----

The converter bus keeps the previous part's layout: RX_D and RX_CLK on the
west side, TX_D and TX_CLK on the east side, each side with its own IO supply
pair. TX_D and TX_CLK leave through the same 16 mA pad type, so they stay
matched on the board. The outputs are timed into 10 pF, so a longer trace or
a second load must be checked against the interface specification's TX_D
window (5 to 45 ns after each TX_CLK edge).

CLK must be running whenever RX_CLK is, because the transmit side never waits
for the core. RX_CLK may wander between 170.0 and 188.0 ns.

Every one of the eight core supply pads (VDD, VSS, two of each on the north
and south sides) must be connected, because the static IR-drop budget counts
on all of them.

Bring-up
--------

1. Hold RST_N low with CS_N high and CLK running, then release RST_N with
   CS_N still high. The sck domain relies on CS_N being high while RST_N
   rises.
2. The chip comes out of reset cancelling and adapting with unity gain
   (CTRL 0x0003, GAIN 0x100, STEP 4). Samples are returned from the third
   RX_CLK rising edge after RST_N rises, four periods after their capture.
3. To change settings without a transient, set CTRL.DP_RESET, write GAIN,
   STEP, PEAK_MIN and CTRL, and clear DP_RESET. The taps are cleared and the
   samples restart.
4. LOCK rises once three consecutive symbol ends agree, a little over four
   symbols after a signal appears. Taps move only while locked.

In the model's workload case, STEP 3 brought the echo power from 9,005 to
603 (11.7 dB) within 9,216 samples, the reset value of 4 reached about 5 dB in
the same time (measured at three lanes), and STEP 2 diverged on some seeds.
The right value depends on the echo and the signal level.

Test
----

TEST_MODE high turns every clock to CLK and bypasses the reset
synchronizers. With SCAN_EN high, chains 0 to 3 shift from RX_D[0] to
RX_D[3] into TX_D[0] to TX_D[3] at up to 25 MHz. Each lane is one segment of
one chain.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - GDS with seal ring and fill
     - ``make signoff`` (build/doune_fbc/final.gds)
   * - Netlist, DEF and SPEF of each level
     - ``make signoff`` (build/NAME/final.*, build/signoff/NAME/parasitics/)
   * - Lane abstract and timing views
     - ``make lane`` (build/fbc_lane/views/)
   * - Constraints by mode
     - constraints/doune_fbc.sdc and constraints/fbc_lane.sdc, with
       SIGNOFF_MODE set to func, shift or capture
   * - Pad list
     - the interface specification, section Pins
   * - Bus plan
     - doc/bus_plan.rst

Doune-FBC integration notes
===========================

Doune-FBC is a complete chip in a 56-lead QFN, so integration means the board
and the repeater's firmware. These notes collect what the board and the
software must do, and what the hand-off views are. Figures come from make
signoff at 691b330, the release 1.0 build (in the table of runs), and from
the hand-off timing record made on its databases.

Board
-----

The converter bus keeps the previous part's layout: RX_D and RX_CLK on the
west side, TX_D and TX_CLK on the east side, each side with its own IO supply
pair. Every pad's position, cell and supply domain is in the pad list.

CLK must be running whenever RX_CLK is, because the transmit side never waits
for the core. RX_CLK may wander between 170.0 and 188.0 ns.

Converter and SPI timing
~~~~~~~~~~~~~~~~~~~~~~~~

The chip is constrained at its pins, against the clock edge as the
transceiver or the SPI master sees it there. RX_D is taken on both edges of
RX_CLK and is expected to change 5 to 40 ns after each edge. TX_D is launched
from delay lines in the transmit interface, so that it changes 5 to 45 ns
after each edge of TX_CLK, which is RX_CLK forwarded through the same pad
type. That window gives the transceiver its 40 ns of setup and 5 ns of hold.
Both TX_D and TX_CLK are timed into 10 pF.

The slack below is what is left inside each window in func mode, setup at
the slow corner and hold at the fast corner, with sign-off's parasitics
(hand-off timing record, section Ports).

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Window at the pins
     - Setup slack (ns)
     - Hold slack (ns)
   * - RX_D[11:0]
     - both edges of RX_CLK
     - changes 5 to 40 ns after the edge
     - +44.6
     - +4.18
   * - TX_D[11:0]
     - both edges of TX_CLK
     - changes 5 to 45 ns after the edge, 10 pF
     - +20.5
     - +1.66
   * - MOSI, CS_N
     - SCK rising
     - valid 35 ns after SCK falls
     - +12.0
     - +0.42
   * - MISO
     - SCK rising
     - launched on SCK falling, valid 35 ns before it rises, 10 pF
     - +7.04
     - +52.5

Hold slack is the margin that board skew can use up. On the transmit side a
TX_CLK trace that is 1.7 ns slower than the TX_D traces closes the window
at the fast corner, and so does a heavier load on TX_CLK than on TX_D.
TX_CLK should therefore run beside TX_D with the same length and load. On
the receive side RX_CLK may arrive up to about 4 ns later than RX_D before
hold is at risk. Setup leaves 7.0 ns or more on every port.

Output loads
~~~~~~~~~~~~

Every output uses sg13g2_IOPadOut16mA. Its Liberty limits at the pad are
2.1 pF at the slow corner (4.2 pF typical, 6.5 pF fast) and a 1.2 ns
transition, well below the 10 pF board load that the specification gives
and that timing assumes. The pad's delay and transition tables run from 1
to 15 pF and from 0.02 to 2.5 ns of input transition, so 10 pF is
interpolated, not extrapolated. Sign-off therefore lists these pad pins as
an accepted exception to the capacitance and transition limits.

The board should check three things:

* The total load on each output (trace, receiver and any probe together)
  must stay under the 15 pF where the tables end, and near the 10 pF that
  was timed.
* The edge at the receiver must suit the transceiver. At 10 pF it takes
  about 2.8 ns rising and 2.7 ns falling at the slow corner, and 1.3 and
  1.2 ns at the fast corner, 20% to 80% (from the chip's hand-off Liberty
  views).
* The supply bounce of the east side's outputs must suit the package and
  the board (see Output switching below).

Supplies
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Supply
     - Domain
     - Pads
     - Sides
   * - VDD
     - core, 1.2 V
     - 4
     - 2 north, 2 south
   * - VSS
     - core
     - 4
     - 2 north, 2 south
   * - IOVDD
     - IO, 3.3 V
     - 6
     - 1 west, 1 east, 2 north, 2 south
   * - IOVSS
     - IO
     - 6
     - 1 west, 1 east, 2 north, 2 south

The core grid is fed only through the eight core supply pads, and every one
of them must be connected, because the static IR-drop analysis puts its
sources on exactly those pads. The specification allows 3% per rail,
shared as 2.0% for the chip (from the pads to the lane pins and its own
cells) and 1.0% inside each lane, since the two levels' drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD drop
     - VSS drop
     - Budget
     - Run
   * - doune_fbc
     - 0.26% (3.1 mV)
     - 0.23% (2.8 mV)
     - 2.0%
     - make signoff at 691b330
   * - fbc_lane
     - 0.03% (0.3 mV)
     - 0.03% (0.3 mV)
     - 1.0%
     - make signoff at 691b330

The worst rails add to 0.28%. The same chip run drew 34.1 mW on the workload,
4.5 mW of it in the pads. The IO ring (IOVDD and IOVSS) was not analysed for
drop.

Output switching
~~~~~~~~~~~~~~~~

The east side drives 13 outputs (TX_D[11:0] and TX_CLK, each an
sg13g2_IOPadOut16mA into 10 pF) from one IOVDD and IOVSS pair, pads 43 and 29
at the two ends of the side. The IO ring joins every IO supply pad, and pads
28, 44 and 45 lie just round the corners, but we take the east pair alone as
carrying the side's current, which is the worst case.

TX_D changes on both RX_CLK edges, and one sample can move all twelve bits
the same way (from 0 to -1, 0x000 to 0xFFF). Every bit passes its own chain of
28 delay cells, the same for each bit, so the chains' 7.1 to 16.6 ns
(specification, section Main margins) is a spread between corners and not
between bits. Within one corner the bits of the 1.0 build reach their pins
within 3.8 ns of each other at the slow corner and 1.5 ns at the fast corner
(the hand-off timing reports of the ports), from routing and the scan
multiplexers on TX_D[3:0]. That is about one output edge, so the edges
overlap, and we assume that all bits switch at the same moment. TX_CLK does
not switch with them. Its edge comes at least 6.6 ns before TX_D changes (the
transceiver's 5 ns of hold plus the hold slack at the fast corner) and has
ended by then, so in func mode at most 12 outputs switch together. The table
still counts all 13 as a bound. The bounce matters most on TX_CLK, because it
is steady while TX_D switches, and a glitch on it can look like a clock edge
to the transceiver.

The pad Liberty gives no supply current, only delay, transition and internal
energy tables, so the current is built from the charge of one edge. A rising
output draws C V from IOVDD into the load, and a falling one returns the same
charge through IOVSS. The internal energy of that edge (the table on iovdd),
divided by the IO voltage, is added to it. We take the current as a triangle
over the output's 10% to 90% transition time t, so one output peaks at 2Q/t
and the current rises at twice the peak over t, 4Q/t². This is a little
pessimistic, since part of the charge flows in the tails of the edge. The pad
Liberty measures transitions from 10% to 90%, so its times are a third longer
than the 20% to 80% ones under Output loads. Every table is read at 10 pF, a
third of the way from its 9 pF to its 12 pF point, and at an input transition
of 0.33 ns, a table point. The routed chip gives 0.1 to 0.6 ns at the pads'
c2p pins (same reports), over which the tables hardly change. The bounce is
L di/dt for 1 nH, in mV per nH.

.. list-table::
   :header-rows: 1

   * - Corner
     - Edge
     - Transition (ns)
     - Internal energy (pJ)
     - Charge (pC)
     - Peak, one output (mA)
     - Peak, 13 outputs (mA)
     - di/dt, 13 outputs (A/ns)
     - Bounce (mV per nH)
   * - slow_1p08V_3p0V_125C
     - rise, IOVDD
     - 3.75
     - 4.8
     - 31.6
     - 16.9
     - 219
     - 0.12
     - 117
   * - slow_1p08V_3p0V_125C
     - fall, IOVSS
     - 3.55
     - 6.8
     - 32.3
     - 18.2
     - 237
     - 0.13
     - 133
   * - typ_1p2V_3p3V_25C
     - rise, IOVDD
     - 2.45
     - 5.9
     - 34.8
     - 28.5
     - 370
     - 0.30
     - 302
   * - typ_1p2V_3p3V_25C
     - fall, IOVSS
     - 2.26
     - 8.7
     - 35.6
     - 31.5
     - 409
     - 0.36
     - 361
   * - fast_1p32V_3p6V_m40C
     - rise, IOVDD
     - 1.73
     - 7.4
     - 38.1
     - 44.0
     - 572
     - 0.66
     - 661
   * - fast_1p32V_3p6V_m40C
     - fall, IOVSS
     - 1.61
     - 11.4
     - 39.2
     - 48.5
     - 631
     - 0.78
     - 782

``python3 scripts/io_switching.py`` reads the three pad Liberty files and
prints this table, and its options set the load, input transition and number
of outputs.
The figures leave out the feedback by which the bounce slows the drivers, so
for a given inductance they are an upper bound. The sign-off command checks
neither the IO ring's IR drop nor its switching noise, and these figures are
an estimate from the pad Liberty, not a sign-off result.

The package and the board must show the inductance of the east side's IOVDD
and IOVSS paths, from the bond pads through the bond wires, leads and board to
the decoupling capacitors, and any share that the neighbouring supply pads
take. That inductance times the figures above, the fast corner's falling edge
being the largest, gives the bounce, which must stay within what the
transceiver's TX_CLK input tolerates.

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
synchronizers, so the whole chip is one scan domain with no lockup latches.
SCAN_EN high shifts and SCAN_EN low captures. Both pins are held for the
length of a mode, and RST_N is driven straight by the tester with the clocks
stopped.

Chain k enters on RX_D[k] and leaves on TX_D[k], with the same polarity,
for k = 0 to 3. The scan shift check traced and shifted all four on release
1.1's routed netlists in make signoff at cc49932, where the ECO's 20 new flops
lengthened chains 1 and 2 (release 1.0's chains hold 1,253, 1,253, 1,253 and
1,254 flops):

.. list-table::
   :header-rows: 1

   * - Chain
     - In
     - Out
     - Flops
     - Lane segments
   * - 0
     - RX_D[0]
     - TX_D[0]
     - 1,253
     - 1
   * - 1
     - RX_D[1]
     - TX_D[1]
     - 1,257
     - 1
   * - 2
     - RX_D[2]
     - TX_D[2]
     - 1,269
     - 0
   * - 3
     - RX_D[3]
     - TX_D[3]
     - 1,254
     - 0

Each lane is one segment of 921 flops. At the 25 MHz shift clock a full
load or unload takes 1,254 cycles, 50.2 us, set by chain 3. The tester drives RX_D, MOSI and
CS_N 5 to 10 ns after each CLK rising edge and expects TX_D and MISO valid
10 ns before the next one. With those budgets the scan modes have +2.94 ns
of setup slack at the slow corner, on TX_D[11], and +0.037 ns of hold slack
at the fast corner (sign-off in make signoff at 691b330, and the hand-off
timing record).

Hand-off views
--------------

``make handoff`` gathers the views of release 1.1's chip, the ECO
(HANDOFF_CHIP=doune_fbc gives release 1.0's), from a finished sign-off build
into build/handoff/, and writes the chip's own abstract, its Liberty views, the
constraints of each mode and the timing reports from the routed database
and sign-off's parasitics, one corner to a session. It starts no flow step.
It stops with the name of every input that is missing, and fails when the
committed pad list no longer matches the routed chip. BUILD names another
build folder, HANDOFF another output folder, and HANDOFF_RUN the run that
the timing record names.

.. list-table::
   :header-rows: 1

   * - View
     - In build/handoff/
     - Made by
   * - GDS, the chip with seal ring and fill, and the lane
     - gds/doune_fbc.gds, gds/fbc_lane.gds
     - ``make signoff`` (top-final and lane-gds)
   * - Netlists, as routed
     - netlist/doune_fbc.v, netlist/fbc_lane.v
     - ``make signoff``
   * - Routed chip
     - doune_fbc.def
     - ``make signoff``
   * - Parasitics of each corner
     - spef/LEVEL_CORNER.spef
     - ``make signoff`` (sign-off's extraction)
   * - Chip abstract
     - lef/doune_fbc.lef
     - ``make handoff``
   * - Lane abstract
     - lef/fbc_lane.lef
     - ``make lane-lef``
   * - Chip Liberty at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
     - lib/doune_fbc_CORNER.lib
     - ``make handoff``
   * - Lane Liberty at the same corners
     - lib/fbc_lane_CORNER.lib
     - ``make lane-views``
   * - Constraints of func, shift and capture
     - sdc/LEVEL_MODE.sdc
     - ``make handoff``
   * - Timing reports of each mode and corner
     - timing/, summed up in the hand-off timing record
     - ``make handoff``
   * - Pad list
     - pad_list.rst
     - ``make pad-list-update`` writes it, ``make pad-list`` checks it
   * - Bus plan
     - none, it stays with the documents
     - ``make bus-plan``

The Liberty views model func mode. The chip's are written from its
constraints without their board drivers, and they keep the output pads'
own capacitance and transition limits. Their voltage map gives IOVDD the IO
voltage of the pad Liberty at the same corner (3.0, 3.3 and 3.6 V). Their
writer leaves out the path exceptions that name a -to or -through point, such
as the bounds on IRQ, LOCK and the clock crossings, so on those paths a model
is tighter than the chip. The lane's views were written from the flow's own
extraction at nominal RC, not from sign-off's corners, as the lane's sign-off
record says.

Three-lane derivative
---------------------

doune_fbc3 has the same pins, pad ring order, board timing, output loads and
test mode as doune_fbc, in a die of 2,250.36 um square. Release 1.3 places
the low-power lane fbc_lane_lp in place of fbc_lane, with the same pins and
outline. The notes above hold for it with these figures, from the sign-off
build of release 1.3 (runs/power_1.3.rst; release 1.2's in brackets):

.. list-table::
   :header-rows: 1

   * - Item
     - doune_fbc3
   * - Power on the workload
     - 28.9 mW (42.6), 4.8 mW in each of the three lanes (7.5) and 4.5 mW in
       the pads
   * - Static IR drop of the core supply, both levels added
     - 0.22% on VDD and on VSS (0.31% and 0.35%), from the four VDD and four
       VSS pads
   * - Scan chains (flops, lane segments)
     - 1,505 (1), 1,506 (1), 1,506 (1), 1,506 (0)
   * - Full scan load or unload at 25 MHz
     - 1,506 cycles, 60.2 us
   * - Scan modes at the tester's budgets
     - setup +3.91 ns (slow), hold +0.022 ns (fast)

The east side drives the same 13 outputs from the same pad cells, so its
switching figures are those of doune_fbc. The TX_D launch registers sit
within 80 um of their pads, where doune_fbc's lie up to 1,950 um away, which
shortens TX_D's internal path by its wire and repeaters but leaves the
window at the pins to the 28 delay cells of each bit.

The chip recovers from a CLK stop on its own, as in releases 1.1 and 1.2.
From the sample captured 16 LANES + 16 RX_CLK periods after CLK runs at
117.6 MHz again (64 at three lanes, 48 at two), every sample leaves TX_D
four periods after its capture with the reference model's value.

``make handoff HANDOFF_CHIP=doune_fbc3`` writes release 1.3's views, as
listed above, under the name doune_fbc3 (gds/doune_fbc3.gds,
lib/doune_fbc3_CORNER.lib and so on), with the lane's as fbc_lane_lp
(gds/fbc_lane_lp.gds, lef/fbc_lane_lp.lef, lib/fbc_lane_lp_CORNER.lib,
netlist/fbc_lane_lp.v), and adds its pad list and bus plan. The
Liberty library is named doune_fbc3_CORNER, while its cell keeps the module
name doune_fbc, which the GDS top cell, the LEF macro, the netlist and the
SPEF also carry. Its timing record is runs/handoff_timing_fbc3.rst.

Spare cells and later fixes
---------------------------

From release 1.4, doune_fbc3 carries 528 spare cells in 24 clusters over its
own logic, with their tie cells: scan flops with reset, two- and three-input
gates, complex gates, multiplexers, XOR and XNOR, inverters, a buffer and a
hold delay cell in each cluster (the specification, section Spare cells and
a metal-only ECO). Every register of the chip's own logic has an idle spare
flop within 300 um. A fix in the chip's own logic can therefore be made in
metal alone, as release 1.5 made CLIPPED, with the base layers (every cell,
its place and the fill) unchanged.

The three lanes are released hardened partitions and carry no spares. A
fix inside fbc_lane_lp needs the lane's layout again, and with it every mask
of the chip. The same holds for a fix that needs more cells of one kind than
the clusters within reach hold, or a cell that the mix lacks and cannot be
built from it.

Release 1.4 changes nothing at the pins, and release 1.5 adds only CLIPPED
(interface specification, section Release 1.5).

Release 1.5 is handed off under the name doune_fbc3, as release 1.4 is, by
``make handoff HANDOFF_CHIP=doune_fbc3_eco``, with the bus plan of its own
routed chip in doc/bus_plan_fbc3.rst and its timing record in
runs/handoff_timing_fbc3.rst. Release 1.4's bus plan is kept in
runs/bus_plan_1.4.rst.

Release 1.5 leaves one net with wiring but no load. Its patch moved the D
input of ``u_core.u_regs.irq`` from the nand2 ``_34168_`` to a spare nand3
and left ``_34168_`` in place, and the ECO could cut net ``_17572_`` back
only on Metal1 to Metal3. The net therefore still runs from ``_34168_`` Y at
(651.84, 1153.74) um up through Metal2 and Metal3 to 40.74 um of Metal4 on
x = 661.92 um, frozen with its two Via3, and back down to a Metal3 end at
(687.84, 1111.32) um over the irq flop. That is 78.4 um and about 10 fF on
an output that changes only with the interrupt registers. A later metal
fix could cut the open Metal3 end (25.9 um) back to its via, and only a fix
allowed to change Via3 and Metal4 could remove the rest. Sign-off's LVS and
antenna checks pass on release 1.5's layout with the net in place
(runs/spares_1.4.rst, section Wiring left on _17572_).

The kit's extra DRC rules, which the release runs leave out in a design of
this size, pass on their own on release 1.4's and release 1.5's layouts
with no rule firing (runs/extra_drc_1.4_1.5.rst).

Four-lane part
--------------

doune_fbc4 (release 1.6) fits the same board as doune_fbc3. Its pads, pin
order, timing and register map are doune_fbc3's with release 1.5's CLIPPED,
and the LANES register reads 4. The die is 2,363.76 um square against
2,250.36 um, so the package's cavity and bond wires must be checked for the
larger die. Its pad list is generated from its own routed chip (Doune-FBC4
pad list), and its bus plan from the same database (Doune-FBC4 bus plan).

CLK must stay within about 6% of 117.6 MHz. At four lanes the tap update
takes 128 sample periods and finishes before its bank swap only while CLK
gives at least about 18.7 cycles a sample (specification, section
Schedules at four lanes), which is 110.1 MHz at the fastest RX_CLK. A
slower CLK raises no event in releases 1.6 and 1.7, but the taps then go
wrong (runs/limits_1.8.rst, at 105 MHz). Release 1.8 removes this limit.

``make handoff HANDOFF_CHIP=doune_fbc4`` writes its views in the same set as
for doune_fbc3, named doune_fbc4, with fbc_lane_lp's views beside them.

The chip's own logic carries release 1.4's spare cells (528 in 24
clusters), so a later fix in the chip's own logic can be made in metal as
release 1.5 was. The four lanes are released fbc_lane_lp partitions with
no spares, so a fix inside a lane still needs the lane's layout again, and
with it every mask.

Faster speed grade
------------------

doune_fbc4_133 (release 1.7) is the four-lane part for a faster CLK. It
fits doune_fbc4's board as it is, and CLK may come from doune_fbc4's
117.6 MHz oscillator or from one of up to 133.3 MHz (interface
specification, section Faster speed grade). The faster clock gives the tap
update more margin. LOCK then follows its deciding sample sooner, and after
a CLK stop fewer samples go out as zero, so board logic should not time
either by the figures of a 117.6 MHz clock.

Its four lanes are a hardened partition of their own, fbc_lane_133, with
fbc_lane_lp's function, pins and outline, closed at 7.50 ns. Like
fbc_lane_lp it carries no spares, so a fix inside a lane needs every mask.
``make handoff HANDOFF_CHIP=doune_fbc4_133`` writes the grade's views under
the name doune_fbc4_133, with fbc_lane_133's views beside them. The die,
pads, pin order, converter and SPI timing, output loads, supplies, register
map and test are as for doune_fbc4. The chip draws a little more power at
the faster CLK (specification, section Faster speed grade of the four-lane
part).

Update deadline guard
---------------------

doune_fbc4_eco (release 1.8) is release 1.6's chip with a fix in metal
alone, so it fits doune_fbc4's board and package as they are, with the same
die, pads, pin order and timing at the pins. It holds the estimator's MAC
while a bank swap is pending and sets UPDATE_LATE (IRQ_PENDING bit 5,
enabled by IRQ_ENABLE bit 5) when a symbol's tap update has not finished by
its swap position (interface specification, section Release 1.8). CLK may
then run from 100.0 MHz up at the fastest RX_CLK (95.2 MHz at the nominal
178.6 ns): from 110.1 MHz up the part is release 1.6 cycle for cycle, and
below it the taps step every second symbol. A board that sees UPDATE_LATE in
operation has a CLK below the limit, or readbacks or CLK stops that take
the update's margin. Below 117.6 MHz a recovered CLK stop sends more samples
as zero than the bounds of section Underrun of the interface.

The fix uses 43 of the 528 spare cells in seven clusters, two of the 48
spare flops among them, and changes wiring on Metal1 to Metal3 and their
vias alone. ``make handoff HANDOFF_CHIP=doune_fbc4_eco`` writes its views
under the name doune_fbc4, with fbc_lane_lp's views beside them, from the
ECO's routed database. The lanes are unchanged and still carry no spares.


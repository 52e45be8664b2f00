SPI access handshake and the revised parts
==========================================

Every part up to release 1.8 loses SPI accesses across a CLK stop. The port
flips its request toggle and overwrites the held fields at each access bit,
and nothing comes back from the CLK side, so two frames in one stop make no
access, a CLK start near the second frame's edge can merge two frames'
fields, a read whose bits 24 to 16 fall in a stop returns the previous
read's value, and the register file's one_access_per_frame assertion fires
on legal traffic. The fix is the acknowledge that the architecture plans
(specification, section SPI access handshake): spi_crossing/rtl.patch, with
the CLK stop cases in the bench (spi_crossing/tb.patch, and tb_eco.patch for
release 1.1's bench). Each part that carries it is built in full from its
RTL, so that its layout is made once.

The bench cases
---------------

test=spi_stop runs the three cases of the problem report with its own frame
task, which keeps all 32 MISO bits and counts CLK rising edges at every SCK
edge. It checks each frame's BUSY, NO_DATA and data against the outcomes
that those edges allow, and reads the registers back once CLK runs. Case 1
writes GAIN 200 ns into a stop of 15 RX_CLK edges and reads ID 1,020 ns
later in the same stop, then sends back-to-back frames across stops of 9
and 10 edges. Case 2 reads ID with its bits 24 to 16 in a 12-edge stop, after
PEAK_MIN was written with 0x1804 and read back. Case 3 writes GAIN 50 ns
into a stop and reads it 1,020 ns later, with CLK running again 700 ns and,
in a second run, 800 ns after the write. Stops are given at 170 ns and
scaled to the part's RX_CLK. test=spi runs the cases after its own frames,
since sign-off takes at most twelve bench runs and every part lists twelve.

Each part's bench, with and without the RTL patch, in the simulator:

.. list-table::
   :header-rows: 1

   * - Case
     - Released RTL (1.1, 1.5, 1.7, 1.8 and the 10 MHz part alike)
     - With the handshake
   * - 1, two frames in one stop
     - ID read shows neither BUSY nor NO_DATA and returns 0100; GAIN reads
       0100 after the restart, expected 00f5; in the back-to-back frames a
       second read returns 0100, expected 00a1, and one_access_per_frame
       fails at 37,231.75 ns
     - pass; the ID read shows BUSY and NO_DATA with zero data, and GAIN
       reads 00f5
   * - 2, a read in a stop
     - returns 1804 with NO_DATA low, expected fbc1
     - pass; NO_DATA high, zero data, ID reads fbc1 once CLK runs
   * - 3, one access a stop
     - one_access_per_frame fails in both runs (about 70.5 and 81.7 us)
     - pass; in the 800 ns run the read shows BUSY and its repeat returns
       00f5

Every other bench test of the five parts passes with the patch, with the
same logs as before but for paths and the same workload figure (5.882 MSps,
11.765 MSps at 10 MHz), 120 runs. The sign-off command's Verilator bench run
of test=spi_stop passes on release 1.8's sources with the patch and on the
10 MHz part, and fails on release 1.8's released sources at the first
assertion. After test=spi took the cases, test=spi passed in the simulator
on the four-lane part and the 10 MHz part.

An independent review of the change found no functional fault in 12 random
runs of 1,500 frames each (CLK 7.5, 8.5 and 10 ns, one frame in 8 cut
short, about 16,300 stops) and a sweep of CLK stops in 3.1 ns steps across a
write and a read. It found the interface text's SCK windows one period too
wide, the held access and the read instant not exact, the CLK bound missing,
the specification not yet updated and the assertion blind to an even number
of requests in a stop. The text was corrected and the assertion's comment
says what it cannot see; the pin-level bench is the check.

Release 1.10, doune_fbc4
------------------------

The four-lane part is built in full from release 1.6's series with release
1.8's guard patches and the handshake, with release 1.6's settings. The
first route (work build of 2b7c8bc) passed every sign-off check but two:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
     fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer6640/A 2.553 ns (at most 2.507), _17896_/Y 2.551 ns
   FAIL  slack        64 of 66 items passed
     fail hold/shift/fast_1p32V_m40C: -0.004527 ns, u_core.u_rx_if.sample_q[7]$_DFF_PN0_/Q to
       u_core.u_rx_fifo.entry[4][8]$_DFFE_PP_/SCD; 2 of 7252 endpoints miss

The hold miss is a scan path from an rx_clk register into a clk register,
which in the scan modes share clk. Only the clock tree stage repairs hold in
the scan modes, on placement's estimate, and detailed routing took the last
5 ps. The slew miss is an a22oi_1 driving a delay cell, whose detailed
route came out longer than its global route. The route stage gained two
settings that a chip may ask for, both off by default so that the released
chips' route stage runs the same commands: the scan-mode hold repair on the
global routes, with the clock tree stage's 0.1 ns margin, and a slew margin
in the design repair (10% for doune_fbc4).

.. list-table:: Work builds of release 1.10
   :header-rows: 1

   * - Figure
     - First route (2b7c8bc)
     - With the route settings (f18cdec)
   * - Cells at synthesis
     - 20,270
     - 20,270
   * - Setup, slow corner
     - +0.718 ns
     - +1.215 ns
   * - Hold, fast corner
     - -0.005 ns (shift, capture)
     - +0.085 ns
   * - Slew over the limit
     - 2 pins
     - none
   * - Power on the workload
     - 35.19 mW
     - 35.20 mW
   * - Detailed route DRC
     - 0
     - 0
   * - Sign-off
     - FAIL (slack, electrical)
     - PASS, 30 checks

The global route after repair reports 831 gcell edges over their adjusted
capacity by 1,073 tracks, all with free tracks, and detailed routing ends
with no violation. The own checks passed on the second build: the four
scan chains (1,745, 1,745, 1,745 and 1,746 flops, 48 idle spare flops left
out), the reset X runs, flat timing (setup +0.964 ns, hold +0.076 ns at the
fast corner in func), SRAM clock order, and the spare figure (276.3 um to
the farthest idle spare flop, at most 300). Only the bus plan document
differed from the new routed chip and was written again (make
bus-plan-doc-fbc4). The late update runs on the routed netlist (make
fbc4-gatesim-late) passed all six, and the floorplan check passed. These
figures are the work build's; the release's are those of the clean make
signoff in runs/releases.rst.

Release 1.12, doune_fbc3
------------------------

The three-lane part is built in full from release 1.4's series with release
1.5's CLIPPED patches and the handshake, with release 1.4's settings and
spare plan, in a copy of its own (build/fbc3_part), since fbc_lane_lp and
its bench keep release 1.4's series. The first build signed off (30 checks)
with setup +1.030 ns and hold +0.050 ns, 20,428 cells at synthesis and
28.97 mW on the workload. The route stage reported +1.02 ns and no
violation of its own. The own checks passed: the spare figure gives 241.6
um to the farthest idle spare flop (at most 300), the four chains hold
3,206 flops and the three lanes with 48 idle spare flops left out, and the
floorplan check passed. Only the bus plan document differed from the new
routed chip and was written again (make bus-plan-doc-fbc3).

Release 1.13, doune_fbc
-----------------------

The two-lane chip is built in full from the frozen RTL with release 1.1's
patches and the handshake (build/fbc_part), with release 1.0's settings, and
release 1.1's functional ECO and its open target on rerouted nets are no
longer built. The first build sized its core from the netlists, 1,402.38 um
at 51.7% flat, and sign-off failed one goal:

.. code-block:: text

   FAIL  goals  1 of 2 items passed
     fail die_area_um2: 4.6152e+06 (at most 4.6e+06)

The restart and the handshake add cells to release 1.0's netlist, which
asked for a core 4 um wider. The chip flow now keeps release 1.0's core of
1,398.60 um for doune_fbc (flat utilization 52.0%), so that the die, pad
ring and supply points stay where they were, and the second build signed
off (30 checks): setup +1.073 ns, hold +0.077 ns, 33.87 mW, die 4,598,966
um2, 22,390 cells at synthesis. The own checks then failed one bus plan row:

.. code-block:: text

   FAIL  u_regs.irq_enable  4 bits, 1073 um, ... channels 58%, setup 6.378, hold 0.169;
         58% of the wire in the planned channels

The interrupt enable bits run 37% of their wire in the accumulator channel,
where placement put part of the interrupt logic and the read multiplexer.
They change only on an SPI write and IRQ is asynchronous at the pin, so the
plan gives them a row of their own with that channel (flow/chip/bus_plan.toml),
and the plan and its document (make bus-plan-doc) then pass. The restart's
buses come from flow/chip/bus_plan_restart.toml. Every own check and the
floorplan check passed on the second build: four chains of 3,195 flops and
the two lanes, reset X runs, flat timing (setup +0.716 ns, hold +0.077 ns).

.. list-table:: Work builds of release 1.13
   :header-rows: 1

   * - Figure
     - Core sized from the netlists
     - Release 1.0's core kept
   * - Core side, flat utilization
     - 1,402.38 um, 51.7%
     - 1,398.60 um, 52.0%
   * - Die area
     - 4,615,200 um2 (limit 4,600,000)
     - 4,598,966 um2
   * - Setup, slow corner
     - +0.917 ns
     - +1.073 ns
   * - Hold, fast corner
     - +0.068 ns
     - +0.077 ns
   * - Power on the workload
     - 33.88 mW
     - 33.87 mW
   * - Sign-off
     - FAIL (goals)
     - PASS, 30 checks

Mutants that survive
--------------------

The sign-off mutant runs of releases 1.10 to 1.13 leave survivors of the
same kinds as earlier releases, none in the handshake: the coefficient
SRAM's read enable stuck at 1 (lane 2; 1.10, 1.11, 1.12), '!restart' stuck
at 1 in the cancel path's t_valid (all four), the receive FIFO's rd_restart
stuck at 0 (1.10, 1.11), '!update_busy' stuck at 1 in the estimator's MAC
start (1.11, 1.12, 1.13), SCAN_EN's pad stuck at 0 and the lane's
port_pending never reset (1.13). Release 1.11's figures come from its work
build's sign-off run. They have no better test yet.

Release 1.11, doune_fbc4_133
----------------------------

The speed grade is built in full from release 1.7's series (release 1.6's
and the grade's own patches) with the handshake, with release 1.7's
settings and its lane fbc_lane_133 as signed off. The first build missed
setup at 7.50 ns. The flow's route reports gave -0.12 ns, and sign-off's
slack check:

.. code-block:: text

   FAIL  slack  65 of 66 items passed
     fail setup/func/slow_1p08V_125C: -0.26576 ns (at least 0),
       u_core.u_symsync.magnitude_i[0]$_DFF_P_/Q to u_core.u_symsync.metric[26]$_DFF_P_/D;
       3 of 7257 endpoints miss, by 0.3823 ns in all

The path's last gate, an a21oi_1 at (1926.2, 1765.3) um, drives
metric[26] at (1173.1, 1890.0) um through 0.15 pF, so that one stage takes
1.50 ns and the flop's setup 0.67 ns. After the clock tree the gate was an
a21oi_2. The setup repair on the global routes sized it down, because it
timed the path at +1.25 ns: the global router had taken the net north to
the core's edge and 800 um west on Metal1, which the platform's layer
values give no capacitance, so the estimate saw 0.05 pF. The detailed
router laid that run on Metal5, which extraction reads at about 0.134 fF/um
against the platform's 0.086. A second build with release 1.10's route
settings gave the same -0.12 ns, and a repair on the routed database with
its extracted parasitics, tried outside the flow, made no change.

A least-squares fit of 11,859 routed nets of releases 1.10, 1.12 and 1.13
to their extraction (scripts/layer_rc_fit.py on the DEF and SPEF of each
work build) gives:

.. list-table:: Wire capacitance per layer (fF/um)
   :header-rows: 1

   * - Layer
     - Platform
     - Fit
   * - Metal1
     - 0 (1e-7)
     - 0.113
   * - Metal2
     - 0.169
     - 0.163
   * - Metal3
     - 0.183
     - 0.172
   * - Metal4
     - 0.166
     - 0.143
   * - Metal5
     - 0.086
     - 0.134
   * - TopMetal1
     - 0.111 (technology LEF)
     - 0.131

The route stage takes the fitted Metal1 and Metal5 values for its
global-route estimates when a chip asks for them (CHIP_ROUTE_LAYER_RC =
flow/chip/layer_rc.tcl), and the grade does. A trial of the route stage's
repairs on the first build's clock tree database then timed the same path
at +0.49 ns before repair and kept the a21oi_2, and the worst slack after
the setup repair on the global routes rose from 0.331 to 0.447 ns. The
second build reached +0.29 ns in the flow's extraction, and sign-off's
slack check failed one scan path by 7 ps:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.006939 ns (at least 0),
     u_core.u_tx_fifo.u_count_sync.sync_stage1[1]$_DFF_PN0_/Q to
     u_core.u_tx_fifo.wr_gray[0]$_DFFE_PN0P_/SCD; 1 of 7248 endpoints miss

It is the same kind of miss as release 1.10's first route, so the third
build also repeats the scan-mode hold repair on the global routes
(CHIP_ROUTE_TEST_HOLD). Its first whole sign-off run failed drc, lvs and
levels because the lane's own sign-off run was missing from the work build,
so that the lane was checked flat and its power was unknown. With make
lane-133-signoff run first (SIGNOFF PASS, 30 checks), every check of the
chip passed but record, whose figures are release 1.7's: the handshake
takes the excepted endpoints from 5,922 to 5,844. Power on the workload is
36.53 mW against release 1.7's 36.29, with 20,807 cells at synthesis. A
release run records its own figures (make signoff SIGNOFF_ARGS=--record).

.. list-table:: Work builds of release 1.11
   :header-rows: 1

   * - Figure
     - First build
     - Layer capacitance
     - With scan-mode hold repair
   * - Setup, slow corner
     - -0.266 ns
     - +0.336 ns
     - +0.336 ns
   * - Hold, fast corner
     - met
     - -0.007 ns (shift, capture)
     - +0.053 ns
   * - Sign-off
     - FAIL (slack)
     - FAIL (slack)
     - 30 checks passed, record failed

The own checks then failed three rows of the grade's bus plan. The window
read's I half runs a fifth of its wire in the channel along the core's north
edge, the coefficient port's write word coef_wdata now carries the run to
the lanes with 157 repeaters (release 1.7 measured it as w_new, with 147),
and six of capture A's data bits sit beside its pins with no repeater. The
plan (flow/doune_fbc4_133/bus_plan.toml) takes the channel, a row of its
own for coef_wdata with w_new's repeater range, and a lower bound of zero
for the capture word, each with its reason, and its document was written
again (make bus-plan-doc-fbc4-133). The floorplan check then failed its
lane stack line. It took the hub that the lanes' pin edge faces at the mean
of the cancel path's t_* registers, and the three t_index counter registers,
placed 200 to 300 um east in the estimator band, moved that mean to x 965.8
um, 1.4 um east of the stack's edge, while t_i and t_q, 24 of the 29, stand
at 944.5 um on average. The check now takes the median of the hub's cells
(943.2 um here), and a bad case that takes the transmit FIFO as the hub
fails it (make check-floorplan-fbc4-133-bad). Every own check and the
floorplan check then passed: four chains of 3,215 flops with the four lanes
and 48 idle spare flops left out, reset X runs, flat timing (setup +0.337
ns, hold +0.053 ns at the fast corner in func), SRAM clock order, the bus
plan and the pad list. These figures are the work
build's; the release's are those of the clean make signoff in
runs/releases.rst.

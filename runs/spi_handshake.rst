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

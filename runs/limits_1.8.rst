CLK limit runs of the four-lane parts
=====================================

At four lanes the estimator's MAC and tap update must end between a
symbol's last tail word and the swap at sym_pos 572, 573 samples later. The
specification derives how much of that is left at each CLK period from the
MAC's 8,329 cycles and the update's 128 sample periods (section Update
deadline guard as a metal-only ECO on the four-lane part): 28.5 samples at
8.50 ns, 4.1 at 9.00 ns, 77.5 at 7.50 ns, and an update that ends about 22
samples after its swap position at 9.52 ns, where release 1.6 corrupts its
taps. Release 1.6 lists this as a known limit that no run had shown. This
record covers the runs that show it on the released sources and that
measure the margin at each period, and the runs of release 1.8's guard that
follow from them.

Command
-------

The locked bench runs beside a monitor of our own (tests/limits), which
watches the estimator through hierarchical references. For every update it
prints the samples between swap_pending rising and the locked sample at
sym_pos 572 that takes the swap, negative when that position passed with
the MAC or the update still running. It also prints each tap write and each
swap. All runs are at the fastest RX_CLK (170 ns) and take the CLK period
from +period_ns, on build/fbc4/src and build/fbc4_133/src as released:

.. code-block:: text

   make fbc4-limits        # doune_fbc4 at 8.50, 9.00 and 9.52 ns, doune_fbc4_133 at 7.50 ns, 48 runs, 1.9 minutes
   make fbc4-limit-952     # the known limit, passes only on its recorded failure
   make fbc4-limit-952-bad # the same check on the ECO's sources, which must fail it

Figures
-------

.. list-table:: Update end before its swap position, by the monitor (make fbc4-limits)
   :header-rows: 1

   * - Level and CLK
     - Derivation
     - test=workload, eleven updates
     - Other runs with updates
     - Bench
   * - doune_fbc4, 8.50 ns
     - 28.5
     - 28.6, and 26.6 for the first, which the readbacks meet
     - drift 29.6, underrun 26.6 after its three-edge stop, overrun 28.6
     - 12 of 12 pass
   * - doune_fbc4, 9.00 ns
     - 4.1
     - 4.6, and 3.5 for the first
     - drift 5.6, underrun 1.5 after its stop, overrun 4.6
     - 12 of 12 pass
   * - doune_fbc4, 9.52 ns
     - about -22
     - -21.5 for the first, then -39.5, -57.5, -75.5 and -93.5
     - drift -20.5, underrun -21.6 to -57.7, overrun -21.6
     - 7 of 12 pass
   * - doune_fbc4_133, 7.50 ns
     - 77.5
     - 109.8
     - drift 110.8, underrun 106.8 to 110.8, overrun 110.8
     - 12 of 12 pass

At 8.50, 9.00 and 9.52 ns the MAC took 8,326 cycles from its start to the
update's first cycle and the update 127.5 to 128.2 sample periods, as the
derivation has them. The three-edge stop of test=underrun took 2.0 samples
from the update after it at 8.50 ns and 3.1 at 9.00 ns (its MAC ran 8,370
and 8,368 cycles), inside the specification's allowance of five.

Release 1.6 at 9.52 ns
~~~~~~~~~~~~~~~~~~~~~~

The first update ends 21.5 samples after its swap position at sample 3,452.
The bench's first error is the estimator's assertion, and TX_D first
differs from the case at sample 3,456, where the model takes its first new
taps, while the chip keeps the old ones for another symbol:

.. code-block:: text

   Scope: limits_tb.bench.dut.u_core.u_estimator.update_before_swap
   MARGIN update 1 at sample 3452: -21.5 samples, MAC 8326 cycles, update 128.2 samples
   606303.0 ns ERROR TX_D sample 3456 I expected f55 seen f5d
   FIRST TAP update 2 lane 0 tap 0: model 008ed8001c4d, run ffd6f500006f
   BENCH FAIL test workload, 11361 errors

The next MAC starts as the late update ends, so the second update starts
before the first swap and steps the bank that is still active, the old
taps, into the pending bank. Its first write already differs from the
model's (FIRST TAP, from tests/limits/first_tap.py against the release 1.6
model on the workload case). The swap at 4,028 then makes active a bank that
this update is still writing, and each later update ends 18 samples later
than the one before it, until one misses two swap positions and the chain
starts again at 7,484. Over the five runs that fail, update_before_swap
fired 14 times, swap_after_update 9 and capture_buffer_free 3.
test=workload, drift, underrun and overrun fail on their samples from 3,456
or 3,457 on.

The ECO's model without the guard (``guard=False``) gives the same swaps
(4,028, 4,604, 5,180, 5,756, 6,332, 8,060, 8,636) and updates 21.42, 39.85,
58.27, 76.70 and 95.12 samples late, against 21.5 to 93.5 measured, and the
first swap taken while an update runs at 4,028. The limit is therefore the
schedule that the specification derives, and the corruption the one that
it describes.

test=fullscale also fails at 9.52 ns, for another reason. After the
three-edge CLK stop at sample 96 of the clip case stops, samples 112 to 129
still go out as zero, where the bench allows zero only up to 111 (k + 15).
At 17.9 cycles a sample read pacing gains only 0.9 cycles a sample on the
waiting samples, against 3 at 8.50 ns, so the recovery takes about three
times as many samples. The interface specification's bound of k + 16 for
the first exact sample after a recovered stop holds from 7.50 to 8.50 ns
and not at 105 MHz. The ECO, which leaves the per-sample path alone, gives
the same 36 errors there (``14 of the 14 samples from 98 to 111 sent as
zero``, then ``TX_D sample 112 I expected 7ff seen 000``).

Release 1.7 at 7.50 ns
~~~~~~~~~~~~~~~~~~~~~~

The margin at 7.50 ns is 109.8 samples, 32 more than derived. The MAC is as
derived, but the update takes 95.8 sample periods instead of 128, three
periods for every four accesses. At 22.7 cycles a sample a lane's free
stretch after its 16-cycle sweep is 6.7 cycles, long enough for a second
access in some periods. The rule of one coefficient access a sample period
holds up to 20 cycles a sample. We checked the trend with the same monitor
on doune_fbc4's test=workload at 7.80, 8.00 and 8.20 ns (runs outside make
fbc4-limits), where the later updates took 125.1, 124.4 and 124.6 periods
and left 65.8, 56.7 and 46.7 samples against 62.9, 53.1 and 43.3 derived. The 7.50 ns row of the specification's table
(495.5 sample periods, 77.5 to spare) is a bound, and the measured figure
is 109.8. This only widens the speed grade's margin.

Known limit in CI
-----------------

`make fbc4-limit-952` runs test=workload of release 1.6's sources at 9.52
ns and passes only when the first assertion to fire is update_before_swap,
the first sample error is ``TX_D sample 3456 I expected f55 seen f5d``, the
first update ends 21.5 samples after sample 3,452 and the first tap that
differs is update 2's lane 0 tap 0, as above. It took 8 s. On the ECO's
sources (`make fbc4-limit-952-bad`) no assertion fires, the first update
still ends 21.5 samples late and TX_D still first differs at 3,456, but the
first tap that differs is update 3's, so the check fails as it must:

.. code-block:: text

   first assertion:
   first sample: TX_D sample 3456 I expected f55 seen f5d
   first margin: MARGIN update 1 at sample 3452: -21.5 samples
   FIRST TAP update 3 lane 0 tap 0: model 007b3b000057, run 005fa4ffa732
   BENCH FAIL test workload, 11365 errors
   fbc4-limit-952 fails on the ECO's sources, as it must

Release 1.8 at the limit
------------------------

With the guard the second MAC waits for the swap at 4,028, and the taps step
every second symbol, each update whole. The ECO's model gives the same
schedule, and the ECO's bench runs it against the model (section Release 1.8
bench of the verification plan):

.. list-table:: Before and after the guard, at 9.52 ns and 9.00 ns
   :header-rows: 1

   * - Run
     - doune_fbc4 (release 1.6)
     - doune_fbc4_eco (release 1.8)
   * - test=workload at 9.52 ns, release 1.6's case
     - BENCH FAIL, 11,361 errors, update_before_swap and swap_after_update
       fire, taps written from the wrong bank from update 2 on
     - BENCH FAIL, 11,365 errors against release 1.6's case, no assertion,
       taps every second symbol
   * - test=late at 9.52 ns, the ECO's case
     - not run (no UPDATE_LATE)
     - BENCH PASS, updates 21.5 then 18.5 samples late against 21.42 and
       18.42 in the model, every sample and tap as the model's
   * - test=workload at 9.00 ns
     - BENCH PASS, 4.6 samples early
     - BENCH PASS, 4.6 samples early
   * - test=late_readback at 9.00 ns
     - not run
     - BENCH PASS, first update 2.4 samples late (model 2.95) with seven
       readbacks, then 7.6, 7.6 and 4.6 early (model 7.05, 7.05, 4.05)
   * - The twelve runs at 8.50 ns
     - 12 of 12 pass
     - 12 of 12 pass, updates 28.6 samples early as before
   * - test=late_modes at 9.52 ns: DP_RESET, a restart and ADAPT_EN
       cleared, each with a swap pending
     - not run
     - BENCH PASS, DP_RESET keeps UPDATE_LATE and clears both banks, the
       swap after the restart follows the relock at 6,931, and the taps
       change at 8,636 and 9,788 after the clear and then stay still
   * - test=late_band at 9.115 ns
     - not run
     - BENCH PASS, the taps step at 9 of 16 swap positions (step, step,
       step, none, none) and UPDATE_LATE is set at the 10 late ones, as
       in the model

The two mode-change runs are described in the verification plan (section
Release 1.8 bench). The clear of ADAPT_EN is the only one that the
specification words differently: its table of mode changes puts the last
change at the second locked swap position after the clear, while its
schedule, the model and the design put it at the third.

Not run: the limit runs on the netlists (the monitor's references name RTL
signals), any run at RX_CLK other than 170 ns, and the ECO's bench at
10.0 ns. Release 1.7's speed grade was run at 7.50 ns only.

Release 1.8 late runs on the routed netlists
--------------------------------------------

The sign-off command's gate-level check runs only the design's twelve runs,
so the late runs had been simulated on the RTL alone. `make
eco4-gatesim-late` runs them on the ECO's routed chip netlist
(build/doune_fbc4_eco/final.v of 04:44, md5 92056fd3e63c), with the routed
fbc_lane_lp netlist in place of the lane's RTL, the kit's cell and SRAM
models, the ECO's bench and no timing. The flops start at X and leave it
through RST_N. test=late also runs with every flop started at one and with
flops drawn from seed 7. A run passes on BENCH PASS with no line of error,
failure or assertion in its log. At 0104f35, on 4 threads
(build/gatesim_eco4):

.. list-table:: Late runs on the routed netlists
   :header-rows: 1

   * - Run
     - CLK period (ns)
     - Flops at start
     - Result
     - Run time (s)
   * - test=late
     - 9.52
     - X
     - BENCH PASS
     - 11.3
   * - test=late_readback
     - 9.00
     - X
     - BENCH PASS
     - 5.7
   * - test=late_modes
     - 9.52
     - X
     - BENCH PASS
     - 10.9
   * - test=late_band
     - 9.115
     - X
     - BENCH PASS
     - 13.0
   * - test=late
     - 9.52
     - all ones
     - BENCH PASS
     - 13.1
   * - test=late
     - 9.52
     - seed 7
     - BENCH PASS
     - 11.5

The netlist's test=late prints the same INFO lines as the RTL's, among them
the five tap readbacks, IRQ checked against UPDATE_LATE at 13,966 RX_CLK
falling edges and the echo power of 8,813 before and 1,299 after
cancellation. On the RTL that run takes 5.0 s.

The bad case, `make eco4-gatesim-late-bad`, runs test=late at 9.52 ns on
release 1.6's routed chip (build/doune_fbc4/final.v), which has neither the
guard nor UPDATE_LATE. It must end in the bench's BENCH FAIL, and it does,
in 11.8 s with 20,601 errors. The first is the IRQ_PENDING read after the
first late swap position, and 37 of the 40 errors shown are IRQ low at an
RX_CLK falling edge after it:

.. code-block:: text

   609095.0 ns ERROR register 06 after the first late swap position: expected 0020 read 0000
   612850.0 ns ERROR IRQ 0 at F(3498), though a swap position from 0 to 3495 was late
   BENCH FAIL test late, 20601 errors

Not run: the netlist runs with SDF timing, and the monitor of the limit runs,
whose references name RTL signals. The bench shows only its first 40 errors,
so the bad case does not say from which sample TX_D differs. The all-ones and
seeded starts set the flops alone, and the SRAMs start as their models do.

Stop recovery by CLK phase
--------------------------

Release 1.8 runs down to 100.0 MHz, but its recovery after a CLK stop had
been derived at 117.6 MHz only and measured once at 105 MHz, in
test=fullscale (section Release 1.6 at 9.52 ns). Read pacing reads a
backlog 17 cycles apart and counts that interval in running CLK cycles
across the stop, so the last read before a stop sets the rising edge on
which the backlog is first read again. These runs measure which samples the
testbench's three-edge stop sends as zero at each CLK period and phase, and
where CLK's first rising edge lies after it runs again at T.

The bench runs as released (test=underrun, the stop_short case, k = 3,482)
on release 1.8's sources in build/eco4/src, which make eco4-sources makes
at release 1.8's commit bc4f1f1 (the patch series is unchanged since), with
a wrapper of our own written by scripts/stop_sweep.py. The wrapper holds CLK low once during RST_N for
i p / 96 ns (i = 0 to 95), which moves every later CLK edge against RX_CLK
by that much, so i = 0 is the bench as released. It counts the flips of the
transmit interface's underrun toggle, one at F(n + 3) for every sample n
sent as zero, and notes the rising edges from the last read before the stop
to the stop, the first read after T and CLK's first rising edge after T. A
run ends 100 RX_CLK periods after the stop, before the bench's verdict. All
runs are at RX_CLK 170 ns, one at a time on four threads:

.. code-block:: text

   python3 scripts/stop_sweep.py --periods 8.5 9.0 9.52 9.8                          # 384 runs, 11 minutes
   python3 scripts/stop_sweep.py --periods 10.0 --phases 4 --watch 1160              # 4 runs, 8 s
   python3 scripts/stop_sweep.py --test fullscale --periods 8.5 9.52 --phases 1 --watch 40

.. code-block:: text

   SWEEP offset 0.0000 period 9.520 k 3482 phase 1.360 rises_after_read 13 first_rise 4.760 first_read 4 zeros 32 first 0 last 31 restart 0
   SWEEP offset 3.9667 period 9.520 k 3482 phase 5.327 rises_after_read 12 first_rise 4.760 first_read 5 zeros 34 first 0 last 33 restart 0
   SWEEP offset 2.5000 period 10.000 k 3482 phase 2.500 rises_after_read 12 first_rise 5.000 first_read 5 zeros 1157 first 0 last 1156 restart 0

.. list-table:: Samples sent as zero after the three-edge stop of test=underrun, by CLK phase
   :header-rows: 1

   * - CLK
     - Rising edges from the last read to the stop
     - First read after T, rising edge
     - Last sample sent as zero, derived
     - Runs
   * - 8.50 ns
     - 14, 13
     - 3, 4
     - k+9, k+9
     - 93 and 3 of 96, k+9
   * - 9.00 ns
     - 14, 13
     - 3, 4
     - k+14, k+15
     - 5 of 96 k+14, 91 k+15
   * - 9.52 ns
     - 13, 12
     - 4, 5
     - k+31, k+33
     - 20 of 96 k+31, 76 k+33
   * - 9.80 ns
     - 12, 11
     - 5, 6
     - k+80, k+83
     - 75 of 96 k+80, 21 k+83
   * - 10.0 ns
     - 11 or 12
     - 5 or 6
     - none recovered
     - 4 of 4, every sample from k to k+1,156, no restart

In all 388 runs of test=underrun CLK's first rising edge came p/2 after T,
and the samples sent as zero ran from k without a gap. At each period the
outcome took exactly the two values that the specification derives (section
Recovery after a stop below 117.6 MHz), in the share of phases that its
thresholds on a give (2.8, 5.3, 19.8 and 75.4 of 96). A phase in which
CLK's first rising edge comes soon after R(k) leaves one more edge after
the read of sample k - 1, so pacing lets the first read after T come a cycle
earlier and fewer samples go out as zero. No run at 9.52 ns sent a sample
after k+33 as zero. test=fullscale, whose stop comes at sample 96, sent up
to k+33 at 9.52 ns and k+9 at 8.50 ns, first reading on rising edges 5
and 3. At 10.0 ns, 17 cycles a sample, reads come exactly one an RX_CLK
period, so the backlog of three never drains and no restart is made, and
the runs end 8 periods before the bench's second stop.

Where CLK stops decides q. The bench's CLK generator looks at its run flag
only after each falling edge, so CLK stops low at its first falling edge at
or after the stop time, and a rising edge due less than p/2 after that time
still comes. The derivation counts the rising edges before R(k) + 140 ns +
p/2 for that reason. The sweep's logs give the measured count
(rises_after_read) and a (phase) of every run, and the count equals the
derivation's q in 383 of the 384 runs at 8.50 to 9.80 ns. The other run,
at 9.00 ns with a = 0.500 ns, has a rising edge exactly p/2 after the stop
time, which did not come (13 edges), as the stop at the falling edge at the
stop time has it. The derivation had taken the integer part of
(140 - a) / p - 1.5, 14 there, and now takes the largest integer below it,
with its table's thresholds on a given as "below". Counted as rising edges
before the stop time, which is how the interface specification's "at the
end of the cycle under way" reads with cycles from rising edge to rising
edge, the count matches in only 190 runs. Counted that way, q at 9.52 ns is
12 for a below 6.72 ns and 11 from it, the first read after T comes on
rising edge 6, and samples up to k+34 would go out as zero. The interface
specification's section Underrun now gives the generator's stop, with which
every example's figure was made. No run was made for this. The examples
were checked against the sweep's logs and the derivation:

.. list-table:: Stop examples of the interface specification under its stop definition
   :header-rows: 1

   * - Example
     - Figure
     - Made by
   * - Underrun, 8.50 ns
     - k to k+9 zero, every sample from k+16 on exact
     - this sweep, 96 of 96 phases k+9 (q 14 or 13, f 3 or 4 by the
       derivation)
   * - Underrun, 7.50 ns
     - k to k+5 zero
     - the derivation alone (q 16 or 17, f 3), since this sweep has no
       7.50 ns run and no run record gives the figure
   * - Underrun, 9.00 to 10.0 ns
     - the table above
     - this sweep
   * - Overrun and its restart, all periods
     - samples waiting and dropped, the hold's end
     - counted from T and from the RX_CLK edges that the stop spans; the
       last rising edge comes before R(k+1) - 30 ns + p/2, before sample k
       enters the FIFO, in either reading
   * - 10 MHz profile, stops from 5 ns before R(k+1)
     - some of k to k+15 zero, the restart's edges
     - the last rising edge comes no later than 0.75 ns before R(k+1) at 8.50 ns,
       before sample k enters the FIFO, so the same samples wait

The interface specification had let a stop that pacing recovers be
recovered anywhere down to 100 MHz, only with more samples sent as zero,
which is false at 100.0 MHz, and it quoted k+33 at 105 MHz, which holds in
76 phases of 96. Its section Release 1.8, the specification's
section Recovery after a stop below 117.6 MHz and the README's known limits
now give the derived bounds with these figures, and the interface
specification says where CLK's first rising edge lies after T. The
derivation of section Recovery after a CLK stop now lets pacing hold the
first read back until cycle 17, so pacing alone puts every sample on time
from 30 RX_CLK periods rather than 25. The bounds of 48, 64 and 80 periods
at 117.6 MHz stand.

Not run: any RX_CLK but 170 ns; any stop but the bench's three-edge stop,
so the bound's worst case (five waiting, the last written a period before
T, a read just before the stop) and the 80-period bound at 106.7 MHz are
derived only; the netlists; the bench's verdicts at these periods, which at
9.52 and 9.80 ns fail from sample 3,457 on because the stop_short case is
made at 8.50 ns and the taps there step every second symbol. At 10.0 ns
with i = 0, CLK's rising edges fall on RX_CLK's rising edges before the
stop, an order that the simulator settles one way. That run gives the same
outcome as the other three.

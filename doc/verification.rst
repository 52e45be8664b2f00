Doune-FBC verification plan
===========================

The chip is verified at its pins by one self-checking testbench, tb/fbc_tb.sv,
which drives RX_D and RX_CLK as the transceiver would, talks to the registers
over SPI, and checks every transmit sample against data that the reference
model produced. The lanes are tested where they stand, inside the chip. The
testbench is written from the specification and the interface specification,
not from the RTL.

Reference model
---------------

model/fbc_model.py is a bit-accurate model of the datapath at sample level:
cancel path, lanes, symbol timing and lock, estimator, tap update and bank
swap, as the specification defines them. model/make_cases.py builds each
case: a wanted OFDM-like signal with a 64-sample cyclic prefix, an echo channel
that feeds the model's own transmit samples back into the receive samples
(the loop is closed inside the model), and the model's transmit samples. Its
output is committed in tests/cases/ with the generator named in each file's
first line, and `make cases` rebuilds it.

Case files
----------

Each case NAME has three files, read with $readmemh:

.. list-table::
   :header-rows: 1

   * - File
     - Words
     - Content
   * - NAME.vec
     - one 48-bit word per sample n, from n = 0
     - bits 47:36 rx.i, 35:24 rx.q (to drive), 23:12 t.i, 11:0 t.q
       (expected on TX_D)
   * - NAME.cfg
     - 16 words of 32 bits
     - see below
   * - NAME.taps
     - 16 LANES words of 48 bits
     - the active bank's taps after the last sample, lane 0 tap 0 first, in
       the coefficient word layout

NAME.cfg words: 0 sample count, 1 CTRL, 2 GAIN, 3 STEP, 4 PEAK_MIN, 5 the
first sample n whose state is locked (0xFFFFFFFF if never), 6 pred after the
last sample, 7 LANES, 8 the active bank after the last sample, 9 the number of
bank swaps, 10 the number of the first sample sent with new taps (0xFFFFFFFF if
none), 11 the echo power before cancellation and 12 after, over the last 1,152
samples (or the whole of a shorter case), in units of one LSB squared, 13 the
first sample after the first lock whose state is unlocked again (0xFFFFFFFF
if none), 14 and 15 zero.

The settings in words 1 to 4 are in force from sample 0. A case whose settings
differ from the reset values is run by setting CTRL.DP_RESET, writing the
settings, and clearing DP_RESET, after which the samples are numbered from 0
again.

The cases are listed below. Settings not named are the reset values, and
every wanted OFDM signal starts its first prefix at sample 0 unless stated.

.. list-table::
   :header-rows: 1

   * - Case
     - Samples
     - Wanted signal, echo and settings
   * - workload
     - 9,216
     - OFDM, echo of gain 0.2 at lag 16 and 0.1 at lag 30, STEP 3
   * - slow
     - 1,500
     - OFDM, no echo
   * - rst
     - 1,200
     - OFDM, no echo
   * - dp_reset
     - 1,200
     - OFDM, no echo, CTRL 0x0001 and GAIN 0x180
   * - symsync
     - 5,040
     - noise for 100 samples, OFDM from sample 100 to 2,499, then zero, no
       echo, CTRL 0x0000
   * - fullscale
     - 1,200
     - -2048 on I and Q for 600 samples, then +2047, GAIN 0xFFF
   * - drift
     - 4,100
     - OFDM with sample 1,728 sent four times, no echo
   * - silence
     - 2,500
     - zero, no echo
   * - underrun
     - 400
     - OFDM, no echo, CTRL 0x0000

In the drift case lock is declared at sample 1,728 with pred 574. The three
extra samples move every later symbol end three samples later, and with the
usual wander of the peak the tracking searches give hits of +3 and +5. Their
sum reaches 8 and pred moves to 575 at sample 3,167, which no other case
reaches. That move abandons the capture in progress, so the swap at sample
3,452 is followed by no other before the case ends, and the bank must stay
as it is at sample 4,028, where a swap would fall.

In the symsync case the noise gives the first search a counted peak at
position 575, which the OFDM peaks at 99 do not agree with, so acquisition
starts again and locks at sample 2,304 as it would without the noise. The
wanted signal stops at sample 2,500, after the first tracking hit, and lock
is released at the fourth miss that follows, from sample 4,996.

In the silence case the metric stays at zero, so no peak ever counts and the
model never locks.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - test=workload
     - sustained run at the fastest RX_CLK (170 ns) with an echo, through
       lock, eleven tap updates and convergence, every sample checked against
       the model and its latency checked, prints FIGURE msps. Six readbacks
       of lane 0 are made while its first tap update runs, and after the
       stream one learned tap reads zero in both banks once DP_RESET has been
       set and cleared
   * - test=slow
     - RX_CLK at the slowest drift (188 ns), every sample and its latency
   * - test=phase
     - RX_CLK phase against CLK stepped so that the receive pointer crosses as
       late as possible, which puts the cancel path at its deadline
   * - test=rst
     - RST_N in mid-traffic, then a register access in the first cycle after
       it ends and samples checked from the new sample 0
   * - test=dp_reset
     - DP_RESET in mid-traffic, TX_D zero while set, readback answers zero,
       then samples checked from the new sample 0
   * - test=spi
     - every register, write and read back at 10 MHz, a frame cut short, the
       first frame after RST_N and after a cut frame, interrupts, and RST_N
       falling at bit 20 of a write to STEP, which the host finishes in
       reset, with STEP at its reset value afterwards
   * - test=symsync
     - known prefix position, SYMBOL_END checked, LOCK's rise and fall each
       within one sample period of the model, a STATUS read whose bit 24
       comes 150 ns before LOCK can rise returns LOCKED clear, lock gained
       and lock lost pending at the end
   * - test=fullscale
     - full-scale negative residual, compared with the model
   * - test=drift
     - symbol boundary moved three samples after lock, every sample and its
       latency, LOCK, and SYMBOL_END against the model's pred after the move,
       and no swap after the capture that the move abandons
   * - test=silence
     - RX_D at zero from RST_N with every interrupt enabled, LOCK and IRQ low
       throughout, TX_D zero, STATUS and IRQ_PENDING zero at the end
   * - test=underrun
     - a frame cut by CS_N at 20 bits in mid-traffic makes no write, then CLK
       stops for two sample periods (see below), the two samples due in that
       time are zero on TX_D and every other sample is as the model has it,
       the underrun bit alone is pending and IRQ is high, then RST_N with IRQ
       high, IRQ low during and after it
   * - test=overrun
     - the underrun case with only the overrun interrupt enabled, CLK stopped
       for twelve sample periods (see below), the twelve samples due in that
       time zero on TX_D and every later sample either zero or as the model
       has it, overrun and underrun pending and IRQ high, IRQ low once the
       overrun bit is cleared, then DP_RESET and every sample checked from
       the new sample 0 with nothing pending at the end

The underrun run stops CLK from 30 ns before sample 202 enters the receive
FIFO until 10 ns after sample 204 does. Sample 202 is 10 mod 16, so the
backlog of three samples forms while the read pointer is in the upper half
of its range. The samples waiting in the receive FIFO are then read on
consecutive CLK cycles, which breaks the spacing of at least 17 cycles that
the estimate queue, the lane sweeps and symbol timing assume. Their
assertions fire at once (symbol timing's no_overlap first), so the bench
switches every assertion off from the stop until the RST_N at the end of the
run, which clears that state. Verilator, in which the sign-off check runs
the bench, ignores the scope of $assertoff, so no unit can be switched off
alone. CANCEL_EN is clear in this case, so each transmit sample depends on
its own received sample only and is still checked.

The overrun run stops CLK from 30 ns before sample 100 enters the receive
FIFO until 10 ns after sample 111 does. Samples 100 to 107 wait in the FIFO,
and 108 to 113 are dropped, the last two after CLK runs again. Samples 100 to
111 must be zero on TX_D because none of them can be written in time. From
sample 112 until DP_RESET the interface specification allows zero for any
sample, so the bench accepts zero or the model's value there but never another
sample's data, and prints how many were zero. The assertions are off from the
stop until DP_RESET is set.

Not exercised: scan mode, which the scan shift simulation of the final netlist
covers.

Release 1.1 bench
-----------------

Release 1.1's bench is release 1.0's with the patch eco/tb.patch, run on the
patched RTL (build/eco/src after make eco-sources, design file
designs/doune_fbc_eco.json). It keeps the twelve runs and their names. Three
runs check something new, since the bench may hold no more runs than
sign-off takes:

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows in release 1.1, and why it changed
   * - test=underrun
     - case stop_short with CANCEL_EN and ADAPT_EN set. CLK stops across
       three receive FIFO writes at sample 3,482, after lock and the first
       tap update, with a tap update and a capture under way. Read pacing
       recovers: samples 3,482 and 3,483 must be zero, those up to 3,497
       zero or their value (both edges alike), and every later one exact,
       with LOCK high throughout and only the underrun bit pending. A second
       stop across seven writes at sample 4,650 restarts the datapath: LOCK
       low within four CLK cycles, lock lost and underrun pending, new sample
       0 at R(4,663), every sample from there exact, zero for the quiet
       samples. The 20-bit frame cut by CS_N, the taps read back and the
       RST_N at the end are kept from 1.0's run. 1.0's run checked the samples
       after a stop with CANCEL_EN clear only, which the recovery no longer
       needs.
   * - test=overrun
     - case stop_long with CANCEL_EN and ADAPT_EN set. CLK stops across twelve
       writes at sample 3,600, so four samples are dropped while it is
       stopped and the chip restarts: LOCK low by R(3,613), lock lost,
       underrun and overrun pending (the four drops cancel in the toggle, so
       the overrun comes from the full FIFO), new sample 0 at R(3,618), every
       sample compared with the model, zero from 3,600 to new sample 35, lock
       gained again at sample 5,778 within one period of the model, a swap
       after it and the taps read back. DP_RESET then still acts: LOCK low,
       a readback answers zero, 600 samples from the new sample 0, both banks
       of a learned tap zero, nothing pending. 1.0's run needed DP_RESET to
       recover.
   * - test=rst
     - as before, with RST_N rising 119 ns after an RX_CLK rising edge
       instead of 40 ns, so that the first receive FIFO read after the reset
       follows a long idle time at a phase where a pacing counter that wraps
       would hold it back past its deadline (a mutant that survived the first
       run)

Every run keeps its assertions on. In 1.0 the underrun and overrun runs
switched them off around the stop, because the backlog broke the spacing
that the lanes, the estimate queue and symbol timing assume. On 1.0's RTL the
two new runs fail at once on symbol timing's and the cancel path's
assertions, and with those stops lifted, on samples (test=underrun from
sample 3,484, test=overrun with LOCK high after the stop, no overrun event and
TX_D zero for good).

The cases are indexed by RX_CLK period from the first sample after DP_RESET,
and the expected value of a sample that is lost or quiet is zero. cfg word 14
is the first stop's sample k, word 15 the first sample that must be exact
after it (stop_short) or new sample 0 after the restart (stop_long), and word
13 the first sample unlocked after the first lock, which is the second stop's
new sample 0 in stop_short and the relock in stop_long. The echo of both
cases is formed in the closed loop from the model's transmit samples, which
for stop_short includes samples that the chip sent as zero because they were
late, so that stretch of the stimulus is not the physical echo.

.. list-table::
   :header-rows: 1

   * - Case
     - Samples
     - Wanted signal, echo and settings
   * - stop_short
     - 5,050
     - OFDM (seed 42), the workload's echo and STEP 3, stops at 3,482 (three
       edges) and 4,650 (seven edges)
   * - stop_long
     - 6,450
     - OFDM (seed 43), the workload's echo and STEP 3, stop at 3,600 (twelve
       edges)

The first run of the new bench on the patched RTL found a fault in the patch:
a receive FIFO read made as a restart began was counted as a quiet sample,
so new sample 35 went out with a value and ten later samples were one LSB
off. The patch now counts reads outside the restart only.

Mutants on the patched RTL, with `signoff run signoff/doune_fbc_eco.toml
--only lock,design,bench,coverage,mutants -j 6` at the default seed:

.. list-table::
   :header-rows: 1

   * - Bench
     - All caught
     - Control caught
     - Lines, branches
   * - first 1.1 bench
     - 86.667% (26 of 30)
     - 85% (17 of 20)
     - 98.59%, 97.36%
   * - with the better tests
     - 93.333% (28 of 30)
     - 90% (18 of 20)
     - 98.78%, 97.60%

The better tests caught u_rx_fifo.waiting[1] inverted (the seven-edge stop
restarts late), bit 3 of the receive FIFO's read pointer synchronizer stuck at
0 (a false full once the backlog forms in the upper half of the pointers'
range) and the pacing counter's saturation stuck off (test=rst). The
remaining survivors are 1.0's SCAN_EN pad, lane port_pending and
'!update_busy' (table below), and '!restart' stuck at 1 in u_cancel.t_valid.
That one lets a sample that is in the cancel path as a restart begins reach
the lanes, the transmit FIFO and the estimator, but each is cleared before it
shows: the quiet samples flush the lanes, the restart clears the transmit
FIFO's written count, and the estimator sees lock low. A throwaway bench that
moved the second stop in 5 ns steps produced the extra pulse and found TX_D,
LOCK, IRQ and MISO unchanged at every sample.

Transmit FIFO fix
-----------------

test=overrun first failed on samples 109 and 110. They were among the
dropped samples, but they went out carrying the data of samples 101 and 102,
eight periods late, where the interface specification (sections Converter
ports and Underrun) requires zero for a sample that was not ready in time and
never sends a late sample in a later period. The run's log showed:

.. code-block:: text

   37313.0 ns ERROR TX_D sample 109 I expected 000 seen ef6
   37483.0 ns ERROR TX_D sample 110 I expected 000 seen 03c
   INFO 97 of the 97 samples from 112 to DP_RESET sent as zero
   BENCH FAIL test overrun, 4 errors

The transmit FIFO judged a sample ready from the difference of its 4-bit
counts of samples written and read, and took a difference of 8 or more as a
written count that lags. While CLK was stopped the reader counted on, and
once it was nine or more samples ahead the difference wrapped round and read
as ready, with the slots holding samples of the backlog. Variants of the run
with other stop lengths, not kept in the bench, sent old data after stops of
11 to 22 periods. The reader's lead grows by one a read at most, so it is
exactly eight at a read before it can wrap. The FIFO now sets an out-of-step
flag at such a read and takes no slot as written until the receive side is
reset by RST_N or DP_RESET. test=overrun and every other run pass with it
(sign-off's bench, coverage and mutant checks of the chip).

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic at each level, and runs each of that level's bench runs on
every mutant. Figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - All caught
     - Control caught
   * - doune_fbc
     - before the underrun run
     - 86.667% (26 of 30)
     - 70% (14 of 20)
   * - doune_fbc
     - now
     - 93.333% (28 of 30)
     - 95% (19 of 20)
   * - fbc_lane
     - before
     - 93.333% (28 of 30)
     - 90% (18 of 20)
   * - fbc_lane
     - now
     - 93.333% (28 of 30)
     - 90% (18 of 20)

Every row comes from `signoff run signoff/NAME.toml -j 4` with
`--only mutants` on the bench before the underrun run was added, and with
`--only lock,design,bench,coverage,mutants` on the present one, both at the
default seed on the same RTL, so the draw is the same. In two such runs of
the bench before test=overrun the chip's eleven bench runs took 1.7 and 3.1 s
in the simulator, with the machine less and more loaded, and the lane's one
run 0.85 and 0.98 s. With test=overrun the twelve runs took 3.6 and 3.9 s on
a loaded machine, 0.1 s of each in test=overrun, and the lane's run 1.07 s.
Twelve is the most runs that signoff takes.

With the transmit FIFO fix every run passes, and the whole sign-off run of
make signoff at 691b330 gave the "now" figures above at both levels, with
98.5% of lines and 97.2% of branches covered at the chip and 100% and 96.2%
at the lane.

Tests added for the survivors of the earlier runs:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - u_tx_if.underrun_toggle stuck at 0
     - test=underrun (IRQ and the underrun bit)
   * - bit 3 of the receive FIFO's read pointer synchronizer stuck at 0
     - test=underrun (a false full drops sample 205)
   * - u_regs.read_en stuck at 1 for rdata
     - test=symsync (STATUS read across the LOCK rise)
   * - u_estimator.rb_pending cleared when not served
     - test=workload (readbacks during the first update)
   * - u_cancel.swap_taken never set
     - test=drift (no second swap at sample 4,028)
   * - u_symsync.miss_count wrong after a hit
     - test=symsync (LOCK fall)
   * - u_symsync.peak_gap never loaded
     - test=symsync (LOCK rise)

Survivors that no legal stimulus reaches:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - SCAN_EN pad stuck at 0 (chip)
     - In the RTL, SCAN_EN reaches only the test enables of the clock gates.
       It may be high only in shift mode, where the chains carry the data,
       and the chains exist only in the stitched netlist. The scan shift
       simulation of the final netlist covers it.
   * - port_pending of lane 0 never reset (chip)
     - The estimator is reset with the lane, and the lane copies its request
       fields every cycle, so a request left pending through a reset becomes
       a read of word 0. It is served within about 50 CLK cycles after the
       reset ends, when word 0 is zero from the clear, and its acknowledge
       finds no request outstanding, because a readback needs a whole SPI
       frame after the reset and a tap update needs lock.
   * - '!update_busy' stuck at 1 in mac_start (chip)
     - The update ends about 4,900 cycles after the last tail word at two
       lanes (MAC 4,224 and update about 640), while the next capture is
       full one symbol later, at least 576 x 19 cycles. No capture is ever
       full while an update runs.
   * - clear_addr[4] inverted (lane)
     - The inverted bit changes only the order in which the clear visits the
       words (16, 1, 18, 3 and so on). It still writes each of the 32 words
       once, in 32 cycles, and nothing reads the SRAM during the clear.
       test=workload now reads a learned tap in both banks after DP_RESET.
   * - sum_out_valid never reset (lane)
     - The lane's reset comes from the clk reset synchronizer, which holds it
       for two CLK edges after RST_N or DP_RESET ends. At those edges
       sum_out_valid loads sum_add, which is zero because its inputs are held
       in reset.
   * - in_valid inverted in the sweep_zero logic (lane)
     - The two differ only for a shift during the 32-cycle clear after a
       reset. The first sample reaches lane 0 at least three RX_CLK periods
       (about 70 CLK cycles) after the lane leaves reset, because the
       receive side is released two RX_CLK edges after the clk side.
   * - sum_add stuck at 1 for sum_out_i (lane)
     - It changes sum_out_i in cycles where sum_out_valid is low. The cancel
       path and the next lane read the sum only with its valid, and the lane
       ports are not seen from the chip's pins.

Three-lane derivative bench
---------------------------

The derivative doune_fbc3 is release 1.1's chip with LANES = 3, and it is
verified with release 1.1's bench. `make fbc3-sources` copies rtl/ and tb/ to
build/fbc3/src and applies eco/rtl.patch and eco/tb.patch, then the
derivative's own two patches: doune_fbc3/rtl.patch sets LANES to 3 in
fbc_pkg, and doune_fbc3/tb.patch makes load_case read tests/cases/lanes3/
instead of tests/cases/. Nothing else in the bench changes, so the twelve
runs are release 1.1's (design file designs/doune_fbc3.json).

`make fbc3-cases` writes the three-lane cases with the generator's
``--lanes 3``. They have the wanted signals, echoes, settings and stops of
the two-lane cases, and the model runs 48 taps (lags 4 to 51). Word 7 of each
.cfg is 3 and each .taps holds 48 words. Every part of the bench that depends
on the lane count takes it from word 7: the taps read back (the last is lane
2 tap 15), the time of the readbacks during the first tap update, and the
quiet samples after a restart. The model sends 16 LANES + 4 samples as zero
after a restart, 52 at three lanes. test=underrun and test=overrun first
check that the case is zero from the stop to new sample 51 (check_quiet_case
in the bench) and then compare every sample with it. New sample 52 is the
first nonzero one in both stop cases, so a chip with two lanes' count of 36
quiet samples fails at new sample 36, and one with 53 at new sample 52.
Comments in the locked RTL and bench that give 36 quiet samples, or zero to
new sample 35, describe the two-lane chip.

`make cases-check` rebuilds both sets and compares them with the committed
files, and `make cases-check-bad` shows it failing on a two-lane control file
put in place of a three-lane one. model/test_model.py works a restart at
three lanes by hand (taps at lags 4 and 51, 52 samples of zero) and the MAC
at lag 51.

The case figures that differ from the two-lane ones (echo power over the last
1,152 samples, in LSB squared):

.. list-table::
   :header-rows: 1

   * - Case
     - Zero after the restart
     - Echo power, three lanes
     - Echo power, two lanes
   * - workload
     - no restart
     - 9,023 to 760 (10.7 dB)
     - 9,005 to 603 (11.7 dB)
   * - stop_short
     - samples 4,650 to 4,662 and new samples 0 to 51, from sample 4,663
     - 9,020 to 5,553
     - 9,126 to 5,085
   * - stop_long
     - samples 3,600 to 3,617 and new samples 0 to 51, from sample 3,618
     - 9,584 to 7,597
     - 9,584 to 7,570

Apart from LANES and the echo power, every .cfg word is the same as at two
lanes, so lock, pred, the swaps, the stops and the relock fall on the same
samples (workload locked from 1,728 with 11 swaps and new taps from 3,456,
stop_long relocked at 5,778). The generator prints these figures, and the
runs print the echo power from the case.

The results come from one run, `signoff run signoff/doune_fbc3.toml -j 4
--only lock,design,bench,coverage,mutants` on the sources of make
fbc3-sources at the default seed. It gave SIGNOFF PARTIAL with lock, design,
bench, coverage and mutants passed. Every run passed, so the derivative
needs no RTL change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Required
   * - Bench runs
     - 12 of 12 BENCH PASS, every sample sent checked against the case at
       four RX_CLK periods
     - all
   * - FIGURE msps (test=workload)
     - 5.882
     - at least 5.6
   * - Zero samples after a restart (test=underrun, test=overrun)
     - 52, new samples 0 to 51
     - 16 LANES + 4
   * - Lines covered
     - 98.78% (1,051 of 1,064)
     - 90%
   * - Branches covered
     - 97.60% (406 of 416)
     - 90%
   * - Mutants caught, all
     - 96.667% (29 of 30)
     - 26 of 30
   * - Mutants caught, control
     - 90% (18 of 20)
     - 14 of 20
   * - Simulator time of the twelve runs
     - 4.45 s
     - under 40 s

The mutant check set aside 13 draws that change only an SRAM's idle pins,
reads that nothing uses, the order of words, or scan mode, and drew others.
Three survived, and none can be caught through the case files:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - SCAN_EN pad stuck at 0
     - As in release 1.0. The bench holds SCAN_EN at 0, so no case reaches
       it. The scan shift simulation of the derivative's routed netlist, an
       own check of make signoff, shifts all four chains through the pad.
   * - '!restart' stuck at 1 in u_cancel.t_valid
     - As in release 1.1. The sample in the cancel path as a restart begins
       reaches the lanes, the transmit FIFO and the estimator. The 52 quiet
       samples flush it from the 48 taps, the restart clears the transmit
       FIFO's written count, and the estimator sees lock low. Three-lane
       stop cases (not kept) with both restarting stops moved by 1, 2, 3
       and 5 samples ran on the mutated bench, and
       test=underrun and test=overrun passed each time. The stop's timing
       against RX_CLK is fixed in the bench.
   * - '!update_busy' stuck at 1 in mac_start
     - At three lanes the MAC (6,272 cycles) and the tap update (about 960)
       end about 381 samples after the last tail word. The next capture is
       full at least 575 samples later, and a restart or a move of pred
       abandons the capture under way, so no capture is full while an
       update runs.

The other sign-off checks of the derivative, gate-level simulation among
them, need its netlists and layout and were not run here.

Release 1.3 bench
-----------------

Release 1.3's doune_fbc3 is verified with the same locked bench and the same
three-lane cases, on its own sources: make fbc3-sources now also applies the
revision's four patches (doune_fbc3/restart.patch, lane_lp.patch,
chip_gates.patch and reset_gates.patch). Nothing at the pins changes, so the
twelve runs and their checks are release 1.2's. fbc_lane_lp is tested where
it stands, in the same runs (designs/fbc_lane_lp.json, instance
dut.u_core.g_lane[0].u_lane), and its power is lane 0's in the workload run.

Besides the sign-off checks we ran two benches of our own on the revision's
sources, kept out of the repository because they read inside the design:
every lane ran fbc_lane_lp beside a release 1.2 fbc_lane on the same inputs
in all twelve runs, comparing every output every cycle, and a random bench of
one lane against fbc_lane ran 400,000 cycles from each of three seeds with
resets, shifts 17 cycles apart, port reads and writes and sweeps during the
clear. Both gave no mismatch. Planted faults (the halves swapped, the mask
inverted, the read word's enable a cycle early, the sum gate on the wrong
valid) each gave mismatches, and two more fired the lane's own assertions. In
the workload run the lane's SRAM is enabled in 74,596 cycles against
148,231, and reads in 74,068 against 147,943. The chip's gated modules ran
the same way beside their release 1.2 originals, with no mismatch, and a gate
enable one cycle late gave 200,306.

Two faults were found on the way. The first trial of the chip's gates failed
six runs, because the bench's reset is low from the first instant and a
register behind a closed gate never saw it, so the settings registers read
zero. The second showed only from a random start: in the lane's gate-level
runs from seed 1, symbol timing's sum kept its start value, LOCK rose in
test=silence and test=drift missed samples. Release 1.2's three-lane RTL
fails the same way from that start, which its own sign-off never tried,
since the chip's gate-level runs simulate its own logic as a netlist and the
lane's runs used the two-lane chip. Both are fixed by letting every gate in
front of asynchronously reset registers open during reset (specification,
section Clock gates in the chip). From seed 5, which sign-off does not use,
the RTL still fails at once, because the SPI shifter, which has no clock
while CS_N is high, keeps its start value; release 1.2's RTL does the same,
and in silicon the asynchronous reset clears it.

The mutant check drew one survivor that a better test answers: the packed
write held to its first slot (pack_pending stuck at 0), which only a tap
update write meeting a shift shows. The locked bench's updates settle into a
rhythm in which that never happens. The added bench
tests/bench13/slow_workload_tb.sv runs the workload case at the slowest
RX_CLK of 188 ns with three readbacks of lane 0 during each tap update, which
moves an update write onto a shift, and checks all 9,216 samples at four
periods. It is an [[extra_bench]] of both configurations, so it counts in
work runs but not at --release.

.. list-table::
   :header-rows: 1

   * - Figure
     - fbc_lane_lp
     - doune_fbc3
     - Required
   * - Bench runs
     - 12 of 12 BENCH PASS
     - 12 of 12 BENCH PASS
     - all
   * - FIGURE msps (test=workload)
     - 5.882
     - 5.882
     - at least 5.6
   * - Lines covered
     - 100% (200 of 200)
     - 98.99% (1,080 of 1,091)
     - 90%
   * - Branches covered
     - 96.55% (56 of 58)
     - 97.37% (407 of 418)
     - 90%
   * - Mutants caught, all, with the added bench
     - 29 of 30
     - 29 of 30
     - 26 of 30
   * - Mutants caught, control, with the added bench
     - 18 of 20
     - 17 of 20
     - 14 of 20
   * - Mutants caught, locked bench alone
     - 28 of 30, 18 of 20
     - 29 of 30, 17 of 20
     - 26 of 30, 14 of 20
   * - Gate-level runs
     - pass from seeds 1 to 3 and all ones
     - pass from seeds 1 to 3 and all ones
     - all

The figures come from the whole sign-off runs of both levels in the work
build (runs/power_1.3.rst), with the added bench. The locked-bench-alone row
comes from the release bars of the clean build (runs/releases.rst), which
leave the added bench out. The
lane's two uncovered branches are the zero sum of a sweep made during the
clear, as in fbc_lane. The surviving mutants:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - fbc_lane_lp: word[61] inverted
     - The bit flips back in every cycle in which the word holds, and the
       upper half is used exactly one cycle after each load, so only shifts
       closer than 17 cycles could show it.
   * - fbc_lane_lp: sum_out_valid never reset
     - As in release 1.0, a difference shows only while its readers are in
       the same reset.
   * - fbc_lane_lp: in_valid inverted in sweep_zero
     - No shift reaches a lane during its 48-cycle clear.
   * - fbc_lane_lp: sum_add stuck at 1 for sum_out_i
     - It changes the sum only while its valid is low.
   * - doune_fbc3: '!restart' stuck at 1 in t_valid, '!update_busy' stuck
       at 1 in mac_start
     - As in release 1.2 (section Three-lane derivative bench).
   * - doune_fbc3: reads that nothing uses (the accumulator's and a lane's
       read enable stuck at 1), upper_valid never reset, a start count bit
       and a restart term of the receive FIFO's read data
     - Each changes no output. The mutant check sets such mutants aside or
       proves them equal where its analysis finishes.

Release 1.5 bench
-----------------

Release 1.5 (doune_fbc3_eco) adds CLIPPED, IRQ_PENDING bit 4, with its
enable. The model's patch (doune_fbc3_eco/model.patch) gives every transmit
sample a clip flag for each half, from the same rounding that gives the
sample, and tracks CLIPPED across clears. With ``--clip`` its case generator
writes the two cases in tests/cases/clip3, each with a ``.clip`` file of one
digit a sample (bit 1 for I, bit 0 for Q). The patched model still writes the
locked cases of tests/cases and tests/cases/lanes3 byte for byte, which the
cases check holds.

.. list-table::
   :header-rows: 1

   * - Case
     - Settings
     - What it holds
   * - edges, 1,128 samples
     - CTRL 0x0001, GAIN 0x110
     - a background of 1,927 and -1,928, which round to exactly 2,047 and
       -2,048 without clipping, then probes of 1,928 and -1,929 on I alone,
       on Q alone and on both, and a tail of clips
   * - cancel_off, 392 samples
     - CTRL 0x0000, GAIN 0x180
     - the same probes with CANCEL_EN off, where 1,365 lands exactly on
       2,047.5, the smallest value that clips

Both cases stay under two symbols, so symbol timing never locks and the taps
stay zero. The bench's patch (doune_fbc3_eco/tb.patch) runs them from the
fullscale run, after checking that the full-scale case leaves IRQ_PENDING at
0x0010, so the bench keeps its twelve runs. ``+test=clipped`` runs the same
steps alone. A monitor holds IRQ against the model's flags at every RX_CLK
falling edge: a clipped sample n with bit 4 enabled must show on IRQ by
F(n+2), and nothing may show before the sample enters the receive FIFO. The
steps are:

1. Reset values, 0x001F read back after 0xFFFF is written to IRQ_ENABLE, and
   IRQ_PENDING still zero after 0xFFFF is written to it with nothing
   pending.
2. Each probe of the edges case, with the bit cleared before it, raises IRQ,
   and the background never does.
3. With IRQ_ENABLE at 0x000F, clips pend (0x0010) and IRQ stays low, and
   setting bit 4 raises it. A clear while every sample clips still reads
   0x0010.
4. A clearing write moves one CLK cycle at a time across a single clip's
   load over 28 slots. Before the load, IRQ drops for a pulse that shrinks
   by one cycle a slot. In exactly one slot the clear meets the clip and IRQ
   stays high, and after it IRQ falls for good.
5. DP_RESET keeps both bits while set and after it is cleared, also when it
   is set during a tail of clips.
6. The cancel_off probes, with a write of 0xFFEF leaving bit 4 set.
7. RST_N in mid-traffic clears both bits, read in the first frame after it.

The spi run now expects 0x001F from IRQ_ENABLE, and the silence run enables
all five events. On release 1.4's RTL the patched bench fails the spi and
fullscale runs (bit 4 missing) and the clipped steps. Mutants of the patched
RTL, each made in a scratch copy and run with ``+test=clipped``, all fail:
Q or I ignored, a clear winning over a clip, a clip flag not tied to the
sample's load, comparisons off by one, a comparison before rounding, the
enable ignored or stuck, DP_RESET clearing the bit, a four-bit read, and a
clip gated by CANCEL_EN.

Not covered: a clip in a sample later sent as zero by an underrun, samples
dropped by a restart, and a sample loaded just before DP_RESET reaches the
cancel path. The interface leaves the outcome of the last free.

The sign-off command's checks of the ECO's sources (lock, design, bench,
coverage and mutants, work build) gave lines 98.99% and branches 97.37%,
with none of the gaps in the new logic, and 29 of 30 and 17 of 20 mutants
caught. It drew no mutant in the new logic, and the four survivors are those
of release 1.3 above.

Four-lane derivative bench
--------------------------

doune_fbc4 (release 1.6) is verified with release 1.5's bench on four-lane
cases. `make fbc4-sources` copies rtl/ and tb/ to build/fbc4/src, applies
the whole patch series and then the derivative's doune_fbc4/rtl.patch and
doune_fbc4/tb.patch, and writes the model with doune_fbc4/model.patch to
build/fbc4/model (design file designs/doune_fbc4.json). The twelve runs keep
their names.

Cases
~~~~~

`make fbc4-cases` writes tests/cases/lanes4 (the model's cases with
``--lanes 4``) and tests/cases/clip4 (the clip cases with ``--clip --lanes
4``) from the patched model. The model's patch changes only the case
generator. At four lanes the MAC and the tap update take longer, so the
update that stop_short's second stop must find under way ends at sample
5,128, after the 5,050 samples that the case has at two and three lanes. The
generator's own check stops there, and stop_short therefore runs to 5,250
samples at four lanes. Every other case has the samples, echo and settings
of the two-lane one, and the four-lane files say in their first line that
they come from the patched generator. The patched generator still writes
tests/cases, lanes3 and clip3 byte for byte.

.. list-table::
   :header-rows: 1

   * - Case
     - Zero after the restart
     - Echo power, four lanes
     - Echo power, three lanes
   * - workload
     - no restart
     - 9,004 to 817 (10.4 dB)
     - 9,023 to 760 (10.7 dB)
   * - stop_short
     - samples 4,650 to 4,662 and new samples 0 to 67, from sample 4,663
     - 8,759 to 5,533
     - 9,020 to 5,553
   * - stop_long
     - samples 3,600 to 3,617 and new samples 0 to 67, from sample 3,618
     - 9,595 to 7,869
     - 9,584 to 7,597

Lock, pred, the swaps, the stops and the relock fall on the same samples as
at three lanes (workload locked from 1,728 with 11 swaps and new taps from
3,456, stop_long relocked at 5,778 and swapped at 6,332). New sample 68 is
the first nonzero one after both restarts, so a chip with three lanes' count
of 52 quiet samples fails at new sample 52, and one with 69 at new sample 68.

`make fbc4-cases-check` writes both sets again into build/fbc4_cases and
compares them with the committed files. `make fbc4-cases-check-bad` puts
lanes3/stop_long.cfg into a copy of lanes4 and passes only if the check then
fails on that file and nothing else. It does, on the first line, word 7
(LANES 3 against 4) and the echo power in words 11 and 12.

Bench changes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Change at four lanes, and why
   * - every run
     - load_case reads lanes4, and the clip cases come from clip4.
   * - test=workload
     - The MAC takes 8,320 cycles at four lanes, so the first tap update is
       expected from sample 3,295 and the first swap comes at 3,453. The
       eleven frames of the readbacks take 227 samples, and started 40
       samples before the update, as in release 1.5, they ran past the swap
       ("readbacks ran past the first swap"). They now start at the latest
       sample that ends them 16 samples before the swap (3,213), and the
       last selections and the readback still fall in the update.
   * - test=spi
     - At four lanes every lane number names a lane (interface
       specification, section Four-lane derivative), so the check that lane
       LANES answers zero at once is replaced by a readback of lane 3 word 31
       through a lane request, which must answer zero after RST_N.
   * - test=fullscale (and +test=clipped)
     - three new clip steps in case stops, below.

Clip steps around stops and DP_RESET
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's bench left three outcomes of the interface specification
(section Release 1.5) untested: a clip in a sample that is later sent as
zero, clips in samples that an automatic restart drops, and a clip in the
last sample loaded before DP_RESET. The clip case stops (445 samples, CTRL
0x0001, GAIN 0x110) covers all three, after release 1.5's steps in the same
run. Its background sits at the limits that round to exactly 2,047 and
-2,048, as in the edges case, and only IRQ_ENABLE bit 4 is set. The model
gives the stream, with the restart, the quiet samples and a clip flag for
every sample that is loaded, and the generator checks that every dropped
and quiet sample would clip if it were loaded.

.. list-table::
   :header-rows: 1

   * - Step
     - What the bench does and checks
     - Outcome
   * - Clip in a sample sent as zero
     - Sample 96 clips both halves. CLK stops from 30 ns before R(97) until
       10 ns after R(99), as at the first stop of test=underrun. IRQ must be
       low until CLK runs, samples 96 and 97 zero on TX_D and 98 to 111
       zero or their value, and at R(112) IRQ must be high with
       IRQ_PENDING 0x0014 (underrun and CLIPPED).
     - passes: IRQ rose 7.5 CLK cycles after CLK ran again, and 8 of the 14
       samples from 98 to 111 went out as zero
   * - Clips in samples that a restart drops
     - CLK stops across seven edges from sample 200, as at the second stop of
       stop_short. Samples 200 to 212 (seven waiting in the receive FIFO and
       six captured while the restart acts) and the 68 quiet samples from
       new sample 0 at 213 would all clip. IRQ must stay low from before the
       stop until probe sample 309 enters the receive FIFO, IRQ_PENDING must
       read 0x0004 (underrun alone) at R(213), every sample must match the
       model (zero to new sample 67), and the probe must raise IRQ.
     - passes
   * - Clip in the last sample loaded before DP_RESET
     - Sample 405 clips and enters the receive FIFO at R(406). The write
       that sets DP_RESET ends 10 ns after R(407), one period later, by which
       time the sample has been loaded (interface specification, section
       Underrun). IRQ must be low until R(406) and high after the write,
       IRQ_PENDING must read 0x0010 while DP_RESET is set and after it is
       cleared, and IRQ_ENABLE must keep bit 4. The first 64 samples are
       then replayed.
     - passes

We tried each step against faults planted in scratch copies of the RTL, run
with ``+test=clipped``. Clips ignored while a second sample waits in the
receive FIFO pass every release 1.5 step and fail the first new step (IRQ
low after sample 96, IRQ_PENDING 0x0004). A clip flag reported at the next
sample's load fails the sweep of release 1.5 and the last new step, since no
sample is loaded after sample 405. DP_RESET clearing CLIPPED, and a clip flag
24 CLK cycles late, fail release 1.5's steps first. Removing the restart term
from the clip event, or from the pipeline stage in front of it, passes every
step, because at the stop timing that the bench uses no sample is in the
cancel path when the restart begins. The interface specification does not
say where a stop at another phase would leave a sample, so no step depends
on it.

Sign-off results
~~~~~~~~~~~~~~~~

The four-lane copy of the slow workload bench is an [[extra_bench]] of
doune_fbc4. make fbc4-sources writes it to build/fbc4/bench from
tests/bench13/slow_workload_tb.sv and tests/bench16/slow_workload_tb.patch,
which make it read lanes4 and time its readbacks by the four-lane MAC. It
runs at 188 ns with the readbacks 8 samples early. With the lane's packed
write held to its first slot (pack_pending stuck at 0, planted in a scratch
copy), it fails with 1,491 TX_D errors from sample 6,912 on, the first ones
one LSB off, while all twelve main runs pass. That is why it stays listed although the default draw
has no mutant there.

The figures come from one run, `signoff run signoff/doune_fbc4.toml -j 4
--only lock,design,bench,coverage,mutants --out build/bench4_signoff`, on
the sources of make fbc4-sources at the default seed. It gave SIGNOFF
PARTIAL with lock, design, bench, coverage and mutants passed, in 5 min 45 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Required
   * - Bench runs
     - 12 of 12 BENCH PASS, every sample sent checked against the case at
       four RX_CLK periods
     - all
   * - FIGURE msps (test=workload)
     - 5.882
     - at least 5.6
   * - Zero samples after a restart (test=underrun, test=overrun)
     - 68, new samples 0 to 67
     - 16 LANES + 4
   * - Lines covered
     - 99.18% (1,092 of 1,101), 99.2% by the main bench alone
     - 90%
   * - Branches covered
     - 97.63% (412 of 422), 97.4% by the main bench alone
     - 90%
   * - Mutants caught, all
     - 96.667% (29 of 30), the same by the main bench alone
     - 26 of 30
   * - Mutants caught, control
     - 85% (17 of 20), the same by the main bench alone
     - 14 of 20
   * - Simulator time
     - 7.92 s for the twelve runs, 1.16 s for the added bench
     - under 40 s

The mutant check set aside 10 draws that change only an SRAM's idle pins,
reads that nothing uses, the order of words or scan mode, and proved three
equal (a lane reset term of the estimator's sample load, upper_valid never
reset, a start count bit of the transmit interface). The four survivors are
doune_fbc3's, and none shows at the pins:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - lane 2's coefficient SRAM read enable stuck at 1
     - A read that nothing uses. The lane loads the read word into its own
       register only after its own reads.
   * - '!restart' stuck at 1 in u_cancel.t_valid
     - As at three lanes. The 68 quiet samples flush the sample from the 64
       taps, the restart clears the transmit FIFO's written count, and the
       estimator sees lock low. The clip event has its own restart term, and
       the restarting stops of the bench leave no sample in the cancel path
       when the restart begins.
   * - '!update_busy' stuck at 1 in mac_start
     - At four lanes the MAC (8,320 cycles) and the update (about 1,280)
       end about 480 samples after the last tail word at 170 ns, and the
       next capture is full at least 575 samples later. A restart or a move
       of pred abandons the capture under way.
   * - rd_restart stuck at 0 for the receive FIFO's rd_q
     - The restart still clears rd_valid, and rd_q is read only with it.

Uncovered are a capture abandoned in its tail region and a capture start
that finds its buffer busy, the estimator's zero answer in a cycle without a
readback, the lanes' zero sum during the clear, two branches of the
registers' readback handshake (the acknowledge of a stale request, and
DP_RESET set while COEF_BUSY is set), SCK edges after the 32nd bit of a
frame, pred moving backwards in tracking, and the scan output multiplexer.
None is in the logic that release 1.6 changes. The other
sign-off checks of doune_fbc4, gate-level simulation among them, need its
netlists and layout and were not run here.

Speed grade bench
-----------------

doune_fbc4_133 (releases 1.7 and 1.11) is verified with doune_fbc4's cases
and model and with doune_fbc4's bench under one patch of the grade's own.
`make fbc4-133-sources` copies rtl/ and tb/ to build/fbc4_133/src and
applies release 1.6's patch series, then doune_fbc4_133/rtl.patch,
which only renames the lane module to fbc_lane_133, and
doune_fbc4_133/tb.patch, which places the CLK stops that end in a restart
(below), and spi_crossing's patches last in release 1.11. The design files are designs/doune_fbc4_133.json and
designs/fbc_lane_133.json. The bench reads tests/cases/lanes4 and
tests/cases/clip4, and `make fbc4-sources` gives the four-lane model and the
four-lane copy of the slow workload bench. The lane is tested where it
stands, so fbc_lane_133's bench is the same chip bench with the same runs.

Clock period
~~~~~~~~~~~~

The bench takes its CLK period from the plusarg +period_ns and prints it in
the first line of every run (``INFO test workload, CLK period 8.500 ns``).
The sign-off command adds +period_ns with the design's own period, 7.5, as
the last plusarg of every run. The simulator takes the first of two equal
plusargs. We checked this with Verilator 5.046, the one the sign-off command
runs, on a module of a few lines that prints what $value$plusargs returns.
Given ``+period_ns=8.5 +period_ns=7.5`` it printed 8.5, and with the order
reversed 7.5. A run that names ``+period_ns=8.5`` itself therefore keeps
8.50 ns.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - CLK period
   * - fbc_tb, the design file's bench
     - the twelve runs
     - 7.50 ns, added by the sign-off command
   * - slow_workload_tb, an [[extra_bench]] of both levels
     - ``+rx_period_ns=188 +readback_lead=-8``
     - 7.50 ns, added by the sign-off command
   * - fbc_tb, an [[extra_bench]] of both levels
     - the twelve runs, each with ``+period_ns=8.5``
     - 8.50 ns

The grade also runs on doune_fbc4's boards at 8.50 ns, where a sample at the
fastest RX_CLK has 20 CLK cycles, the point that the schedules are built
for, so every run is repeated there. The runs whose timing is counted in CLK
cycles need it most: the workload (FIGURE msps, eleven tap updates and their
swaps, readbacks timed from the MAC), phase (the cancel path at its
deadline), drift (the swap after an abandoned capture) and the three runs
that stop CLK. test=rst at 8.50 ns also catches a read pacing counter that
wraps instead of holding at 31, which the longer sample period hides at
7.50 ns. An extra bench counts in the coverage and mutant checks only, and
not at a release run, so these runs are seen in those checks' logs and not
in the bench check.

First runs at 7.50 ns
~~~~~~~~~~~~~~~~~~~~~

With doune_fbc4's bench unchanged, nine runs passed at 7.50 ns, and
test=fullscale (3 errors), test=underrun (180) and test=overrun (125) failed,
in RTL and, in the sign-off run of the work build, on both netlists. All
twelve passed at 8.50 ns. These are the three runs in which a CLK stop ends
in an automatic restart. The overrun run printed:

.. code-block:: text

   INFO CLK stopped before R(3601), runs again after R(3612) at 632155.0 ns
   INFO LOCK fell 3.5 CLK cycles after CLK ran again
   645233.0 ns ERROR TX_D sample 3685 I expected 000 seen 1e3
   645913.0 ns ERROR TX_D sample 3689 I expected 01f seen 020
   INFO LOCK rose again -0.46 sample periods after sample 5778 was captured
   BENCH FAIL test overrun, 125 errors

The underrun run failed first at ``TX_D sample 4730 I expected 000 seen
e3c``, and fullscale at ``IRQ 1 at sample 281 after clips in samples that
the restart drops or sends quiet``.

Each of these stops ran CLK again 10 ns after its last stopped edge. A probe
of u_core.u_restart.restart in the overrun run showed the restart beginning
18.75 ns after CLK ran again and ending 480 ns later, 1.25 ns before
R(3615), where at 8.50 ns it ends 65.25 ns after that edge. The receive side
therefore left reset one edge earlier, and new sample 0 came one sample
earlier than the cases have it:

.. list-table::
   :header-rows: 1

   * - Run and case
     - Stop
     - Restart ends, 8.50 ns
     - Restart ends, 7.50 ns
     - New sample 0, case and 8.50 ns
     - New sample 0, 7.50 ns
   * - test=overrun, stop_long
     - R(3601) to R(3612)
     - 65.25 ns after R(3615)
     - 1.25 ns before R(3615)
     - 3,618
     - 3,617
   * - test=underrun, second stop of stop_short
     - R(4651) to R(4657)
     - 65.25 ns after R(4660)
     - 1.25 ns before R(4660)
     - 4,663
     - 4,662
   * - test=fullscale, clip case stops
     - R(201) to R(207)
     - 65.25 ns after R(210)
     - 1.25 ns before R(210)
     - 213
     - 212

The 68 quiet samples then ended one sample early, so the first nonzero
sample was one that the case expects as zero (3,685, 4,730 and 280), and in
fullscale it clipped and raised IRQ while the bench held IRQ low. The chip
kept the rule of the interface specification (section Overrun). Note that a
simulation without delays does not say which of the two samples becomes new
sample 0 in the chip, where the two clocks reach their registers with
different insertion delays, so the fix belongs in the stops and not in the
cases.

Restart stops of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

doune_fbc4_133/tb.patch applies on top of doune_fbc4's locked bench, which
stays as it is, and changes only the task that stops CLK. A stop across
CROWDED_STOP_EDGES (seven) or more edges ends in a restart, which covers
the clip case stops of test=fullscale, the second stop of test=underrun and
the stop of test=overrun (LONG_STOP_EDGES, twelve). For these, CLK runs
again 40 ns after the last stopped edge instead of 10 ns, so the same
samples wait and the same ones are dropped, and the cases stay as they are.
The bench then takes the hold's end as 66 to 68 CLK cycles after CLK runs
again, at the run's own period, and stops the run with an error if an
RX_CLK rising edge lies within 20 ns of it. The specification derives where
the hold ends at both periods (section Pins at 7.50 and 8.50 ns), and the
interface specification states the rule (section Faster speed grade).

The bad case, `make fbc4-133-restart-bad`, runs test=overrun at 7.00 ns,
where the hold lands on R(3615), and passes only if the run stops with the
check's error and BENCH FAIL. It does:

.. code-block:: text

   INFO CLK stopped before R(3601), runs again after R(3612) at 632185.0 ns
   632185.0 ns ERROR the restart after R(3612) ends 632647.0 to 632661.0 ns, within 20 ns of the RX_CLK edge at 632655.0 ns
   BENCH FAIL test overrun, 1 errors

.. list-table:: The three restarting runs before and after the patch
   :header-rows: 1

   * - Run
     - 7.50 ns, locked bench
     - 7.50 ns, with the patch
     - 8.50 ns, with the patch
   * - test=fullscale
     - BENCH FAIL, 3 errors
     - BENCH PASS
     - BENCH PASS
   * - test=underrun
     - BENCH FAIL, 180 errors
     - BENCH PASS
     - BENCH PASS
   * - test=overrun
     - BENCH FAIL, 125 errors
     - BENCH PASS
     - BENCH PASS

The runs also show the outcomes that the interface specification gives for
the two periods (section Faster speed grade). After the first stop of
test=underrun, which read pacing recovers, the run prints ``4 of the 14
samples from 3484 to 3497 sent as zero`` at 7.50 ns and ``8 of the 14`` at
8.50 ns, and the clip stop of test=fullscale after sample 96 gives the same
counts for samples 98 to 111. The bench allows any of these samples to be
zero or its own value, so it passes at both. LOCK's delays after F(L) come
from test=workload, symsync, drift, underrun and overrun, which check them
against one RX_CLK period at both periods.

Results
~~~~~~~

The figures come from two runs on the sources of make fbc4-133-sources,
which have not changed since d0b1535, at the default seed:
`signoff run signoff/doune_fbc4_133.toml --only
lock,design,bench,coverage,mutants --out build/trial133_cov` and the same
for signoff/fbc_lane_133.toml with ``--out build/trial133_lanecov``. Both gave
SIGNOFF PARTIAL with every check that they ran passed. The clean make
signoff at 5b6ec45 gave the same figures at both levels in their whole
sign-off runs, where gate-level simulation on both netlists also passed
every run from every start.

.. list-table::
   :header-rows: 1

   * - Figure
     - doune_fbc4_133
     - fbc_lane_133
     - Required
   * - Bench runs at 7.50 ns
     - 12 of 12 BENCH PASS (17 of 17 items)
     - 12 of 12 BENCH PASS (15 of 15 items)
     - all
   * - Runs at 8.50 ns, in the coverage check
     - 12 of 12 BENCH PASS
     - 12 of 12 BENCH PASS
     - all
   * - FIGURE msps (test=workload), at both periods
     - 5.882
     - 5.882
     - at least 5.6
   * - Lines covered
     - 99.18% (1,092 of 1,101), 99.2% by the design's own bench alone
     - 100% (200 of 200), the same by the design's own bench alone
     - 90%
   * - Branches covered
     - 97.63% (412 of 422), 97.6% by the design's own bench alone
     - 96.55% (56 of 58), 96.6% by the design's own bench alone
     - 90%
   * - Mutants caught, all
     - 96.667% (29 of 30), the same by the design's own bench alone
     - 96.667% (29 of 30), 93.3% (28 of 30) by the design's own bench
       alone
     - 26 of 30
   * - Mutants caught, control
     - 85% (17 of 20), 80% (16 of 20) by the design's own bench alone
     - 90% (18 of 20), the same by the design's own bench alone
     - 14 of 20
   * - Simulator time of the twelve runs at 7.50 ns
     - 7.70 s
     - 8.60 s
     -

The design's own bench is what binds at a release. The chip misses the same
ten branches as doune_fbc4 and as many lines (section Four-lane derivative
bench), and the lane's two uncovered branches are the zero sum of a sweep made
during the clear (fbc_lane_133.sv lines 510 and 511), as in fbc_lane_lp.

At the chip level the draw is doune_fbc4's, with mutant 10 (the
accumulator's read enable) set aside as an idle read and three proved
equal (29, 93 and 101). Mutant 98, ``'since_read != 5'd31'`` stuck at 1 in
fbc_restart.sv line 42 (read pacing's counter wraps), is caught only by
test=rst at 8.50 ns in the extra bench, as doune_fbc4 caught it with its own
test=rst at 8.50 ns, and this is the one control mutant that the design's
own bench misses. At the lane the draw is fbc_lane_lp's, with one draw set
aside and seven proved equal in the 30 and three in the 20. Mutant 34
(pack_pending stuck at 0, fbc_lane_133.sv line 319) is caught only by the
slow workload bench at 188 ns, as in fbc_lane_lp. The survivors are those of
doune_fbc4 and fbc_lane_lp in the same draws, and no run catches any of
them, at 7.50 ns or at 8.50 ns:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Caught by
   * - doune_fbc4_133 18: ``'en & ~we'`` stuck at 1 at A_REN of lane 2's
       coefficient SRAM
     - fbc_sram_64x64_mask.sv line 14
     - none, a read that nothing uses (section Four-lane derivative bench)
   * - doune_fbc4_133 92: ``'!restart'`` stuck at 1 in u_cancel.t_valid
     - fbc_cancel.sv line 257
     - none, as in doune_fbc4
   * - doune_fbc4_133 97: ``'!update_busy'`` stuck at 1 in mac_start
     - fbc_estimator.sv line 272
     - none, as in doune_fbc4, and the MAC and update end sooner at
       7.50 ns
   * - doune_fbc4_133 108: rd_restart stuck at 0 for the receive FIFO's rd_q
     - fbc_rx_fifo.sv line 104
     - none, as in doune_fbc4
   * - fbc_lane_133 21: sum_out_valid never reset
     - fbc_lane_133.sv line 486
     - none, as in fbc_lane_lp (section Release 1.3 bench)
   * - fbc_lane_133 104: in_valid inverted in the sweep_zero logic
     - fbc_lane_133.sv line 205
     - none, as in fbc_lane_lp
   * - fbc_lane_133 110: sum_add stuck at 1 for sum_out_i
     - fbc_lane_133.sv line 509
     - none, as in fbc_lane_lp

While the mutant check still stopped on the three failing runs, we planted
the fault of the packed coefficient write held to its first slot
(pack_pending stuck at 0) in a scratch copy of fbc_lane_133 and ran the slow
workload bench on it. It fails at
7.50 ns with 11,306 errors from sample 3,456 and at 8.50 ns with 1,491
errors from sample 6,912, so the extra bench still reaches that slot at the
grade's period.

Not run for the bench with the grade's patch: gate-level simulation, which
the next whole sign-off run of both levels makes, and the slow workload
bench at 8.50 ns. Scan mode is left to the scan shift simulation of the
final netlist, as for doune_fbc4.

Listed misses at 7.50 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The three runs that fail with doune_fbc4's locked bench at 7.50 ns stay in
as listed misses beside the patched runs, so that a change that moves them
is seen. flow/doune_fbc4_133/locked_misses.txt lists each run with its error
count and first error:

.. list-table::
   :header-rows: 1

   * - Run
     - Errors
     - First error
     - Cause
   * - test=fullscale
     - 3
     - ``IRQ 1 at sample 281 after clips in samples that the restart drops
       or sends quiet``
     - new sample 0 at 212, the case's at 213
   * - test=underrun
     - 180
     - ``TX_D sample 4730 I expected 000 seen e3c``
     - new sample 0 at 4,662, the case's at 4,663
   * - test=overrun
     - 125
     - ``TX_D sample 3685 I expected 000 seen 1e3``
     - new sample 0 at 3,617, the case's at 3,618

In each, the restart's hold ends within a few ns of an RX_CLK rising edge
(section First runs at 7.50 ns). `make fbc4-133-locked-misses` runs
doune_fbc4's bench (build/fbc4/src/tb/fbc_tb.sv) on the grade's RTL at
7.50 ns and passes only when every listed run fails with exactly its count
and first error. A pass, another count or another first error fails the
target. Its bad case, `make fbc4-133-locked-misses-bad`, runs the same list
on the grade's patched bench, where the three runs pass, and must report all
three as not failing as listed.

Restart at an RX_CLK edge
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's bench keeps its stops clear of the window in which new sample 0
may come at either of two edges, but a board cannot choose where CLK stops.
tests/restart_window/fbc_tb.patch, applied on top of the grade's bench
copy, adds test=restart_window for that window. It runs the stop_long case
to its stop, stops CLK from 30 ns before R(k+1) as test=overrun does, and
runs it again at an offset after R(k+12), given as +restart_offset_ns or
else chosen so that the middle of the hold falls on the next edge. The hold
is taken as 66 to 68 CLK cycles after CLK runs, at the run's own period. If
no RX_CLK rising edge R(j) lies within 20 ns of it, the run stops with an
error, since it would check nothing.

New sample 0 is found at the pins. From the stop to new sample 67 every
sample goes out as zero, and new samples 68 to 71 are sent exactly as
received (t = rx), because their estimates see only quiet samples and the
case's GAIN is 1.0. The first nonzero sample at TX_D is therefore new
sample 68. The run checks that the sample before it was not received as
zero, so that the end of the quiet samples is seen, that the four samples
from there match RX_D, and that new sample 0 is R(j+2) or R(j+3). Samples
after new sample 71 depend on the edge and are not compared with the case.

`make fbc4-133-restart-window` runs it at 7.50 ns with CLK running again
7.5 and 22.5 ns after R(k+12), and at 8.50 ns with 110.5 and 125.5 ns. Each
pair puts the hold across R(j) and 15 ns later, and in the RTL they take
the two allowed edges:

.. list-table::
   :header-rows: 1

   * - CLK period
     - Offset (ns)
     - Hold ends, from R(j)
     - New sample 0
   * - 7.50 ns
     - 7.5
     - -7.5 to +7.5 ns, R(3615)
     - R(3617)
   * - 7.50 ns
     - 22.5
     - +7.5 to +22.5 ns, R(3615)
     - R(3618)
   * - 8.50 ns
     - 110.5
     - -8.5 to +8.5 ns, R(3616)
     - R(3618)
   * - 8.50 ns
     - 125.5
     - +6.5 to +23.5 ns, R(3616)
     - R(3619)

The bad case, `make fbc4-133-restart-window-bad`, runs the 7.50 ns run on a
copy of fbc_restart.sv whose hold is 23 cycles short, about one RX_CLK
period, and passes only when the run fails with ``new sample 0 at R(3616),
only R(3617) or R(3618) allowed``. The simulation has no delays, so which of
the two edges a chip takes for a given stop is not known from it, only that
the RTL takes one of them.

Release 1.8 bench
-----------------

doune_fbc4_eco (release 1.8) is doune_fbc4 with the update deadline guard
and the UPDATE_LATE event (specification, section Update deadline guard as
a metal-only ECO on the four-lane part). `make eco4-sources` copies rtl/ and
tb/ to build/eco4/src and applies doune_fbc4's whole series, then
doune_fbc4_eco/rtl.patch and doune_fbc4_eco/tb.patch, and writes the model
with doune_fbc4_eco/model.patch to build/eco4/model (design file
designs/doune_fbc4_eco.json). The twelve runs keep their names and still
read tests/cases/lanes4 and tests/cases/clip4 at 8.50 ns.

Model
~~~~~

Until release 1.6 the model stepped the taps a fixed number of samples
after each capture, which was safe only while every update ended well
before its swap. The ECO's patch gives it the estimator's schedule in CLK
cycles, so that it decides which swap each update reaches and where
UPDATE_LATE is set. A model is made for a CLK period and an RX_CLK period
(8.50 and 170 ns unless given), and sample n is handled at n times their
ratio, in cycles. The rules are those of the specification's schedule:

.. list-table::
   :header-rows: 1

   * - Step
     - Rule in the model
   * - Capture start at sym_pos 513
     - in the buffer after the last one chosen, even when that start was
       skipped; skipped unless the buffer is idle
   * - Buffer full
     - at the last tail word (sym_pos 575); it waits for the MAC
   * - MAC start
     - on a full buffer, A first, once no MAC or update runs and no swap is
       pending, at the later of the buffer's last word and the cycle that
       freed the estimator
   * - MAC
     - 2 x 64 x 16 LANES + 128 + 9 = 8,329 cycles at four lanes, after which
       the buffer is idle again
   * - Update
     - 2 x 16 LANES accesses, one a sample period, plus one period for each
       readback of the lane that it is accessing
   * - Swap
     - at the next locked sample at sym_pos 572 after the update's end
   * - UPDATE_LATE
     - at a locked sample at sym_pos 572 that finds the MAC or the update
       running or a buffer full
   * - Lock loss and restart
     - captures under way are abandoned, full buffers, the MAC, the update
       and a pending swap are kept
   * - CTRL write
     - between two samples; with an enable clear a capture under way is
       abandoned at the next sample, and full buffers, the MAC, the update
       and a pending swap are kept

With ``guard=False`` the model starts a MAC whatever the swap, which is
release 1.6's schedule. It then gives the swap positions, the late samples
and the first swap taken while an update runs (corrupt_from), but not the
taps after that swap, which depend on the order of the update's writes.

Two things are left out. A CLK stop that read pacing recovers takes up to
five sample periods from the MAC and the update, and the model's clock does
not stop. Above 20 cycles a sample a lane's free stretch can take a second
access, so the update is shorter than the model's 128 periods and the
model's end is only a bound (at 7.50 ns the update takes 95.8 periods). The
late cases stay at 20 cycles a sample or less, and the generator refuses a
case above that. Across a restart the model's clock skips the dropped
samples, while the chip's MAC and update stop only while CLK does, so the
chip runs ahead of the model by the dropped samples less the stopped time
(about seven periods in case late_modes). A case therefore places a restart
where the update across it ends while lock is released and no MAC runs
before the first swap after the relock, which the generator asserts.

The model's own test (`make eco4-model-test`) adds the schedule at four
lanes: updates 28.55 samples early at 8.50 ns and 4.05 at 9.00 ns, 21.42
late at 9.52 ns with later ones 18.42 late and swaps every second symbol,
release 1.6's schedule at 9.52 ns with each update later than the last and
a swap into an update under way at sample 4,028, six readbacks in an update
at 9.00 ns, and a CLK period below read pacing's floor refused. At 10.0 ns
it clears ADAPT_EN from the first sample with a swap pending and a full
buffer waiting (4,647), after which the taps change at 5,180 and 6,332, the
first and third locked swap positions after the clear (2.93 symbols later),
and the estimator is idle. At 9.115 ns it gives swaps at 4,028, 4,604,
5,180, 6,908, 7,484 and 8,060, with updates 1.42 samples early and 1.58
late. Its digest of an unchanged run leaves out the schedule's own records,
and is the same from release 1.6's model.

Tolerance
~~~~~~~~~

The design's update ends within one sample period of the model's end. The
MAC starts one or two cycles after the cycle that frees it, and its last
accumulator write can fall anywhere in a sample period. The update's first
access then waits for the lane's next free stretch, and each later access
takes the next one, so the end moves with the phase of that stretch by up to
a period. Read pacing moves single samples by a cycle and adds nothing over
the 128 accesses. We measured the design against the model with the
monitor of the limit runs:

.. list-table:: Update end against its swap position, design and model
   :header-rows: 1

   * - Run
     - Design (samples)
     - Model (samples)
     - Design earlier by
   * - doune_fbc4_eco, test=workload, 8.50 ns
     - 28.6 early
     - 28.55 early
     - 0.05
   * - doune_fbc4_eco, test=workload, 9.00 ns
     - 4.6 early
     - 4.05 early
     - 0.55
   * - doune_fbc4_eco, test=late, 9.52 ns, first and later updates
     - 21.5 and 18.5 late
     - 21.42 and 18.42 late
     - -0.08
   * - doune_fbc4, test=workload, 9.52 ns, second update (no guard)
     - 39.5 late
     - 39.85 late
     - 0.35
   * - doune_fbc4_eco, test=late_readback, 9.00 ns, seven readbacks
     - 2.4 late
     - 2.95 late
     - 0.55

A readback of another lane than the one under update can be served in the
same sample period, since the lanes' sweeps are staggered along the chain,
so it takes between none and one period from the update. With readbacks
cycling through the four lanes, seven readbacks in the first update at
9.00 ns cost it 4.9 periods and left it 0.4 samples late, against 2.95 in
the model. The late cases therefore read the lane under update. A readback
within one sample period of an update's start or end may fall either side
of it.

The rule for a late case follows: every update must end more than one
sample period from its swap position in the model, and no readback may fall
within one sample period of an update's start or end. The generator asserts
both. The bench then holds the design's swap positions to the model's
exactly, since TX_D carries the taps in force at every sample and IRQ shows
each late swap position.

Cases
~~~~~

`make eco4-cases` writes tests/cases/late4 with ``--late`` from the patched
model, with the workload's echo and settings (STEP 3). Each case has a
``.late`` file of one digit a sample (bit 0 where the swap position is late,
bit 1 where the taps swap). cfg word 14 holds the CLK period in ps, and the
bench refuses a run at another period. `make eco4-cases-check` holds the
committed cases and release 1.6's lanes4 and clip4 cases to what the
patched model writes, so the patch changes none of the locked cases.
`make eco4-cases-check-bad` puts the workload's taps in late.taps and must
fail on that file alone.

.. list-table::
   :header-rows: 1

   * - Case
     - CLK
     - What it holds
   * - late, 14,020 samples
     - 9.52 ns
     - lock at 1,728, then every swap position from 3,452 late (19 of
       them), swaps at 4,028 and every 1,152 samples after it, updates 21.42
       and then 18.42 samples late, ten captures skipped
   * - late_readback, 6,400 samples
     - 9.00 ns
     - 24 readbacks from sample 3,000 (cfg word 15 holds the first sample
       and the count), seven of them in the first update, which ends 2.95
       samples late; the next two updates end 7.05 samples early, since
       their MAC starts at the swap, and the last 4.05 early; late at 3,452,
       4,028 and 4,604 (a full buffer waits at the last two); two captures
       skipped
   * - late_modes, 10,400 samples
     - 9.52 ns
     - late at 3,452, 4,028 and 4,604; DP_RESET written from 3,700 with the
       first update's swap pending and the capture of 2,817 full; a CLK stop
       from 4,608 while the second update runs late and the capture of
       3,393 waits, new sample 0 at 4,627 and relock at 6,931 (pred 556);
       swap at 7,484 and late there and at 8,060; ADAPT_EN cleared from
       8,520 with the fourth update's swap pending and the capture of 7,425
       full, the capture begun at 8,001 abandoned in its tail; swaps at
       8,636 and 9,788, late at 8,636 and 9,212, then 612 samples with the
       taps still
   * - late_band, 12,350 samples
     - 9.115 ns
     - late at 3,452, then swaps in the pattern step, step, step, none,
       none from 4,028 (9 of 16 swap positions), late at 10 of them;
       updates 1.42 samples early or 1.58 late; six captures skipped

The readback case has a ``.read`` file with each readback's sample and
COEF_SELECT value. Readbacks every 20.4 periods over the whole case would
leave the updates after the first late one 0.05 to 1.05 samples early, inside
the tolerance, so the readbacks stop after the first update.

Case late_modes has a ``.events`` file (the samples at which DP_RESET is
written, CLK stops, new sample 0 is captured, lock is regained and ADAPT_EN
is cleared, and CTRL after the clear) and a ``.other`` file with the taps of
the bank that is not in force at the end. The bench starts each write in
the period of its sample, and the write takes effect about 21 samples
later. The generator asserts the state that each write must meet over 24
samples from its start, so the sample at which the chip takes it does not
matter. For the ADAPT_EN clear that includes a sym_pos between 451 and 511,
where the capture under way is in its tail region and no capture starts or
fills.

The restart's stop holds twelve edges, R(k+1) to R(k+12), and CLK runs again
43 ns before R(k+13). With a CLK period p the hold then ends 66 p - 383 to
68 p - 383 ns after R(k+15), which is 75 to 94 ns after R(k+16) at 9.52 ns.
No edge lies within 20 ns of it, so new sample 0 is captured at R(k+19)
(interface specification, section Faster speed grade). The 10 ns after
R(k+12) of the other stop cases would leave R(k+16) only 2.6 ns outside
that window at 9.52 ns.

The band's period of 9.115 ns (18.65 cycles a sample) puts each update 1.42
samples before or 1.58 samples after its swap position. The margins are
largest near 9.113 ns, and 9.10 or 9.125 ns would leave 0.85 or 0.93
samples, inside the tolerance. The case runs 16 swap positions from the
first late one, three periods of the pattern and one more position.

Runs
~~~~

The bench's patch changes two expected values and adds four runs. IRQ_ENABLE
reads 0x003F after 0xFFFF is written (test=spi and the clipped steps of
test=fullscale), and test=silence enables all six events. The new runs are
an [[extra_bench]] of the ECO's sign-off configuration, each with its
period:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=late +period_ns=9.52``
     - Every sample of case late exactly, so the taps step every second
       symbol as the model's do, and five taps read back at the end. The
       first late swap position sets UPDATE_LATE with bit 5 masked (0x0020
       read, IRQ low), setting IRQ_ENABLE bit 5 raises IRQ and a clear drops
       it. From then on IRQ is held against the model's late samples at
       every RX_CLK falling edge: a late sample n must show by F(n+3) and
       nothing may show before n enters the receive FIFO. A clearing write
       then moves one CLK cycle a late symbol across the event over 16
       symbols. Before the event IRQ drops for a pulse that shrinks by one
       cycle a symbol, in exactly one symbol the clear meets the event and
       IRQ stays high, and after it IRQ falls for good. At the end DP_RESET
       keeps UPDATE_LATE and its enable (and sets lock lost), and RST_N
       clears both.
   * - ``+test=late_readback +period_ns=9.0``
     - Back-to-back COEF_SELECT writes from 15 ns after R(3,000), each in
       the sample period that the case gives, every sample exactly, IRQ
       against the late samples, IRQ_PENDING 0x0021 after the last one and
       zero after the clears, and the taps at the end.
   * - ``+test=late_modes +period_ns=9.52``
     - The case's first 3,700 samples and a read of the pending bank, which
       must not be zero. While DP_RESET is set, IRQ_PENDING reads 0x0022
       (UPDATE_LATE kept, lock lost), IRQ_ENABLE 0x0020 and IRQ is high.
       After it both banks of the largest tap read zero and the case runs
       again from sample 0, so a swap, a full buffer or a tap kept through
       DP_RESET would show at TX_D or in the bank read at the end. LOCK
       rises at 1,728, falls after CLK runs again and rises again at 6,931.
       At new sample 0 IRQ_PENDING reads 0x002E (UPDATE_LATE, lock lost,
       underrun and overrun) and STATUS zero. After ADAPT_EN is cleared CTRL
       reads 0x0001. UPDATE_LATE is cleared 150 samples after each late
       swap position, IRQ is held against the model at every RX_CLK
       falling edge, and every sample is exact, so both swaps after the
       clear and the still taps after them show at TX_D. Five taps of each
       bank are read at the end.
   * - ``+test=late_band +period_ns=9.115``
     - Every sample exactly, IRQ at every RX_CLK falling edge, and
       IRQ_PENDING read 288 samples after each of 15 swap positions:
       0x0020 at the 9 late ones, which are then cleared, and zero at the
       others. Five taps at the end.

All four pass on the ECO's RTL, with the simulator and in the sign-off
command's coverage and mutant runs. test=late_modes and test=late_band take
5.8 and 5.2 s with the simulator, against 5.3 s for test=late. In test=late
the clear met the event at phase 5, five cycles after R(n+1) of the late
sample n. The sign-off command's bench
check of the ECO's sources (`signoff run signoff/doune_fbc4_eco.toml -j 4
--only design,bench --out build/verif/so_bench`) passes 17 of 17 items at
8.50 ns, FIGURE msps 5.882, where test=spi and test=fullscale failed on the
reserved bits before the patch.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

`signoff run signoff/doune_fbc4_eco.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/verif2/so_full` on the ECO's
sources at 1c68241, with the four late runs, gave SIGNOFF PARTIAL with every
check that it ran passed (17 of 17 bench items in 298 s, coverage in 298 s,
mutants in 557 s). The extra benches are the slow workload bench and the
four late runs. They count in coverage and mutants but not at a release,
where the design's own twelve runs at 8.50 ns bind.

.. list-table::
   :header-rows: 1

   * - Figure
     - All benches, four late runs (build/verif2/so_full)
     - All benches, two late runs at b602956 (build/verif/so_full2)
     - The design's own bench alone
     - Required
   * - Lines covered
     - 99.55% (1,096 of 1,101)
     - 99.36% (1,094 of 1,101)
     - 99.2%
     - 90%
   * - Branches covered
     - 98.10% (414 of 422)
     - 97.87% (413 of 422)
     - 97.4%
     - 90%
   * - Mutants caught, all
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
     - 96.7%
     - 26 of 30
   * - Mutants caught, control
     - 90% (18 of 20)
     - 90% (18 of 20)
     - 85% (17 of 20)
     - 14 of 20

The ADAPT_EN clear of test=late_modes abandons a capture in its tail region
(fbc_estimator.sv lines 191 and 192), which no earlier run reached. The
eight points that no run reaches are the zero answer of a readback that is
not answered (line 793), the lane's zero sum during a clear (fbc_lane_lp.sv
lines 510 and 511), two readback branches of fbc_regs.sv (lines 246 and
276), a cut frame's bit count (fbc_spi.sv line 39), a step of pred down
(fbc_symsync.sv line 419) and scan mode at TX_D (fbc_tx_if.sv line 79). All
are doune_fbc4's. The ECO's new logic is reached only at 9.00 ns and below,
so the design's own bench leaves the skipped capture start and a MAC held
by a pending swap to the extra benches. The new runs catch no drawn mutant
that the other runs miss. Their checks are of values and events, which the
hand-made mutants below exercise.

The draw is doune_fbc4's. Ten mutants were set aside as idle RAM pins,
unused reads or scan mode and drawn again, and one of the 30 and two of the
20 were proved equal. Mutant 101, ``'!update_busy'``
stuck at 1 in mac_start (fbc_estimator.sv line 275), survived in doune_fbc4
and doune_fbc4_133 and is now caught by test=late_readback at 9.00 ns, where
a MAC that starts during an update overwrites the update's pending bank. It
is the control mutant that the design's own bench misses. The survivors are
doune_fbc4's: 18 (a read enable that nothing uses), 92 (``'!restart'`` in
u_cancel.t_valid) and 108 (rd_restart of the receive FIFO).

The draw takes no mutant in the guard or the event, so we made both by hand
in copies of build/eco4/src (build/verif18/mutants) and ran the bench on
them with the simulator:

.. list-table::
   :header-rows: 1

   * - Mutant
     - test=late, 9.52 ns
     - test=late_readback, 9.00 ns
     - Twelve runs, 8.50 ns
   * - Guard removed: ``!swap_pending`` dropped from the MAC start
       (fbc_estimator.sv line 275)
     - BENCH FAIL, TX_D first differs at sample 4,032,
       no_update_while_pending, swap_after_update and capture_skip_full
       fire
     - BENCH FAIL, TX_D first differs at sample 4,032,
       no_update_while_pending fires
     - all pass
   * - Event removed: update_late held at zero (line 846)
     - BENCH FAIL, ``register 06 after the first late swap position:
       expected 0020 read 0000``
     - BENCH FAIL, ``IRQ 0 at F(3455), though a swap position from 0 to
       3452 was late``
     - all pass

Both are caught without the assertions too, since the samples or the
registers differ. Neither is reached by the design's own bench, because at
8.50 ns no MAC waits on a swap and no swap position is late.

For the two mode-change runs we made three more by hand in the same way
(build/verif2/mutants), each of a rule that the specification's table of
mode changes gives, and ran the guard and event mutants on them too:

.. list-table::
   :header-rows: 1

   * - Mutant
     - test=late_modes, 9.52 ns
     - test=late_band, 9.115 ns
   * - Guard removed, as above
     - BENCH FAIL, TX_D first differs at sample 4,032,
       no_update_while_pending and swap_after_update fire
     - BENCH FAIL, TX_D first differs at sample 4,032,
       no_update_while_pending and swap_after_update fire
   * - Event without its full-buffer term (line 847)
     - BENCH FAIL, ``IRQ 0 at F(4031), though a swap position from 3621
       to 4028 was late``
     - BENCH FAIL, ``IRQ 0 at F(4031), though a swap position from 3779
       to 4028 was late``
   * - A full buffer dropped when CANCEL_EN or ADAPT_EN is clear
     - BENCH FAIL, ``IRQ 0 at F(8639)``, and the second change after the
       clear is missing
     - not run
   * - The estimator reset by a restart (its reset ANDed with restart in
       fbc_core.sv)
     - BENCH FAIL, ``IRQ 0 at F(7487)``, TX_D first differs at sample
       7,488, since the update across the restart is lost
     - not run
   * - The estimator reset by RST_N alone, so DP_RESET keeps its state
     - BENCH FAIL, ``IRQ 1 at F(2302)`` in the second pass, where the kept
       full buffer and swap act
     - not run

The ADAPT_EN clear takes effect at about 8,541, and the taps change at
8,636 and 9,788, the first and third locked swap positions after it, 2.16
symbols later. Note that the specification's table of mode changes and the
interface say the second. Their schedule puts the waiting buffer's update
after the second swap position below 109.4 MHz, as it does for every update
that starts at a swap (594.4 samples at 9.52 ns, 618 at 10.0 ns), and the
2.9 symbols that the specification gives at 10.0 ns also reach the third.
The model and the design agree on the third.

Not covered: a CLK stop that read pacing recovers during a late update
(the model's clock does not stop), CANCEL_EN cleared (the run clears
ADAPT_EN, and both feed the same capture enable), ADAPT_EN cleared at
10.0 ns, which only the model's own test has, since the run that clears it
also takes the restart at 9.52 ns, a readback of another lane than the one
under update (whose cost the model does not follow), gate-level runs of the
late cases, and RX_CLK other than 170 ns at the slow CLK periods. The CLK
limit runs are recorded in the run record of the CLK limit runs of the
four-lane parts.

SPI access across a CLK stop
----------------------------

The parts with the SPI access handshake (releases 1.10 to 1.13 and the
10 MHz part) take spi_crossing/tb.patch on their bench, and release 1.13's
takes spi_crossing/tb_eco.patch, which adds the same lines to release 1.1's
bench. test=spi runs the stop cases after its own frames, and test=spi_stop
runs them alone. The cases drive their own frames, keep all 32 MISO bits and
count CLK rising edges at every SCK rising edge. Each frame's BUSY and
NO_DATA must be what the interface specification, section Access
handshake, allows for those edges: low once the access's acknowledge had its
CLK edges before the deciding SCK edge, high when no CLK edge came in time,
either one in between, which the case then takes as MISO shows it. The
registers are read back once CLK runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Checked
   * - 1
     - a read of GAIN, then a stop of 15 RX_CLK edges: a write of GAIN 0x00F5
       200 ns into it and a read of ID 1,020 ns later; then back-to-back
       frames (write, two reads, write, two reads) across stops of 9 and 10
       edges
     - the ID read shows BUSY and NO_DATA with zero data; GAIN reads 0x00F5
       after the restart; every write is made once, with its own fields
   * - 2
     - PEAK_MIN written with 0x1804 and read; a read of ID with bit 24 300 ns
       into a 12-edge stop
     - NO_DATA and zero data; ID reads 0xFBC1 and PEAK_MIN 0x1804 once CLK
       runs
   * - 3
     - a write of GAIN 50 ns into a stop, and a read of GAIN 1,020 ns later,
       with CLK running again 700 ns and, in a second run, 800 ns after the
       write
     - the write is made; the read returns 0x00F5, or shows BUSY where the
       edges allow it and its repeat returns 0x00F5; no assertion fires

Stops are given at 170 ns and scaled to the part's own RX_CLK, so that they
last as long on the 10 MHz part. On every released part the cases fail:
the write in case 1 is lost, the reads return 0x0100 and 0x1804, and
one_access_per_frame fires (runs/spi_handshake.rst).

10 MHz derivative bench
-----------------------

doune_fbc10 (release 1.9) is verified with release 1.8's bench under
doune_fbc10/tb.patch, which `make fbc10-sources` applies after the
derivative's RTL patches (design file designs/doune_fbc10.json). The bench
reads every case from tests/cases/lanes10, the clip cases included, and the
twelve runs keep their names. Release 1.8's four late runs are gone, since
no CLK that the per-sample schedule carries makes an update late
(specification, section Update deadline guard at 10 MHz). Instead three runs
enable UPDATE_LATE alone and fail if IRQ rises at any time, so every swap
position is watched, and read IRQ_PENDING at the end.

Pins and timing
~~~~~~~~~~~~~~~

The bench acts as the transceiver of the interface specification (section
10 MHz profile derivative):

.. list-table::
   :header-rows: 1

   * - Item
     - What the bench does
   * - RX_D
     - Holds each value to 5 ns after the edge, drives its inverse from 5 to
       20 ns and the next value from 20 ns on, so that a capture anywhere in
       the window fails. The workload run changes RX_D once, at 20 ns,
       because its activity gives the power figure.
   * - TX_D
     - Taken 20 ns before each RX_CLK edge. A change less than 20 ns before
       a TX_CLK edge or up to 5 ns after it fails, except in the edge's own
       time step, where a run without cell delays launches the next value.
       Changes while RST_N is low, and for two periods after DP_RESET is
       set, are not held to the window.
   * - Latency
     - Every sample of every run four RX_CLK periods after its capture.
   * - LOCK
     - 15 to 16 CLK cycles after R(n), n being the model's first sample in
       the new state, and at most 1.5 periods after F(n). One sample early
       or late falls outside the cycle count.
   * - CLK stops
     - CLK stops 5 ns before R(k+1). A stop that ends in a restart runs CLK
       again 65 ns after its last edge, and the bench derives new sample 0
       from the hold's end at 66 to 68 cycles, failing if any edge lies
       within 20 ns of it (k+17 for seven edges, k+22 for twelve).
   * - Restart
     - LOCK low 7 CLK cycles after CLK runs again, new samples 0 to 67 zero
       and new sample 68, which the case must send nonzero, exact.

The interface specification's stop examples start 30 ns before R(k+1). At
85.0 ns the slot of sample k - 1 is written 59.5 to 76.5 ns after R(k)
(specification, section Transmit FIFO deadline), after such a stop has
begun, so k - 1 goes out as zero as well, which neither the examples nor
the model's stop cases allow. With 30 ns the derivative's RTL sent samples
6,921 and 9,299 of test=underrun and 6,999 of test=overrun as zero. From 5 ns
before R(k+1) the outcomes of the examples hold.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - RX_CLK, CLK (ns)
     - What changes from release 1.8
   * - test=workload
     - 85.0, 8.50
     - Case workload (16,128 samples, 9 swaps). UPDATE_LATE watched. One
       readback selection lands in the middle of the first update (expected
       from sample 6,579 for 32 periods), after five selections of lane 0,
       since a frame spans 41 samples. LOCK, SYMBOL_END (1,151, so bit 10
       counts), IRQ_PENDING 0x0001 and seven taps, at least one in every
       lane, at the end. FIGURE msps must reach 11.2.
   * - test=slow
     - 94.0, 8.50
     - Case slow at the slowest RX_CLK.
   * - test=phase
     - 85.0, 9.44
     - Case workload at the lowest CLK. A sample period is 9.004 cycles, so
       the receive pointer crosses 0.04 ns later each sample and sweeps the
       cycle every 236 samples. Every sample and its latency, UPDATE_LATE
       watched through nine updates, LOCK, SYMBOL_END and the taps. The
       model gives the same stream there, 191 samples before each swap.
   * - test=rst
     - 89.29, 8.50
     - RST_N rises 60 ns after an edge, then the ID read in the first frame.
   * - test=dp_reset
     - 89.29, 8.50
     - As before.
   * - test=spi
     - 85.0, 8.50
     - PROFILE reads 0x000A at reset, after writes of 0x0000 and 0xFFFF and
       after RST_N. LANES must read 4.
   * - test=symsync
     - 85.0, 8.50
     - The STATUS read is placed 11 samples ahead of lock, so that bit 24
       still comes 150 ns before F(4,608).
   * - test=fullscale
     - 85.0, 8.50
     - Release 1.5's and 1.6's clip steps on the layout below.
   * - test=drift
     - 85.0, 8.50
     - UPDATE_LATE watched across the capture that pred's move abandons.
   * - test=silence
     - 85.0, 8.50
     - As before, all six events enabled.
   * - test=underrun
     - 85.0, 8.50 and 9.00
     - A second stop recovered by pacing: five edges from sample 7,338, with
       CLK at 9.00 ns until the backlog is gone. Samples k to k+2 zero, k+3
       to k+96 zero or their value, every later one exact (specification,
       section Recovery at 10 MHz, j = 97), underrun alone pending and LOCK
       held. The restarting stop follows at 9,300.
   * - test=overrun
     - 85.0, 8.50
     - New sample 0 at k+22, and the first exact one at k+90.

The clip cases keep release 1.5's pattern, but an SPI frame spans twice as
many samples at 85.0 ns, so every slot counted in samples is doubled. The
sweep's phases count CLK cycles and stay.

.. list-table::
   :header-rows: 1

   * - Slot (samples)
     - Five MHz
     - 10 MHz
   * - edges lead (cfg word 14), cancel_off lead
     - 64, 128
     - 128, 256
   * - probe slot, probe at
     - 32, 26
     - 64, 52
   * - gap, stretch, tail
     - 32, 96, 40
     - 64, 192, 80
   * - sweep slot, setter at, probe at, lead
     - 24, 4, 20, 20
     - 48, 8, 40, 40
   * - stops: late, dropped
     - 96, 200
     - 192, 400
   * - stops: probe after the quiet samples, last after the probe, tail,
       replay
     - 28, 96, 40, 64
     - 64, 192, 80, 128

Results
~~~~~~~

`signoff run signoff/doune_fbc10.toml --only design,bench -j 3` on the
sources of `make fbc10-sources` at 2ffe093 gave SIGNOFF PARTIAL with design
(14 of 14) and bench (17 of 17) passed in 55 s, bench_msps 11.765, and RX_CLK
applied at 85.0, 89.29 and 94.0 ns and CLK at 8.5 and 9.44 ns. The twelve
runs took, under Verilator:

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds
     - Figures
   * - test=workload
     - 2.37
     - FIGURE msps 11.765, LOCK 15.50 cycles after R(3,456), readback
       selected at sample 6,595
   * - test=slow
     - 0.37
     -
   * - test=phase
     - 1.78
     - LOCK 15.42 cycles after R(3,456), 103.0 ns after F(3,456)
   * - test=rst
     - 0.48
     -
   * - test=dp_reset
     - 0.43
     -
   * - test=spi
     - 0.83
     -
   * - test=symsync
     - 1.17
     - LOCK rose and fell 15.50 cycles after R(4,608) and R(9,892)
   * - test=fullscale
     - 1.03
     - the sweep's clear met the clip at phase 3
   * - test=drift
     - 0.92
     -
   * - test=silence
     - 0.47
     -
   * - test=underrun
     - 1.16
     - 12 of 14 and 70 of 94 samples sent as zero after the two recovered
       stops, LOCK fell 3.5 cycles after CLK ran again
   * - test=overrun
     - 1.48
     - LOCK rose again 15.15 cycles after R(11,542)
   * - total
     - 12.48
     - rtl_simulation_s of the sign-off command

The same runs passed with the simulator, and on the derivative's RTL before
its patches were committed.

We planted faults in scratch copies of the RTL and ran the simulator:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Result
   * - TX_D 25 ns after the edge
     - test=rst
     - fails on the 20 ns setup at 89.29 ns (it passes test=slow, where 25 ns
       is inside the window of a 94 ns period)
   * - TX_D 3 ns after the edge
     - test=slow
     - fails on the 5 ns hold
   * - TX_D 10 ns after the edge
     - test=slow
     - passes
   * - RX_CLK 8 ns late inside the chip
     - test=slow
     - fails from sample 0 on the inverted RX_D
   * - RX_CLK 3 ns late inside the chip
     - test=slow
     - passes
   * - PROFILE reads 0
     - test=spi
     - fails
   * - SYMBOL_END of 10 bits
     - test=workload
     - fails, 0x007F read for 0x047F
   * - LOCK one CLK cycle late
     - test=symsync
     - fails, 16.50 cycles after R(4,608)
   * - 69 quiet samples
     - test=overrun
     - fails at new sample 68
   * - UPDATE_LATE raised with lock gained
     - test=drift, test=phase
     - fails at sample 3,457 and on IRQ_PENDING 0x0021

Not covered: a backlog at the lowest CLK, which is never worked off and
sends every sample as zero, a stop at 9.00 ns that ends in a restart, and
UPDATE_LATE being set, which no run at a CLK that the schedule carries can
do.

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
samples, in units of one LSB squared, 13 to 15 zero.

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
     - 2,900
     - zero, then OFDM from sample 100, no echo, CTRL 0x0000
   * - fullscale
     - 1,200
     - -2048 on I and Q for 600 samples, then +2047, GAIN 0xFFF
   * - drift
     - 3,800
     - OFDM with sample 1,728 sent four times, no echo
   * - silence
     - 2,500
     - zero, no echo

In the drift case lock is declared at sample 1,728 with pred 574. The three
extra samples move every later symbol end three samples later, and with the
usual wander of the peak the tracking searches give hits of +3 and +5. Their
sum reaches 8 and pred moves to 575 at sample 3,167, which no other case
reaches. In the silence case the metric stays
at zero, so no peak ever counts and the model never locks.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - test=workload
     - sustained run at the fastest RX_CLK (170 ns) with an echo, through
       lock, two tap updates and convergence; every sample checked against the
       model and its latency checked; prints FIGURE msps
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
       first frame after RST_N and after a cut frame, interrupts
   * - test=symsync
     - known prefix position, SYMBOL_END and LOCK checked
   * - test=fullscale
     - full-scale negative residual, compared with the model
   * - test=drift
     - symbol boundary moved three samples after lock, every sample and its
       latency, LOCK, and SYMBOL_END against the model's pred after the move
   * - test=silence
     - RX_D at zero from RST_N with every interrupt enabled, LOCK and IRQ low
       throughout, TX_D zero, STATUS and IRQ_PENDING zero at the end

Lane sign-off runs
==================

These runs took the placed lane through its clock tree, routing, fill, GDS
and views, and ran the whole sign-off on the result. The lane routed
without a marker on the first try. Global routing left no overflow
(22.6% of the capacity used, the tightest gcell at 89%), and the router
ended with 0 violations after its second pass. The GDS then held every
shape of the database, and drc, lvs and antenna passed in every run.

First run
---------

The first run gave SIGNOFF FAIL on four checks:

::

  FAIL  structure    5 of 6 items passed
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  FAIL  electrical   27 of 28 items passed
          fail port_buffers: 117 ports meet logic with no buffer or pad between: coef_rdata[0], ...
  FAIL  gatesim      0 of 2 items passed
          fail synth/test=workload: fails from seed1, seed2: %Error: fbc_estimator.sv:775:
          Assertion failed in fbc_tb.dut.u_core.u_estimator.swap_after_update
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for fbc_lane

test_mode reaches no cell in the lane, which has no clock multiplexer or
reset bypass. It is now listed under [[allow]] with that reason.

Every data port of the lane met its register directly. The placement now
puts a buffer on each input and output before timing-driven placement (132
and 125 of them). That cost 0.17 ns at placement with ideal clocks, and the
repair after the clock tree took it back.

The gatesim failure does not come from the layout. The chip bench's
assertion swap_after_update fires at the first clock edge, 4 ns into the
run and inside reset, from the random start states of seeds 1 and 2. It
fails in the same way with the synthesized netlist, and the bench passes on
RTL. It stands in the pending list until the assertion is qualified by
reset.

The record check needs a run with --record, which the third run made.

Second and third runs
---------------------

The second run, with the port buffers and the SRAM clock on a register
leaf (see the clock tree record), failed only gatesim and record. The third
run added the pending row and the record, and gave SIGNOFF OPEN with
gatesim open. Each whole run took about 6.5 minutes on 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Third run
   * - Setup slack, func, slow (ns)
     - +0.740
     - +0.836
   * - Setup slack, func, fast (ns)
     -
     - +2.479
   * - Hold slack, fast (ns)
     - +0.048
     - +0.077
   * - Hold slack, slow (ns)
     -
     - +0.190
   * - TNS (ns)
     - 0
     - 0
   * - Clock skew (ns)
     -
     - 0.095
   * - Router violations, drc markers
     - 0, 0
     - 0, 0
   * - Cell area (um2)
     - 115,700
     - 117,731
   * - Wire length (um)
     - 309,160
     - 313,647
   * - Power (mW)
     - 7.80
     - 7.67

The worst setup path is still accumulate_first to accum_q[30] in the tap
accumulator, and the worst hold is req_wdata[47] into the SRAM's A_DIN[47]
at the fast corner. The IR drop is 0.03% against the lane's share of 1%.

What was not checked
--------------------

The flow's own timing extracts with the kit's nominal rules. Sign-off
scales them by 1.12 and 0.88 for the slow and fast corners, and the views
for the chip are written from the nominal extraction. The drc run left out
the density rules, and the SRAM is a black box to drc and lvs.

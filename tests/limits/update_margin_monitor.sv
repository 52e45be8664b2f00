`timescale 1ns / 1ps

// Margin of every tap update against its swap position, from the estimator
module update_margin_monitor;

  localparam int SWAP_POS = 572;

  realtime mac_time = 0.0;
  realtime update_time = 0.0;
  realtime end_time = 0.0;
  realtime late_time = 0.0;
  bit      end_open = 1'b0;
  bit      late_open = 1'b0;
  bit      mac_before = 1'b0;
  bit      update_before = 1'b0;
  bit      pending_before = 1'b0;
  int      sample_count = 0;
  int      late_sample = 0;
  int      updates = 0;
  int      updates_started = 0;
  int      unlocked = 0;
  real     least = 1.0e9;
  real     most = -1.0e9;

  function automatic real sample_period();
    return limits_tb.bench.rx_period + limits_tb.bench.phase_step;
  endfunction

  task automatic record(input real margin, input int at_sample);
    updates++;
    if (margin < least)
      least = margin;
    if (margin > most)
      most = margin;
    $display("MARGIN update %0d at sample %0d: %0.1f samples, MAC %0.0f cycles, update %0.1f samples",
             updates, at_sample, margin, (update_time - mac_time) / limits_tb.bench.clk_period,
             (end_time - update_time) / sample_period());
  endtask

  always @(posedge limits_tb.bench.dut.u_core.u_estimator.clk) begin
    if (!limits_tb.bench.dut.u_core.u_estimator.rst_n) begin
      end_open = 1'b0;
      late_open = 1'b0;
      mac_before = 1'b0;
      update_before = 1'b0;
      pending_before = 1'b0;
      sample_count = 0;
    end else begin

      // MAC and update starts
      if (limits_tb.bench.dut.u_core.u_estimator.mac_busy && !mac_before)
        mac_time = $realtime;
      if (limits_tb.bench.dut.u_core.u_estimator.update_busy && !update_before) begin
        update_time = $realtime;
        updates_started++;
      end
      mac_before = limits_tb.bench.dut.u_core.u_estimator.mac_busy;
      update_before = limits_tb.bench.dut.u_core.u_estimator.update_busy;

      // update ends as swap_pending rises
      if (limits_tb.bench.dut.u_core.u_estimator.swap_pending && !pending_before) begin
        end_time = $realtime;
        if (late_open) begin
          record(-(end_time - late_time) / sample_period(), late_sample);
          late_open = 1'b0;
        end else begin
          end_open = 1'b1;
        end
      end
      pending_before = limits_tb.bench.dut.u_core.u_estimator.swap_pending;

      // tap writes and swaps, for the comparison with the model
      if (limits_tb.bench.dut.u_core.u_estimator.coef_we && limits_tb.bench.dut.u_core.u_estimator.coef_req != '0)
        $display("WRITE update %0d lane %0d word %0d data %012h", updates_started,
                 $clog2(limits_tb.bench.dut.u_core.u_estimator.coef_req), limits_tb.bench.dut.u_core.u_estimator.coef_addr,
                 limits_tb.bench.dut.u_core.u_estimator.coef_wdata);
      if (limits_tb.bench.dut.u_core.u_estimator.swap_taken)
        $display("SWAP at sample %0d", sample_count);

      // A pending swap waits for lock, and its margin then means nothing.
      if (limits_tb.bench.dut.u_core.u_estimator.sample_valid) begin
        if (!limits_tb.bench.dut.u_core.u_estimator.sample_locked && end_open) begin
          unlocked++;
          $display("MARGIN update at sample %0d ended before lock was lost", sample_count);
          end_open = 1'b0;
        end
        if (limits_tb.bench.dut.u_core.u_estimator.sample_locked &&
            limits_tb.bench.dut.u_core.u_estimator.sample_pos == 10'(SWAP_POS)) begin
          if (end_open) begin
            record(($realtime - end_time) / sample_period(), sample_count);
            end_open = 1'b0;
          end else if (!late_open && (limits_tb.bench.dut.u_core.u_estimator.mac_busy ||
                                      limits_tb.bench.dut.u_core.u_estimator.update_busy)) begin
            late_time = $realtime;
            late_sample = sample_count;
            late_open = 1'b1;
          end
        end
        sample_count++;
      end
    end
  end

  final begin
    if (updates == 0)
      $display("MARGIN none: no update reached its swap position");
    else
      $display("MARGIN %0d updates, least %0.1f, most %0.1f samples, %0d waited for lock", updates, least, most,
               unlocked);
  end

endmodule

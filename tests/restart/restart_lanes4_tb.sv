// Restart of a four-lane core: 16 x 4 + 4 = 68 samples must be sent as zero
module restart_lanes4_tb;

  import fbc_pkg::*;

  localparam int QUIET_EXPECTED = 68;
  localparam int HOLD_LIMIT = 100;
  localparam int READS = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_valid = 1'b0;
  logic rx_crowded = 1'b0;
  logic overrun_toggle_sync = 1'b0;
  logic locked = 1'b0;
  logic rx_ready;
  logic locked_out;
  logic restart;
  logic quiet;

  fbc_restart dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_crowded(rx_crowded),
    .rx_ready(rx_ready),
    .overrun_toggle_sync(overrun_toggle_sync),
    .locked(locked),
    .locked_out(locked_out),
    .restart(restart),
    .quiet(quiet)
  );

  always #5 clk = ~clk;

  int hold_cycles;
  int reads;
  int quiet_reads;
  int last_quiet_read;

  initial begin
    if (LANES != 4) begin
      $fatal(1, "RESTART FAIL: the package has %0d lanes, not 4", LANES);
    end

    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // trigger with a crowded FIFO
    rx_crowded = 1'b1;
    @(negedge clk);
    rx_crowded = 1'b0;

    // hold
    hold_cycles = 0;
    while (restart && hold_cycles < HOLD_LIMIT) begin
      @(negedge clk);
      hold_cycles++;
    end
    if (restart || hold_cycles != 64) begin
      $error("RESTART FAIL: the hold took %0d cycles, not 64", hold_cycles);
      $finish;
    end

    // Reads are one-cycle pulses, each made as soon as rx_ready allows, and
    // a read counts as quiet when quiet is high in its cycle.
    reads = 0;
    quiet_reads = 0;
    last_quiet_read = 0;
    while (reads < READS) begin
      @(negedge clk);
      if (rx_valid) begin
        rx_valid = 1'b0;
      end else if (rx_ready) begin
        rx_valid = 1'b1;
        reads++;
        if (quiet) begin
          quiet_reads++;
          last_quiet_read = reads;
        end
      end
    end

    if (quiet_reads == QUIET_EXPECTED && last_quiet_read == QUIET_EXPECTED) begin
      $display("RESTART PASS: %0d quiet samples of %0d read", quiet_reads, reads);
    end else begin
      $error("RESTART FAIL: %0d quiet samples, the last at read %0d, not %0d", quiet_reads,
        last_quiet_read, QUIET_EXPECTED);
    end
    $finish;
  end

endmodule

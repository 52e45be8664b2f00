"""CLK phase sweep of release 1.8's three-edge stop, for the run record of the CLK limit runs, section Stop recovery by CLK phase."""

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys

from simulation import write_sources

# The bench runs as released. The wrapper only holds CLK low once during
# RST_N, which shifts every later CLK edge against RX_CLK by the offset.
WRAPPER = """`timescale 1ns / 1ps

module stop_sweep_tb;

  fbc_tb bench ();

  real     offset = 0.0;
  int      watch = 100;
  bit      stopped = 1'b0;
  bit      running = 1'b0;
  bit      phase_pending = 1'b0;
  bit      restarted = 1'b0;
  int      stop_sample = -1;
  int      zeros = 0;
  int      first_zero = -1;
  int      last_zero = -1;
  int      first_read = -1;
  longint  clk_rises = 0;
  longint  read_rise = 0;
  longint  stop_rise = 0;
  longint  run_rise = 0;
  realtime rx_rise = 0.0;
  realtime phase = 0.0;
  realtime run_time = 0.0;
  realtime first_rise = -1.0;

  initial begin
    void'($value$plusargs("clk_offset_ns=%f", offset));
    void'($value$plusargs("watch=%d", watch));
    #1.0;
    bench.clk_run = 1'b0;
    #(bench.clk_period - 1.0 + offset);
    bench.clk_run = 1'b1;
  end

  always @(posedge bench.rx_clk)
    if (!stopped) begin
      rx_rise = $realtime;
      phase_pending = 1'b1;
    end

  always @(posedge bench.clk) begin
    clk_rises++;
    if (phase_pending && !stopped) begin
      phase = $realtime - rx_rise;
      phase_pending = 1'b0;
    end
    if (running && first_rise < 0.0)
      first_rise = $realtime - run_time;
  end

  always @(posedge bench.dut.u_core.u_rx_fifo.rd_valid)
    if (!stopped)
      read_rise = clk_rises;
    else if (running && first_read < 0)
      first_read = int'(clk_rises - run_rise);

  always @(posedge bench.dut.u_core.restart)
    if (running)
      restarted = 1'b1;

  // the first stop of the run
  always @(negedge bench.clk_run)
    if ($realtime > 100.0 && !stopped) begin
      stopped = 1'b1;
      stop_sample = bench.rise_count - bench.base_rise;
    end

  always @(posedge bench.clk_run)
    if (stopped && !running) begin
      running = 1'b1;
      run_time = $realtime;
      stop_rise = clk_rises;
      run_rise = clk_rises;
    end

  // A sample sent as zero flips the underrun toggle at F(n + 3).
  always @(bench.dut.u_core.u_tx_if.underrun_toggle)
    if (stopped && bench.rx_clk == 1'b0 && bench.dut.u_core.rx_rst_n) begin
      zeros++;
      if (first_zero < 0)
        first_zero = bench.rise_count - bench.base_rise - 3;
      last_zero = bench.rise_count - bench.base_rise - 3;
    end

  initial begin
    wait (running);
    wait (bench.rise_count == bench.base_rise + stop_sample + watch);
    $display("SWEEP offset %0.4f period %0.3f k %0d phase %0.3f rises_after_read %0d first_rise %0.3f first_read %0d zeros %0d first %0d last %0d restart %0b",
             offset, bench.clk_period, stop_sample, phase, stop_rise - read_rise, first_rise, first_read, zeros,
             first_zero - stop_sample, last_zero - stop_sample, restarted);
    $finish;
  end

endmodule
"""

FIELDS = ("offset", "period", "k", "phase", "rises_after_read", "first_rise", "first_read", "zeros", "first", "last",
          "restart")


def simulator_command():
    """The RTL run command of the flow's tool settings, with the wrapper as top."""
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "--eval",
                             "stop-sweep-command: ; @echo $(call sim_rtl,stop_sweep_tb,)", "stop-sweep-command"],
                            capture_output=True, text=True, check=True)
    return shlex.split(result.stdout.strip())


def prepare(out, design_path):
    """Copies of the released sources and bench, and their file list."""
    design = json.load(open(design_path))
    files = []
    for source in design["files"] + design["bench"]["files"]:
        copy = os.path.join(out, "src", os.path.basename(os.path.dirname(source)), os.path.basename(source))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(source, copy)
        files.append(copy)
    wrapper = os.path.join(out, "stop_sweep_tb.sv")
    with open(wrapper, "w") as handle:
        handle.write(WRAPPER)
    return write_sources(out, "bench", files + [wrapper])


def run(command, file_list, test, period, offset, watch, log):
    arguments = command + ["-f", file_list, f"+test={test}", f"+period_ns={period}", f"+clk_offset_ns={offset:.4f}",
                           f"+watch={watch}"]
    with open(log, "w") as handle:
        subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT)
    for line in open(log):
        if line.startswith("SWEEP "):
            words = line.split()[1:]
            return dict(zip(words[0::2], words[1::2]))
    raise SystemExit(f"{log}: the run printed no SWEEP line")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/doune_fbc4_eco.json")
    parser.add_argument("--out", default="build/stop_sweep")
    parser.add_argument("--test", default="underrun")
    parser.add_argument("--periods", nargs="+", type=float, default=[8.5, 9.0, 9.52])
    parser.add_argument("--phases", type=int, default=96, help="CLK offsets, evenly over one period")
    parser.add_argument("--watch", type=int, default=100, help="RX_CLK periods watched after the stop")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    file_list = prepare(args.out, args.design)
    command = simulator_command()
    results = []
    for period in args.periods:
        for step in range(args.phases):
            offset = period * step / args.phases
            log = os.path.join(args.out, f"{args.test}_{period}_{step}.log")
            result = run(command, file_list, args.test, period, offset, args.watch, log)
            print(" ".join(result[field] for field in FIELDS), flush=True)
            results.append(result)

    print("period, rises from the last read to the stop, first read after T, last zero: phases")
    tally = {}
    for result in results:
        key = (result["period"], result["rises_after_read"], result["first_read"], result["last"], result["restart"])
        tally[key] = tally.get(key, 0) + 1
    for key in sorted(tally):
        period, rises, first_read, last, restart = key
        note = ", restart" if restart == "1" else ""
        print(f"{period} ns, {rises}, rising edge {first_read}, k+{last}{note}: {tally[key]}")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Four-state reset simulation: no control output of the chip is unknown after RST_N, on the RTL and the netlist."""

import argparse
import json
import os
import re
import sys

import simulation
from check_floorplan import Report, Unreadable
from netlist import newest

OUTPUTS = ["IRQ", "LOCK", "MISO", "TX_CLK", "TX_D"]
RESET_PERIODS = 3
RUN_PERIODS = 700


def write_bench(folder):
    text = f"""`timescale 1ns/10ps

module xprop_tb;

  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [11:0] rx_d = '0;
  wire  [11:0] tx_d;
  wire  irq, lock, miso, tx_clk;
  int   phase = 0;

  doune_fbc dut (
    .CLK(clk), .RST_N(rst_n), .RX_CLK(rx_clk), .RX_D(rx_d), .TX_D(tx_d), .TX_CLK(tx_clk),
    .SCK(1'b0), .CS_N(1'b1), .MOSI(1'b0), .MISO(miso), .IRQ(irq), .LOCK(lock),
    .SCAN_EN(1'b0), .TEST_MODE(1'b0)
  );

  always #4.25 clk = ~clk;

  // RX_CLK is offset from CLK so that the strobes below fall between edges.
  initial begin
    #3;
    forever #85 rx_clk = ~rx_clk;
  end

  // Known receive data, changing 20 ns after each RX_CLK edge
  always @(rx_clk) begin
    #20;
    rx_d = {{rx_d[10:0], rx_d[11] ^ rx_d[8] ^ 1'b1}};
  end

  // Counts of strobes and unknown values, by phase (0 reset, 1 run)
  int strobes [2];
  int unknown [2][5];
  real first [2][5];

  task automatic strobe();
    logic [4:0] bad;
    if (phase == 0 && rst_n) return;
    bad[0] = $isunknown(irq);
    bad[1] = $isunknown(lock);
    bad[2] = $isunknown(miso);
    bad[3] = $isunknown(tx_clk);
    bad[4] = $isunknown(tx_d);
    strobes[phase - 1]++;
    for (int output_index = 0; output_index < 5; output_index++) begin
      if (bad[output_index]) begin
        if (unknown[phase - 1][output_index] == 0) first[phase - 1][output_index] = $realtime;
        unknown[phase - 1][output_index]++;
      end
    end
  endtask

  int changes = 0;
  always @(tx_d) if (phase == 2) changes++;

  always @(negedge clk) if (phase != 0) strobe();
  always @(rx_clk) begin
    #2;
    if (phase != 0) strobe();
  end

  // The design's assertions see unknown state until RST_N is first applied.
  initial begin
    $assertoff(0, dut);
    #100;
    rst_n = 1'b0;
    #20;
    $asserton(0, dut);
    phase = 1;
    #{RESET_PERIODS * 170 - 20};
    phase = 2;
    rst_n = 1'b1;
    #{RUN_PERIODS * 170};
    for (int index = 0; index < 2; index++) begin
      for (int output_index = 0; output_index < 5; output_index++) begin
        $display("XPROP %0d %0d %0d %0d %0.1f", index, output_index, strobes[index],
                 unknown[index][output_index], first[index][output_index]);
      end
    end
    $display("XPROP CHANGES %0d", changes);
    $display("XPROP END");
    $finish;
  end

endmodule
"""
    path = os.path.join(folder, "xprop_tb.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def read_counts(lines, log):
    counts = {}
    ended = False
    for line in lines:
        if not line.startswith("XPROP"):
            continue
        if line.startswith("XPROP CHANGES "):
            counts["changes"] = int(line.split()[2])
            continue
        if line == "XPROP END":
            ended = True
            continue
        match = re.fullmatch(r"XPROP ([01]) ([0-4]) (\d+) (\d+) (\S+)", line)
        if not match:
            raise Unreadable(f"unparsed simulator line: {line}")
        counts[(int(match[1]), int(match[2]))] = (int(match[3]), int(match[4]), float(match[5]))
    if not ended or len(counts) != 11:
        raise Unreadable(f"the simulation did not reach its end, see {log}")
    return counts


def check(level, sources, args, report):
    folder = os.path.abspath(os.path.join(args.out, level))
    os.makedirs(folder, exist_ok=True)
    bench = write_bench(folder)
    listing = simulation.write_sources(folder, "xprop", sources + [bench])
    lines = simulation.run(args.sim, listing, folder, "xprop", args.timeout)
    counts = read_counts(lines, os.path.join(folder, "xprop.log"))
    for index, name in enumerate(OUTPUTS):
        reset_strobes, reset_unknown, reset_first = counts[(0, index)]
        run_strobes, run_unknown, run_first = counts[(1, index)]
        ok = reset_strobes > 0 and run_strobes > 0 and reset_unknown == 0 and run_unknown == 0
        text = (f"{reset_unknown} of {reset_strobes} strobes unknown in reset, "
                f"{run_unknown} of {run_strobes} in {RUN_PERIODS} RX_CLK periods after it")
        if reset_unknown or run_unknown:
            text += f", first at {min(time for time, count in ((reset_first, reset_unknown), (run_first, run_unknown)) if count):.1f} ns"
        if name == "TX_D":
            text += f", {counts['changes']} changes"
        report.line(ok, f"{level}_{name}", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/doune_fbc.json", help="the RTL file list")
    parser.add_argument("--chip", default=newest("build/doune_fbc/final.v", "build/doune_fbc/3_3_place.v"))
    parser.add_argument("--lane", default=newest("build/fbc_lane/final.v", "build/fbc_lane/3_place.v"))
    parser.add_argument("--sim", required=True, help="simulator command for the RTL")
    parser.add_argument("--sim-netlist", required=True, help="simulator command for a netlist from X")
    parser.add_argument("--out", default="build/checks/xprop")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--only", choices=["rtl", "netlist"])
    args = parser.parse_args()

    report = Report()
    print(f"RTL from {args.design}, chip netlist {args.chip}, lane netlist {args.lane}")
    levels = []
    try:
        with open(args.design) as handle:
            rtl = json.load(handle)["files"]
        levels = [("rtl", rtl, args.sim), ("netlist", [args.chip, args.lane], args.sim_netlist)]
    except (OSError, ValueError, KeyError) as error:
        report.line(False, "rtl_read", f"cannot read the RTL file list: {error}")
    for level, sources, command in levels:
        if args.only and level != args.only:
            continue
        try:
            check(level, sources, argparse.Namespace(**{**vars(args), "sim": command}), report)
        except (Unreadable, KeyError, ValueError) as error:
            report.line(False, f"{level}_run", f"cannot finish: {error}")
    if report.failed:
        print(f"reset X check: {report.failed} failed")
        return 1
    print("reset X check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

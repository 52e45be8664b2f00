#!/usr/bin/env python3
"""Scan shift simulation through every chain of the chip's netlist."""

import argparse
import os
import random
import re
import sys

import simulation
from check_floorplan import Report, Unreadable
from netlist import Cells, Flat, newest, read_verilog

CHAINS = 4
PERIOD_NS = 40.0
EXTRA_CYCLES = 200
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
INVERTER = re.compile(r"^sg13g2_inv_")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_")
MUX = re.compile(r"^sg13g2_mux2_")


# Chain tracing
def onward(flat, net, inverted, lane_master):
    """Chain elements fed by a net through buffers, inverters and muxes: (kind, instance, next net, inverted)."""
    found, stack, seen = [], [(net, inverted)], set()
    while stack:
        current, polarity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in flat.loads.get(current, []):
            if instance == "PORT":
                found.append(("port", pin, None, polarity))
                continue
            master = flat.master[instance]
            if SCAN_FLOP.match(master) and pin == "SCD":
                out = flat.net(instance, "Q")
                found.append(("flop", instance, out, polarity))
            elif master == lane_master and pin == "scan_in":
                found.append(("lane", instance, flat.net(instance, "scan_out"), polarity))
            elif master.startswith("sg13g2_IOPadOut") and pin == "c2p":
                found.append(("pad", instance, flat.net(instance, "pad"), polarity))
            elif PASS_THROUGH.match(master) and pin == "A":
                stack.append((flat.net(instance, "X"), polarity))
            elif INVERTER.match(master) and pin == "A":
                stack.append((flat.net(instance, "Y"), not polarity))
            elif MUX.match(master) and pin in ("A0", "A1"):
                stack.append((flat.net(instance, "X"), polarity))
    return found


def trace(flat, start, end_port, lane, lane_master):
    """Length and polarity of the chain from a net to an output port, with each lane at its own length."""
    length, net, inverted, lanes = 0, start, False, []
    for _ in range(1_000_000):
        found = onward(flat, net, inverted, lane_master)
        # The last flop also feeds functional logic, and other pads.
        chain = [one for one in found if one[0] in ("flop", "lane")
                 or one[0] == "pad" and ("PORT", end_port) in flat.loads.get(one[2], [])]
        if any(one[0] == "port" and one[1] == end_port for one in found) and not chain:
            return length, inverted, lanes, None
        if len(chain) != 1:
            names = ", ".join(one[1] for one in chain[:3]) or "nothing"
            return length, inverted, lanes, f"after {length} flops the chain reaches {names}"
        kind, instance, net, inverted = chain[0]
        if net is None:
            return length, inverted, lanes, f"{instance} has no output net"
        if kind == "flop":
            length += 1
        elif kind == "lane":
            length += lane[0]
            inverted ^= lane[1]
            lanes.append(instance)
    return length, inverted, lanes, "the chain does not end"


def chains(chip_path, lane_path, lane_master, report):
    cells = Cells()
    lane_module = read_verilog(lane_path).get(lane_master)
    if lane_module is None:
        raise Unreadable(f"{lane_path}: no module {lane_master}")
    chip_modules = read_verilog(chip_path)
    if "doune_fbc" not in chip_modules:
        raise Unreadable(f"{chip_path}: no module doune_fbc")
    lane_flat = Flat(lane_module, cells)
    chip_flat = Flat(chip_modules["doune_fbc"], cells, {lane_master: lane_module})

    # A lane with spare cells leaves its idle spare flops out as the chip does.
    lane_idle = {name for name in lane_flat.master if name.startswith("spare_")
                 and (lane_flat.net(name, "CLK") or "").startswith("spare_")}
    lane_flops = sum(bool(SCAN_FLOP.match(master)) for name, master in lane_flat.master.items() if name not in lane_idle)
    length, inverted, _, fault = trace(lane_flat, "scan_in", "scan_out", (0, False), lane_master)
    report.line(fault is None and length == lane_flops, "lane_chain",
                f"scan_in to scan_out through {length} of {lane_flops} scan flops"
                + (f", {len(lane_idle)} idle spare flops left out" if lane_idle else "") + (f"; {fault}" if fault else ""))
    lane = (length, inverted)

    found, chained_lanes = [], []
    for chain in range(CHAINS):
        pads = [instance for instance, pin in chip_flat.loads.get(f"RX_D[{chain}]", [])
                if chip_flat.master.get(instance, "").startswith("sg13g2_IOPadIn")]
        if len(pads) != 1:
            report.line(False, f"chain_{chain}_trace", f"no single input pad on RX_D[{chain}]")
            found.append(None)
            continue
        length, polarity, lanes, fault = trace(chip_flat, chip_flat.net(pads[0], "p2c"), f"TX_D[{chain}]", lane, lane_master)
        report.line(fault is None and length > 0, f"chain_{chain}_trace",
                    f"RX_D[{chain}] to TX_D[{chain}] through {length} flops, {len(lanes)} lane segments"
                    + (", inverted" if polarity else "") + (f"; {fault}" if fault else ""))
        found.append((length, polarity) if fault is None and length > 0 else None)
        chained_lanes += lanes

    # Chain lengths are whatever the netlist holds, so a flop left off every
    # chain would shorten them unnoticed. Every scan flop of the top and every
    # lane must be on a chain, and no plain flop may remain.
    if None not in found:
        masters = chip_flat.master

        # A spare flop whose clock is still tied belongs to no chain until an
        # ECO takes it.
        idle_spares = {name for name in masters if name.startswith("spare_")
                       and (chip_flat.net(name, "CLK") or "").startswith("spare_")}
        top_flops = sum(bool(SCAN_FLOP.match(master)) for name, master in masters.items() if name not in idle_spares)
        plain = sum(bool(REGISTER.match(master)) and not SCAN_FLOP.match(master) for master in masters.values())
        lanes = sorted(name for name, master in masters.items() if master == lane_master)
        on_chains = sum(length for length, _ in found) - len(chained_lanes) * lane[0]
        ok = on_chains == top_flops and sorted(chained_lanes) == lanes and plain == 0
        report.line(ok, "chip_chains",
                    f"{on_chains} of {top_flops} scan flops of the top and {len(chained_lanes)} of {len(lanes)} lanes "
                    f"on the {CHAINS} chains, {plain} plain flops, {len(idle_spares)} idle spare flops left out")
    return found


# Testbench
def write_bench(folder, patterns):
    cycles = len(patterns[0])
    lines = []
    for chain, pattern in enumerate(patterns):
        # Bit c of the vector is the bit shifted in at cycle c.
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{chain} = {cycles}'b{''.join(map(str, reversed(pattern)))};")
    text = f"""`timescale 1ns/10ps

module scan_shift_tb;

  logic clk = 1'b0;
  // The chain inputs start unknown, so a chain that delivers a known bit
  // before its length has passed is too short.
  logic [11:0] rx_d = 12'h00x;
  wire  [11:0] tx_d;
  wire  irq, lock, miso, tx_clk;

{chr(10).join(lines)}

  doune_fbc dut (
    .CLK(clk), .RST_N(1'b1), .RX_CLK(1'b0), .RX_D(rx_d), .TX_D(tx_d), .TX_CLK(tx_clk),
    .SCK(1'b0), .CS_N(1'b1), .MOSI(1'b0), .MISO(miso), .IRQ(irq), .LOCK(lock),
    .SCAN_EN(1'b1), .TEST_MODE(1'b1)
  );

  always #{PERIOD_NS / 2:g} clk = ~clk;

  // drive 10 ns after the rising edge, strobe 10 ns before the next
  initial begin
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(posedge clk);
      #10;
      rx_d[0] = PATTERN_0[cycle];
      rx_d[1] = PATTERN_1[cycle];
      rx_d[2] = PATTERN_2[cycle];
      rx_d[3] = PATTERN_3[cycle];
      #{PERIOD_NS / 2:g};
      $display("SHIFT %0d %b%b%b%b %b%b%b%b", cycle, rx_d[0], rx_d[1], rx_d[2], rx_d[3],
               tx_d[0], tx_d[1], tx_d[2], tx_d[3]);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
"""
    path = os.path.join(folder, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def read_rows(lines, log):
    rows = {}
    ended = False
    for line in lines:
        if not line.startswith("SHIFT"):
            continue
        if line == "SHIFT END":
            ended = True
            continue
        match = re.fullmatch(r"SHIFT (\d+) ([01xz]{4}) ([01xzXZ]{4})", line)
        if not match:
            raise Unreadable(f"unparsed simulator line: {line}")
        rows[int(match[1])] = (match[2], match[3].lower())
    if not ended:
        raise Unreadable(f"the simulation did not reach its end, see {log}")
    return rows


def judge(chain, traced, patterns, rows, report):
    length, inverted = traced
    pattern = patterns[chain]
    cycles = len(pattern)
    out = [rows[cycle][1][chain] for cycle in range(cycles)]
    early = [cycle for cycle in range(min(length, cycles)) if out[cycle] != "x"]
    wrong = [cycle for cycle in range(length, cycles) if out[cycle] != str(pattern[cycle - length] ^ inverted)]
    checked = cycles - length
    ok = not early and not wrong and checked >= EXTRA_CYCLES
    text = f"{checked} bits left TX_D[{chain}] exactly {length} cycles after RX_D[{chain}]"
    if early:
        text = f"TX_D[{chain}] known ({out[early[0]]}) at cycle {early[0]}, before the chain of {length} had filled"
    elif wrong:
        text = f"{len(wrong)} of {checked} bits wrong at a delay of {length}, first at cycle {wrong[0]}"
        delays = [delay for delay in range(1, cycles - EXTRA_CYCLES // 2)
                  if all(out[cycle] == str(pattern[cycle - delay] ^ inverted) for cycle in range(delay, cycles))]
        if delays:
            text += f"; the data leaves after {delays[0]} cycles"
    report.line(ok, f"chain_{chain}_shift", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip", default=newest("build/doune_fbc/final.v", "build/doune_fbc/3_3_place.v"))
    parser.add_argument("--lane", default=newest("build/fbc_lane/final.v", "build/fbc_lane/3_place.v"))
    parser.add_argument("--lane-master", default="fbc_lane", help="the lane's module, as the chip instantiates it")
    parser.add_argument("--sim", required=True, help="simulator command for a netlist from X, without its sources")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    report = Report()
    print(f"chip netlist {args.chip}, lane netlist {args.lane}")
    try:
        traced = chains(args.chip, args.lane, args.lane_master, report)
        if None in traced:
            raise Unreadable("a chain could not be traced, so nothing was simulated")
        os.makedirs(args.out, exist_ok=True)
        folder = os.path.abspath(args.out)
        generator = random.Random(args.seed)
        cycles = max(length for length, _ in traced) + EXTRA_CYCLES
        patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
        bench = write_bench(folder, patterns)
        sources = simulation.write_sources(folder, "scan_shift", [bench, args.chip, args.lane])
        lines = simulation.run(args.sim, sources, folder, "scan_shift", args.timeout)
        rows = read_rows(lines, os.path.join(folder, "scan_shift.log"))
        if sorted(rows) != list(range(cycles)):
            raise Unreadable(f"the simulation printed {len(rows)} of {cycles} cycles")
        for chain in range(CHAINS):
            judge(chain, traced[chain], patterns, rows, report)
    except (Unreadable, KeyError, ValueError) as error:
        report.line(False, "run", f"cannot finish: {error}")
    if report.failed:
        print(f"scan shift: {report.failed} failed")
        return 1
    print("scan shift: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

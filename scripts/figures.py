#!/usr/bin/env python3
"""Targets of the chip that sign-off does not measure, each against its figure."""

import argparse
import json
import os
import re
import sys

from check_floorplan import (LANE_MASTER, UTILIZATION, UTILIZATION_BAND, Def, Report, Unreadable,
                             cell_area, kit_lefs, read_lefs)
from netlist import Cells, Flat, newest, read_verilog

CLK_PERIOD_NS = 8.5
# Sign-off holds registers on port paths beside macros to 3% of the period or
# 500 ps of the mean arrival. Every lane port is such a register, so the bound
# is applied here to every clk register of both levels together.
SKEW_OF_MEAN_SHARE = 0.03
SKEW_OF_MEAN_FLOOR_NS = 0.5
RX_CLK_INSERTION_NS = 4.0
CANCEL_CYCLES = 6
IR_DROP_PCT = 3.0
RAILS = ("VDD", "VSS")
SRAM_READ_LIMIT_UM = 100.0
TX_LAUNCH_LIMIT_UM = 250.0
TX_BITS = 12
TX_PAD = "sg13g2_IOPadOut16mA"
SPARE_FLOP_LIMIT_UM = 300.0

REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
CANCEL_SOURCE = re.compile(r"^u_core\.u_rx_fifo\.rd_(i|q|index|valid)\b")
CANCEL_STAGE = re.compile(r"^u_core\.u_cancel\.")
CANCEL_SINK = re.compile(r"^u_core\.u_tx_fifo\.slot_[iq]\b")
READ_DATA = re.compile(r"^A_DOUT\[\d+\]$")
FLOP = re.compile(r"^sg13g2_s?df")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_")
INVERTER = re.compile(r"^sg13g2_inv_")


class Skipped(Exception):
    pass


# Layouts are large, so each is read once.
LAYOUTS = {}


def layout(path):
    if path not in LAYOUTS:
        LAYOUTS[path] = Def(path)
    return LAYOUTS[path]


# Utilization over both levels, the cells of each lane counted flat
def utilization(chip_path, lane_path, lane_lef, lane_master):
    masters = read_lefs(kit_lefs() + [lane_lef])
    chip, lane = layout(chip_path), layout(lane_path)
    lanes = sum(component["master"] == lane_master for component in chip.components.values())
    if not lanes:
        raise Unreadable(f"{chip_path}: no {lane_master} instance")
    core = chip.core(masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    top_cells, top_srams = cell_area(chip, masters, lane_master)
    lane_cells, lane_srams = cell_area(lane, masters, lane_master)
    return 100.0 * (top_cells + top_srams + lanes * (lane_cells + lane_srams)) / core_area, lanes


# Flat timing figures
def read_flat(folder, mode):
    path = os.path.join(folder, f"{mode}.txt")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not any(line.startswith("VERDICT") for line in lines):
        raise Unreadable(f"{path}: the flat timing run did not finish")
    figures = {}
    for line in lines:
        match = re.match(rf"FIGURE {mode}/(\S+) (\S+)$", line)
        if match:
            figures[match[1]] = float(match[2])
    return figures


def clock_figures(figures, clock, levels):
    names = ("registers", "latency_min", "latency_late_min", "latency_max", "latency_mean")
    found = {}
    for level in levels:
        for name in names:
            key = f"{name}_{clock}_{level}"
            if key not in figures:
                raise Unreadable(f"flat timing gave no {key}")
            found[(name, level)] = figures[key]
    count = sum(found[("registers", level)] for level in levels)
    mean = sum(found[("registers", level)] * found[("latency_mean", level)] for level in levels) / count
    latest = max(found[("latency_max", level)] for level in levels)
    late_earliest = min(found[("latency_late_min", level)] for level in levels)
    earliest = min(found[("latency_min", level)] for level in levels)
    return int(count), mean, late_earliest, latest, earliest


# Cancel path depth in the chip's netlist
def register_fanout(flat, cells, instance):
    """Registers whose D input the instance's output reaches through logic alone."""
    found, seen, stack = set(), set(), [flat.net(instance, "Q")]
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in flat.loads.get(net, []):
            if load == "PORT":
                continue
            master = flat.master[load]
            if REGISTER.match(master):
                if pin == "D":
                    found.add(load)
            elif master.startswith("sg13g2_") and not master.startswith("sg13g2_IOPad"):
                stack += [out for name, out in flat.pins[load].items() if cells.direction(master, name) == "OUTPUT"]
    return found


def group_of(name):
    """RTL register of an instance, without its bit indices."""
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


# Netlists of both levels, each read once
NETLISTS = {}


def netlists(chip_path, lane_path, lane_lef, lane_master):
    key = (chip_path, lane_path)
    if key not in NETLISTS:
        cells = Cells([lane_lef])
        lane = read_verilog(lane_path).get(lane_master)
        chip = read_verilog(chip_path).get("doune_fbc")
        if lane is None or chip is None:
            raise Unreadable(f"{chip_path} or {lane_path}: no doune_fbc or {lane_master} module")
        NETLISTS[key] = (cells, Flat(chip, cells, {lane_master: lane}), Flat(lane, cells))
    return NETLISTS[key]


def cancel_depth(chip_path, lane_path, lane_lef, lane_master):
    cells, flat, _ = netlists(chip_path, lane_path, lane_lef, lane_master)
    sources = [name for name, master in flat.master.items() if REGISTER.match(master) and CANCEL_SOURCE.match(name)]
    if not sources:
        raise Unreadable(f"{chip_path}: no receive FIFO output registers")

    # Register groups and the groups that each one feeds. Bits of one group
    # feeding each other (an enable, a counter) make no stage.
    edges, seen, frontier = {}, set(), list(sources)
    while frontier:
        name = frontier.pop()
        if name in seen:
            continue
        seen.add(name)
        targets = {other for other in register_fanout(flat, cells, name) if CANCEL_STAGE.match(other) or CANCEL_SINK.match(other)}
        edges.setdefault(group_of(name), set()).update(group_of(other) for other in targets if group_of(other) != group_of(name))
        frontier += [other for other in targets if CANCEL_STAGE.match(other)]

    # Longest and shortest stage counts from each group to a slot register
    depth, active, loops = {}, set(), []

    def walk(group):
        if group in depth:
            return depth[group]
        if group in active:
            loops.append(group)
            return None
        active.add(group)
        result = None
        for other in sorted(edges.get(group, ())):
            if CANCEL_SINK.match(other):
                step = (1, 1, [other])
            else:
                below = walk(other)
                if below is None:
                    continue
                step = (below[0] + 1, below[1] + 1, [other] + below[2])
            if result is None:
                result = step
            else:
                longest = step if step[0] > result[0] else result
                result = (longest[0], min(result[1], step[1]), longest[2])
        active.discard(group)
        depth[group] = result
        return result

    reached = [(walk(group), group) for group in sorted({group_of(name) for name in sources})]
    reached = [(value, group) for value, group in reached if value is not None]
    if not reached:
        raise Unreadable("no path from the receive FIFO output registers reaches a transmit FIFO slot")
    worst, start = max(reached, key=lambda pair: pair[0][0])
    path = [start] + worst[2]
    return worst[0], min(value[1] for value, _ in reached), path, loops


# Distances on the layout
class Places:
    """Pin positions of one level's layout, by the netlist's instance names."""

    def __init__(self, path, masters):
        self.definition = layout(path)
        self.masters = masters
        self.names = {name.replace("\\", ""): name for name in self.definition.components}

    def pin(self, instance, pin):
        if instance not in self.names:
            raise Unreadable(f"{self.definition.path}: no {instance}, so the netlist belongs to another layout")
        return self.definition.pin_at(self.names[instance], pin, self.masters)

    def distance(self, first, second):
        (x0, y0), (x1, y1) = self.pin(*first), self.pin(*second)
        return abs(x1 - x0) + abs(y1 - y0)


def outputs(flat, cells, instance):
    master = flat.master[instance]
    return [net for pin, net in flat.pins[instance].items() if net and cells.direction(master, pin) == "OUTPUT"]


def buffered_loads(flat, cells, net):
    """Loads that a net reaches through buffers, with their polarity: (instance, pin, inverted)."""
    found, seen, stack = [], set(), [(net, False)]
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for load, pin in flat.loads.get(current, []):
            master = flat.master.get(load, "")
            if BUFFER.match(master) or INVERTER.match(master):
                flipped = inverted != bool(INVERTER.match(master))
                stack += [(out, flipped) for out in outputs(flat, cells, load)]
            else:
                found.append((load, pin, inverted))
    return found


# SRAM read registers
# Repair buffers with inverter pairs as well as buffers, so an inverter
# counts as long as the register sees the data unchanged.
def read_registers(flat, cells, places, label):
    """Per SRAM: its label, A_DOUT pins in use and in all, faults, and the farthest (distance, pin, register)."""
    found = []
    srams = sorted(name for name, master in flat.master.items()
                   if cells.masters.get(master, {}).get("class", [""])[0] == "BLOCK"
                   and any(READ_DATA.match(pin) for pin in cells.masters[master]["pins"]))
    for sram in srams:
        master = flat.master[sram]
        pins = sorted((pin for pin, way in cells.masters[master]["pins"].items() if READ_DATA.match(pin) and way == "OUTPUT"),
                      key=lambda pin: int(re.search(r"\d+", pin)[0]))
        if not pins:
            raise Unreadable(f"{master} has no A_DOUT pins in its LEF")
        used, faults, farthest = 0, [], None
        for pin in pins:
            net = flat.net(sram, pin)
            loads = buffered_loads(flat, cells, net) if net else []
            if not loads:
                continue
            used += 1
            straight = [FLOP.match(flat.master.get(load, "")) and load_pin == "D" and not inverted
                        for load, load_pin, inverted in loads]
            registers = [load for (load, _, _), ok in zip(loads, straight) if ok]
            others = [f"{load}/{load_pin}" + (" inverted" if inverted else "")
                      for (load, load_pin, inverted), ok in zip(loads, straight) if not ok]
            if others:
                faults.append(f"{pin} reaches {others[0]}")
            for register in registers:
                distance = places.distance((sram, pin), (register, "D"))
                if farthest is None or distance > farthest[0]:
                    farthest = (distance, pin, register)
        found.append((label(sram), used, len(pins), faults, farthest))
    if not found:
        raise Unreadable("no SRAM in the netlist")
    return found


# Transmit launch registers against their TX_D pads
def reaches(flat, cells, instance, target):
    """Whether a register's output reaches a pin through logic, without another register."""
    seen, stack = set(), outputs(flat, cells, instance)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in flat.loads.get(net, []):
            if (load, pin) == target:
                return True
            master = flat.master.get(load, "")
            if master.startswith("sg13g2_") and not FLOP.match(master) and not master.startswith("sg13g2_IOPad"):
                stack += outputs(flat, cells, load)
    return False


def launch_registers(flat, cells, places):
    """Registers traced to their pads, the farthest (distance, register, pad, port) and the faults."""
    by_name = {}
    for name in flat.master:
        by_name.setdefault(name.split("$")[0], []).append(name)
    farthest, faults, count = None, [], 0
    for bit in range(TX_BITS):
        port = f"TX_D[{bit}]"
        pads = sorted({load for load, pin in flat.loads.get(port, []) if flat.master.get(load) == TX_PAD and pin == "pad"})
        if len(pads) != 1:
            faults.append(f"{len(pads)} {TX_PAD} cells on {port}")
            continue
        for edge in ("f", "r"):
            registers = by_name.get(f"u_core.u_tx_if.out_{edge}[{bit}]", [])
            if len(registers) != 1:
                faults.append(f"{len(registers)} registers u_tx_if.out_{edge}[{bit}]")
                continue
            register = registers[0]
            if not reaches(flat, cells, register, (pads[0], "c2p")):
                faults.append(f"{register} does not reach {pads[0]}/c2p")
                continue
            count += 1
            distance = places.distance((register, "Q"), (pads[0], "c2p"))
            if farthest is None or distance > farthest[0]:
                farthest = (distance, register, pads[0], port)
    return count, farthest, faults


# Spare cells, idle ones by master, and the distance from every register of
# the chip's own logic to the nearest idle spare flop. A spare is idle while
# its clock or its first input is still on a tie net of its cluster.
def spare_cells(path):
    definition = layout(path)
    idle, registers, flops = {}, [], []
    for name, component in definition.components.items():
        if component["at"] is None:
            continue
        x, y, _ = component["at"]
        if name.startswith("spare_"):
            tied = any(definition.net_of.get((name, pin), "").startswith("spare_") for pin in ("CLK", "A", "A1", "A_N", "B", "A0", "D"))
            if component["master"].startswith("sg13g2_tie") or not tied:
                continue
            idle[component["master"]] = idle.get(component["master"], 0) + 1
            if FLOP.match(component["master"]):
                flops.append((x, y))
        elif FLOP.match(component["master"]):
            registers.append((name, x, y))
    if not registers:
        raise Unreadable(f"{path}: no register of the chip's own logic")
    worst = (0.0, None)
    for name, x, y in registers:
        nearest = min((abs(x - fx) + abs(y - fy) for fx, fy in flops), default=float("inf"))
        if nearest > worst[0]:
            worst = (nearest, name)
    return idle, len(registers), worst


def judged(report, limit, name, ok, text):
    """A PASS or FAIL line where a limit was given, else a note."""
    if limit is None:
        print(f"note  {name:<22} {text}")
    else:
        report.line(ok, name, text)


# Static IR drop of each level, by rail
def ir_drop(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {getattr(error, 'strerror', None) or error}")
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        rail = item.get("name", "").split("/")[-1]
        percent = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if rail in RAILS and percent:
            drops[rail] = float(percent[1])
    if set(drops) != set(RAILS):
        # Without a figure for each rail the worst one stands for both.
        worst = report.get("figures", {}).get("ir_drop_pct")
        if worst is None:
            raise Unreadable(f"{path}: no ir_drop_pct figure and no drop for each of {', '.join(RAILS)}")
        for rail in RAILS:
            drops.setdefault(rail, float(worst))
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip-floorplan", default="build/doune_fbc/2_2_scan_swap.def")
    parser.add_argument("--lane-floorplan", default="build/fbc_lane/3_1_scan.def")
    parser.add_argument("--chip-def", default=newest("build/doune_fbc/final.def", "build/doune_fbc/3_3_place.def"))
    parser.add_argument("--lane-def", default=newest("build/fbc_lane/final.def", "build/fbc_lane/3_place.def"))
    parser.add_argument("--lane-lef", default="build/fbc_lane/views/fbc_lane.lef")
    parser.add_argument("--lane-master", default=LANE_MASTER, help="the lane's module, as the chip instantiates it")
    parser.add_argument("--chip", default=newest("build/doune_fbc/final.v", "build/doune_fbc/3_3_place.v"))
    parser.add_argument("--lane", default=newest("build/fbc_lane/final.v", "build/fbc_lane/3_place.v"))
    parser.add_argument("--flat", default="build/checks/flat")
    parser.add_argument("--chip-report", default="build/signoff/doune_fbc/report.json")
    parser.add_argument("--lane-report", default="build/signoff/fbc_lane/report.json")
    parser.add_argument("--sram-limit", type=float, nargs="?", const=SRAM_READ_LIMIT_UM,
                        help=f"judge the SRAM read registers against this distance in um ({SRAM_READ_LIMIT_UM:g} "
                             "if none is given); without it they are a note")
    parser.add_argument("--launch-limit", type=float, nargs="?", const=TX_LAUNCH_LIMIT_UM,
                        help=f"judge the TX_D launch registers against this distance in um ({TX_LAUNCH_LIMIT_UM:g} "
                             "if none is given); without it they are a note")
    parser.add_argument("--lane-sram-limit", type=float, default=None,
                        help="hold the lane's SRAM read registers to this distance (um) as well")
    parser.add_argument("--spare-limit", type=float, nargs="?", const=SPARE_FLOP_LIMIT_UM,
                        help="hold the largest distance from a register to an idle spare flop to this limit (um), "
                             "for a chip with spares")
    parser.add_argument("--lane-spare-limit", type=float, nargs="?", const=SPARE_FLOP_LIMIT_UM,
                        help="hold the largest distance from a lane register to an idle spare flop of the lane to "
                             "this limit (um), for a lane with spares")
    parser.add_argument("--clk-period", type=float, default=CLK_PERIOD_NS,
                        help=f"functional CLK period in ns ({CLK_PERIOD_NS:g} unless a speed grade gives its own)")
    parser.add_argument("--only", choices=["utilization", "clocks", "cancel", "ir", "sram", "launch", "spares"],
                        help="one figure alone")
    args = parser.parse_args()
    report = Report()
    wanted = {args.only} if args.only else {"utilization", "clocks", "cancel", "ir", "sram", "launch", "spares"}

    # Utilization
    try:
        if "utilization" not in wanted:
            raise Skipped
        start, lanes = utilization(args.chip_floorplan, args.lane_floorplan, args.lane_lef, args.lane_master)
        report.line(abs(start - UTILIZATION) <= UTILIZATION_BAND, "utilization_start",
                    f"{start:.1f}% flat at the floorplan, {lanes} lanes (target {UTILIZATION:g} +- {UTILIZATION_BAND:g})")
        end, _ = utilization(args.chip_def, args.lane_def, args.lane_lef, args.lane_master)
        print(f"note  flat utilization of the layouts {os.path.basename(args.chip_def)} and "
              f"{os.path.basename(args.lane_def)} is {end:.1f}%, after buffers and the tree")
    except (Unreadable, KeyError, ValueError) as error:
        report.line(False, "utilization_start", f"cannot read: {error}")
    except Skipped:
        pass

    # Clock skew and insertion delay, flat
    try:
        if "clocks" not in wanted:
            raise Skipped
        figures = read_flat(args.flat, "func")
        skew_of_mean = max(SKEW_OF_MEAN_SHARE * args.clk_period, SKEW_OF_MEAN_FLOOR_NS)
        count, mean, low, high, earliest = clock_figures(figures, "clk", ("top", "lane"))
        report.line(high - mean <= skew_of_mean and mean - low <= skew_of_mean, "clk_skew",
                    f"{count} registers of both levels from {low:.3f} to {high:.3f} ns against a mean of {mean:.3f} "
                    f"(within {skew_of_mean:.2f} of it), skew {high - low:.3f} ns")
        report.line(True, "clk_insertion",
                    f"{earliest:.3f} to {high:.3f} ns at the registers of both levels (no bound beyond the skew above)")
        count, mean, low, high, earliest = clock_figures(figures, "rx_clk", ("top",))
        report.line(high <= RX_CLK_INSERTION_NS, "rx_clk_insertion",
                    f"{earliest:.3f} to {high:.3f} ns at {count} registers (at most {RX_CLK_INSERTION_NS:g})")
    except (Unreadable, KeyError, ValueError, ZeroDivisionError) as error:
        report.line(False, "clock_tree", f"cannot read the flat timing: {error}")
    except Skipped:
        pass

    # Cancel path
    try:
        if "cancel" not in wanted:
            raise Skipped
        longest, shortest, path, loops = cancel_depth(args.chip, args.lane, args.lane_lef, args.lane_master)
        ok = longest <= CANCEL_CYCLES and not loops
        names = " > ".join(group.rsplit(".", 1)[-1] for group in path)
        report.line(ok, "cancel_path_cycles",
                    f"{shortest} to {longest} register stages from the receive FIFO output to a transmit FIFO slot "
                    f"(at most {CANCEL_CYCLES}), longest {names}" + (f"; a loop through {loops[0]}" if loops else ""))
    except (Unreadable, KeyError, ValueError) as error:
        report.line(False, "cancel_path_cycles", f"cannot read: {error}")
    except Skipped:
        pass

    # SRAM read registers, at the chip and in the lane
    try:
        if "sram" not in wanted:
            raise Skipped
        limit = args.sram_limit if args.sram_limit is not None else SRAM_READ_LIMIT_UM
        cells, chip_flat, lane_flat = netlists(args.chip, args.lane, args.lane_lef, args.lane_master)
        # The lane is the released block and keeps its own layout, so its
        # figure is held to a limit only when one is given for it.
        levels = [(chip_flat, Places(args.chip_def, cells.masters), lambda name: re.sub(r"^u_core\.|\.u_macro$", "", name),
                   args.sram_limit, limit),
                  (lane_flat, Places(args.lane_def, cells.masters), lambda name: f"{args.lane_master} " + re.sub(r"\.u_macro$", "", name),
                   args.lane_sram_limit, args.lane_sram_limit)]
        for flat, places, label, given, bound in levels:
            for name, used, pins, faults, farthest in read_registers(flat, cells, places, label):
                text = f"{name}: {used} of {pins} A_DOUT pins in use"
                if farthest:
                    text += f", farthest register {farthest[0]:.1f} um from {farthest[1]} to the D pin of {farthest[2]}"
                    text += f" (at most {bound:g})" if bound is not None else " (the released lane, no limit of its own)"
                if faults:
                    text += f"; {len(faults)} not straight into a register, first {faults[0]}"
                ok = bool(farthest) and (bound is None or farthest[0] <= bound) and not faults
                judged(report, given, "sram_read_registers", ok, text)
    except (Unreadable, KeyError, ValueError) as error:
        report.line(False, "sram_read_registers", f"cannot read: {error}")
    except Skipped:
        pass

    # TX_D launch registers
    try:
        if "launch" not in wanted:
            raise Skipped
        limit = args.launch_limit if args.launch_limit is not None else TX_LAUNCH_LIMIT_UM
        cells, chip_flat, _ = netlists(args.chip, args.lane, args.lane_lef, args.lane_master)
        count, farthest, faults = launch_registers(chip_flat, cells, Places(args.chip_def, cells.masters))
        text = f"{count} of {2 * TX_BITS} registers out_f and out_r traced to their TX_D pads"
        if farthest:
            text += (f", farthest {farthest[0]:.1f} um from the Q pin of {farthest[1]} to {farthest[2]}/c2p "
                     f"of {farthest[3]} (at most {limit:g})")
        if faults:
            text += f"; {len(faults)} faults, first {faults[0]}"
        judged(report, args.launch_limit, "tx_launch_registers", bool(farthest) and farthest[0] <= limit and not faults, text)
    except (Unreadable, KeyError, ValueError) as error:
        report.line(False, "tx_launch_registers", f"cannot read: {error}")
    except Skipped:
        pass

    # Spare cells, judged on a chip that has a limit for them
    try:
        if "spares" not in wanted or args.spare_limit is None:
            raise Skipped
        idle, count, (distance, name) = spare_cells(args.chip_def)
        kinds = ", ".join(f"{number} {master.replace('sg13g2_', '')}" for master, number in sorted(idle.items()))
        flops = sum(number for master, number in idle.items() if FLOP.match(master))
        report.line(flops > 0 and distance <= args.spare_limit, "spare_flop_distance",
                    f"{sum(idle.values())} idle spares ({kinds}); from {count} registers the farthest idle spare flop "
                    f"is {distance:.1f} um away, from {name} (at most {args.spare_limit:g})")
    except (Unreadable, KeyError, ValueError) as error:
        report.line(False, "spare_flop_distance", f"cannot read: {error}")
    except Skipped:
        pass

    # Spare cells of the lane, judged on a lane that has a limit for them
    try:
        if "spares" not in wanted or args.lane_spare_limit is None:
            raise Skipped
        idle, count, (distance, name) = spare_cells(args.lane_def)
        kinds = ", ".join(f"{number} {master.replace('sg13g2_', '')}" for master, number in sorted(idle.items()))
        flops = sum(number for master, number in idle.items() if FLOP.match(master))
        report.line(flops > 0 and distance <= args.lane_spare_limit, "lane_spare_flop_distance",
                    f"{sum(idle.values())} idle spares in the lane ({kinds}); from {count} registers the farthest idle "
                    f"spare flop is {distance:.1f} um away, from {name} (at most {args.lane_spare_limit:g})")
    except (Unreadable, KeyError, ValueError) as error:
        report.line(False, "lane_spare_flop_distance", f"cannot read: {error}")
    except Skipped:
        pass

    # IR drop, the two levels added
    try:
        if "ir" not in wanted:
            raise Skipped
        chip, lane = ir_drop(args.chip_report), ir_drop(args.lane_report)
        for rail in RAILS:
            total = chip[rail] + lane[rail]
            report.line(total <= IR_DROP_PCT, f"ir_drop_{rail}",
                        f"{chip[rail]:.3f}% at the chip and {lane[rail]:.3f}% in a lane, {total:.3f}% together (at most {IR_DROP_PCT:g})")
    except Unreadable as error:
        report.line(False, "ir_drop", f"cannot read: {error}")
    except Skipped:
        pass

    if args.only:
        print(f"note  only the {args.only} figures were judged")
    if report.failed:
        print(f"figures: {report.failed} failed")
        return 1
    print("figures: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

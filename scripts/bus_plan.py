#!/usr/bin/env python3
"""Bus plan of the chip: every bus longer than a third of the core, from the routed database."""

import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import Def, Report, Unreadable, kit_lefs, read_lefs

LANE_MASTER = "fbc_lane"
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
REPEATER = re.compile(r"^sg13g2_(buf|inv)_")
REGISTER_DATA = {"D"}
LANE_SKIPPED = {"clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"}
SRAM_SKIPPED = re.compile(r"^A_(CLK|DLY|BIST)")
MIN_BITS = 2

# The long buses that the plan names, by their origin
PLANNED = [
    ("transmit sample t from the hub", re.compile(r"^u_core\.u_cancel\.t_[iq]$")),
    ("residual r from the hub", re.compile(r"^u_core\.u_cancel\.r_[iq]$")),
    ("coefficient bus from the estimator to the lanes", re.compile(r"^u_core\.u_estimator\.coef_(wdata|addr)$")),
    ("coefficient read data from the lanes", re.compile(r"^u_core\.g_lane\[\d+\]\.u_lane\.coef_rdata$")),
    ("transmit FIFO read bus to the east column", re.compile(r"^(u_core\.u_tx_fifo\.slot_[iq]|into u_core\.u_tx_if\.\w+|into TX_D)$")),
    ("lane chain", re.compile(r"^u_core\.g_lane\[\d+\]\.u_lane\.smp_out_[iq]$")),
    ("sum cascade", re.compile(r"^u_core\.g_lane\[\d+\]\.u_lane\.sum_out_[iq]$")),
]


def plain(name):
    return name.replace("\\", "")


def group_of(name):
    """RTL register of an instance, without its bit indices."""
    return re.sub(r"(\[\d+\])+$", "", plain(name).split("$")[0])


def bus_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# Pin shapes of the blocks, for where their pins lie
def block_pins(paths, names):
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in names else None
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "RECT" and pin not in pins[macro]:
                x0, y0, x1, y1 = map(float, words[1:5])
                pins[macro][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return pins


class Layout:
    def __init__(self, def_path, lane_lef):
        lane = [lane_lef] if lane_lef else []
        self.masters = read_lefs(kit_lefs() + lane)
        self.definition = Def(def_path)
        blocks = {component["master"] for component in self.definition.components.values()
                  if self.masters.get(component["master"], {}).get("class", [""])[0] == "BLOCK"}
        self.block_pins = block_pins(kit_lefs() + lane, blocks)
        core = self.definition.core(self.masters)
        self.core_side = max(core[2] - core[0], core[3] - core[1])
        self.driver, self.loads = {}, defaultdict(list)
        for net, members in self.definition.nets.items():
            for instance, pin in members:
                if instance == "PIN":
                    continue
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.definition.components[instance]["master"]

    def direction(self, instance, pin):
        master = self.masters.get(self.master(instance), {})
        found = master.get("pins", {}).get(pin)
        # Bond pads give their pin no direction.
        if found is None and master.get("class", [""])[0] == "COVER":
            return "INOUT"
        if found is None:
            raise Unreadable(f"no direction for {self.master(instance)}/{pin}")
        return found

    def where(self, instance, pin=None):
        x, y, orient = self.definition.components[instance]["at"]
        master = self.master(instance)
        width, height = self.masters[master]["size"]
        offset = self.block_pins.get(master, {}).get(pin)
        if offset is None:
            return x + width / 2, y + height / 2
        px, py = offset
        if orient in ("FS", "S"):
            py = height - py
        if orient in ("FN", "S"):
            px = width - px
        return x + px, y + py


def endpoint(layout, instance, pin):
    """RTL name of a register, lane or SRAM pin at the end of a tree, or None for logic and test pins."""
    master = layout.master(instance)
    if REGISTER.match(master):
        return group_of(instance) if pin in REGISTER_DATA else None
    if master == LANE_MASTER:
        return None if pin in LANE_SKIPPED else f"{plain(instance)}.{bus_of(pin)}"
    if master.startswith("RM_IHPSG13"):
        return None if SRAM_SKIPPED.match(pin) else f"{plain(instance)}.{bus_of(pin)}"
    if master.startswith("sg13g2_IOPadOut") and pin == "c2p":
        return bus_of(plain(layout.definition.net_of.get((instance, "pad"), instance)))
    return None


def tree(layout, net, output_of):
    """Nets and repeaters that carry one driver's signal, and the pins that it ends at."""
    nets, repeaters, loads, stack = [], [], [], [net]
    while stack:
        current = stack.pop()
        if current is None or current in nets:
            continue
        nets.append(current)
        for instance, pin in layout.loads.get(current, []):
            if REPEATER.match(layout.master(instance)):
                repeaters.append(instance)
                stack += output_of.get(instance, [])
            else:
                loads.append((instance, pin))
    return nets, repeaters, loads


def copies(layout, instance, sources):
    """Whether a register takes its D straight from one of the source registers, through repeaters at most."""
    net = layout.definition.net_of.get((instance, "D"))
    for _ in range(100):
        driver = layout.driver.get(net)
        if driver is None:
            return False
        master = layout.master(driver[0])
        if REGISTER.match(master):
            return driver[0] in sources
        if not REPEATER.match(master):
            return False
        net = layout.definition.net_of.get((driver[0], "A"))
    return False


def read_slack(path):
    slack = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if len(words) != 3:
            raise Unreadable(f"{path}: unparsed line {line!r}")
        slack[plain(words[0])] = float(words[1]) if words[1] != "INF" else float("inf")
    if not slack:
        raise Unreadable(f"{path}: empty")
    return slack


def collect(layout):
    output_of = defaultdict(list)
    for net, (instance, _) in layout.driver.items():
        output_of[instance].append(net)

    # Every signal from its driver through the repeaters behind it, named by the
    # RTL register, lane or SRAM bus that drives it, or else by where it ends
    groups = defaultdict(lambda: {"bits": 0, "nets": set(), "repeaters": set(), "loads": set(), "span": 0.0})
    for net, (instance, pin) in layout.driver.items():
        master = layout.master(instance)
        if REPEATER.match(master) or master.startswith(("sg13g2_IOPad", "sg13g2_tie")):
            continue
        nets, repeaters, loads = tree(layout, net, output_of)
        if REGISTER.match(master):
            name = group_of(instance)
        elif master == LANE_MASTER or master.startswith("RM_IHPSG13"):
            if pin in LANE_SKIPPED:
                continue
            name = f"{plain(instance)}.{bus_of(pin)}"
        else:
            ends = sorted({end for end in (endpoint(layout, load, load_pin) for load, load_pin in loads) if end})
            if len(ends) != 1:
                continue
            name = f"into {ends[0]}"
        start = layout.where(instance, pin)
        entry = groups[name]
        entry["bits"] += 1
        entry["nets"].update(nets)
        entry["repeaters"].update(repeaters)
        entry["loads"].update(loads)
        for load, load_pin in loads:
            end = layout.where(load, load_pin)
            entry["span"] = max(entry["span"], abs(end[0] - start[0]) + abs(end[1] - start[1]))

    # A register group that copies another bit for bit is a station on its bus.
    register_sets = defaultdict(set)
    for instance, component in layout.definition.components.items():
        if REGISTER.match(component["master"]):
            register_sets[group_of(instance)].add(instance)
    station_of = {}
    for name, entry in groups.items():
        sources = register_sets.get(name, set())
        if not sources:
            continue
        for target in {group_of(load) for load, pin in entry["loads"] if pin == "D" and REGISTER.match(layout.master(load))}:
            members = register_sets[target]
            if target != name and target in groups and all(copies(layout, member, sources) for member in members):
                station_of[target] = name
    return groups, station_of


def buses(layout, slack):
    groups, station_of = collect(layout)
    rows = []
    for name, entry in groups.items():
        if name in station_of:
            continue
        chain, stations = [name], []
        while True:
            onward = [target for target, source in station_of.items() if source == chain[-1] and target not in chain]
            if not onward:
                break
            chain.append(onward[0])
            stations.append(onward[0])
        parts = [groups[part] for part in chain]
        bits = entry["bits"]
        span = max(part["span"] for part in parts)
        if bits < MIN_BITS:
            continue
        nets = set().union(*(part["nets"] for part in parts))
        layers = set()
        for net in nets:
            layers |= layout.definition.net_layers.get(net, set())
        slacks = [slack[plain(net)] for net in nets if plain(net) in slack]
        rows.append({
            "name": name,
            "bits": bits,
            "span": span,
            "stations": stations,
            "repeaters": sum(len(part["repeaters"]) for part in parts),
            "layers": sorted(layers, key=lambda layer: (layer.startswith("Top"), layer)),
            "slack": min(slacks) if slacks else None,
            "timed": len(slacks),
            "nets": len(nets),
            "far": sorted({end for part in parts for end in (endpoint(layout, load, pin) for load, pin in part["loads"]) if end}),
        })
    return sorted(rows, key=lambda row: -row["span"])


# Document
def short(name):
    return name.replace("u_core.", "")


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Bus", "     - Bits", "     - Span (um)", "     - Stations", "     - Repeaters",
             "     - Layers", "     - Worst slack (ns)", "     - Registers and pins fed"]
    for row in rows:
        slack = "untimed" if row["slack"] is None else ("no path" if row["slack"] == float("inf") else f"{row['slack']:.3f}")
        far = ", ".join(short(name) for name in row["far"][:3]) + (f" and {len(row['far']) - 3} more" if len(row["far"]) > 3 else "") or "logic"
        lines += [f"   * - ``{short(row['name'])}``", f"     - {row['bits']}", f"     - {row['span']:.0f}",
                  f"     - {', '.join(short(name) for name in row['stations']) or 'none'}", f"     - {row['repeaters']}",
                  f"     - {', '.join(row['layers']) or 'unrouted'}", f"     - {slack}", f"     - {far}"]
    return lines


def document(args, layout, every, rows, routed):
    threshold = layout.core_side / 3
    found = []
    for label, pattern in PLANNED:
        matched = [row for row in every if pattern.match(row["name"])]
        spans = ", ".join(f"``{short(row['name'])}`` {row['span']:.0f} um" for row in matched)
        if not matched:
            found.append(f"* The {label} was not found in the database.")
        elif any(row in rows for row in matched):
            found.append(f"* The {label} is listed above ({spans}).")
        else:
            found.append(f"* The {label} stays within a third of the core ({spans}).")
    stage = "the routed database" if routed else "the placed database (routing has not reached it yet), so layers are those of the clock and power wires only"
    lines = [
        f".. Generated by scripts/bus_plan.py from {args.definition}. Do not edit by hand.",
        "",
        "Bus plan",
        "========",
        "",
        f"This plan lists every bus of doune_fbc that spans more than a third of the core, that is more than "
        f"{threshold:.0f} um of the {layout.core_side:.0f} um core side. It is read from {stage}. A bus is a "
        "register group of the RTL, or an output bus of a lane or an SRAM, together with the repeaters and "
        "wires that carry it to the cells it feeds. Bits that come out of logic are named after the register "
        "group or port that they all end in (for example ``into TX_D``). The span is the largest Manhattan "
        "distance from a bit's driver to a pin that the bit reaches.",
        "",
        "A register group that copies a bus bit for bit is a station on that bus and is listed with it. "
        "Repeaters are the buffers and inverters on the bus's nets, and layers are "
        "those of its routed wires. The worst slack is the least setup slack of any path through the bus's "
        f"nets, from the flat timing of both levels in {args.slack_source}. The last column names the "
        "register groups, lane and SRAM pins and ports that the bus feeds directly, or logic where it feeds "
        "none of them.",
        "",
        "Buses",
        "-----",
        "",
    ] + table(rows) + [
        "",
        "Planned long buses",
        "------------------",
        "",
        "The specification names t, r, the coefficient bus and the transmit FIFO read bus as the long "
        "buses, and the lanes pass samples and sums to each other. In this layout they measure as follows.",
        "",
    ] + found + [""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="definition", default="build/doune_fbc/final.def")
    parser.add_argument("--lane-lef", default="build/fbc_lane/views/fbc_lane.lef")
    parser.add_argument("--slack", default="build/checks/flat/func_net_slack.txt")
    parser.add_argument("--slack-source", default="mode func at both corners")
    parser.add_argument("--output", default="doc/bus_plan.rst")
    args = parser.parse_args()
    report = Report()

    try:
        layout = Layout(args.definition, args.lane_lef)
        slack = read_slack(args.slack)
        every = buses(layout, slack)
        rows = [row for row in every if row["span"] > layout.core_side / 3]
        routed = any(layout.definition.net_layers.values())
        if not rows:
            raise Unreadable("no bus longer than a third of the core, which the floorplan rules out")
        for row in rows:
            ok = row["slack"] is not None and row["slack"] >= 0.0 and (row["layers"] or not routed)
            slack_text = "untimed" if row["slack"] is None else f"{row['slack']:.3f} ns"
            report.line(ok, short(row["name"])[:22],
                        f"{row['bits']} bits, {row['span']:.0f} um, stations {','.join(short(name) for name in row['stations']) or 'none'}, "
                        f"{row['repeaters']} repeaters, {'/'.join(row['layers']) or 'no wires'}, worst slack {slack_text}")
        with open(args.output, "w") as handle:
            handle.write(document(args, layout, every, rows, routed))
        print(f"note  {len(rows)} buses written to {args.output}")
    except (Unreadable, KeyError, ValueError) as error:
        report.line(False, "read", f"cannot finish: {error}")

    if report.failed:
        print(f"bus plan: {report.failed} failed")
        return 1
    print("bus plan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

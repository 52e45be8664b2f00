#!/usr/bin/env python3
"""Floorplan and scan targets of a chip and its lane, held against their placed DEFs and the flow's settings."""

import argparse
import glob
import os
import re
import statistics
import sys
from collections import defaultdict

UTILIZATION = 52.0
UTILIZATION_BAND = 2.0
SQUARE_TOLERANCE_UM = 3.78  # one row
CHANNEL_UM = 40.0
PIN_EDGE_UM = 2.0
CHAINS = 4
CHAIN_SPREAD = 0.10

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CHIP_TOP_SIGNAL = "TopMetal1"
LANE_TOP_SIGNAL = "Metal5"
POWER_ONLY = "TopMetal2"

MIRRORED_MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
LANE_MASTER = "fbc_lane"
LANE_INDEX = re.compile(r"g_lane\\?\[(\d+)\\?\]")
HUB = "u_core.u_cancel."

# Pad order of the interface specification, west and east from south to north,
# north and south from west to east
PAD_ORDER = {
    "west": ["IOVSS"] + [f"RX_D[{k}]" for k in range(6)] + ["RX_CLK"] + [f"RX_D[{k}]" for k in range(6, 12)] + ["IOVDD"],
    "east": ["IOVSS"] + [f"TX_D[{k}]" for k in range(6)] + ["TX_CLK"] + [f"TX_D[{k}]" for k in range(6, 12)] + ["IOVDD"],
    "north": ["IOVDD", "VDD", "VSS", "CLK", "SCK", "CS_N", "MOSI", "MISO", "IOVSS", "VSS", "VDD", "IOVDD", "IOVSS"],
    "south": ["IOVDD", "VDD", "VSS", "RST_N", "IRQ", "LOCK", "SCAN_EN", "TEST_MODE", "IOVSS", "VSS", "VDD", "IOVDD", "IOVSS"],
}
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}

PHYSICAL_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_")
MUX = re.compile(r"^sg13g2_mux2_")


class Unreadable(Exception):
    pass


# LEF sizes, classes and pin directions
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        macro = site = pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
                masters[macro] = {"size": None, "class": ["CORE"], "pins": {}, "shapes": {}}
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = ("SITE", words[1])
                masters[site] = {"size": None}
            elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site and site[1]):
                macro = site = None
            elif macro and words[0] == "CLASS" and pin is None:
                masters[macro]["class"] = words[1:]
            elif macro and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                masters[macro]["pins"][pin] = words[1]
            elif macro and pin and words == ["END", pin]:
                pin = None
            elif macro and pin and words[0] == "RECT":
                x0, y0, x1, y1 = map(float, words[-4:])
                box = masters[macro]["shapes"].get(pin, (x0, y0, x1, y1))
                masters[macro]["shapes"][pin] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
            elif words[0] == "SIZE" and len(words) >= 4 and (macro or site):
                masters[macro or site]["size"] = (float(words[1]), float(words[3]))
    return {name: value for name, value in masters.items() if value["size"]}


def kit_lefs():
    found = []
    for root in filter(None, [os.environ.get("FLOW_HOME"), "/opt/orfs/flow"]):
        found += sorted(glob.glob(os.path.join(root, "platforms", "ihp-sg13g2", "lef", "*.lef")))
        if found:
            break
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    found += sorted(glob.glob(os.path.join(pdk, "ihp-sg13g2", "libs.ref", "*", "lef", "*.lef")))
    return [path for path in found if "notracks" not in path]


# DEF
class Def:
    def __init__(self, path):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise Unreadable(f"{path}: no UNITS or DIEAREA")
        self.scale = float(units[1])
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.design = re.search(r"^\s*DESIGN\s+(\S+)", text, re.M)[1]
        self.rows = [(int(x) / self.scale, int(y) / self.scale, site, int(count), int(step) / self.scale)
                     for site, x, y, count, step in re.findall(
                         r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.nets, self.net_layers = self._nets(self._section(text, "NETS"))
        special = self._section(text, "SPECIALNETS")
        self.special_layers = self._special(special)
        # Port nets of the pad ring are special nets, and they join pad to bond pad.
        for name, members in self._nets(special)[0].items():
            self.nets.setdefault(name, []).extend(member for member in members if member[0] != "*")
        self.net_of = {}
        for net, members in self.nets.items():
            for member in members:
                self.net_of[member] = net

    def _section(self, text, name):
        found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        if not found:
            raise Unreadable(f"{self.path}: no {name} section")
        return [statement.strip() for statement in found[1].split(";") if statement.strip().startswith("-")]

    def _components(self, statements):
        components = {}
        for statement in statements:
            words = statement.split()
            placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            location = (int(placed[2]) / self.scale, int(placed[3]) / self.scale, placed[4]) if placed else None
            components[words[1]] = {"master": words[2], "at": location}
        return components

    def _pins(self, statements):
        pins = {}
        for statement in statements:
            name = statement.split()[1]
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            pins[name] = {
                "use": use[1] if use else "SIGNAL",
                "at": (int(placed[2]) / self.scale, int(placed[3]) / self.scale) if placed else None,
                "layers": set(re.findall(r"\+\s*LAYER\s+(\w+)", statement)),
            }
        return pins

    def _nets(self, statements):
        nets, layers = {}, {}
        for statement in statements:
            name = statement.split()[1]
            head = statement.split("+", 1)[0]
            nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            layers[name] = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", statement))
        return nets, layers

    def _special(self, statements):
        layers = {}
        for statement in statements:
            name = statement.split()[1]
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            layers[name] = (use[1] if use else "SIGNAL", set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", statement)))
        return layers

    def core(self, masters):
        if not self.rows:
            raise Unreadable(f"{self.path}: no rows, so no core area")
        # Pad rows have sites of their own, so the core is where the most common site lies.
        names = [row[2] for row in self.rows]
        name = max(set(names), key=names.count)
        rows = [row for row in self.rows if row[2] == name]
        site = masters.get(("SITE", name))
        if not site:
            raise Unreadable(f"{self.path}: no LEF for site {name}")
        x0 = min(row[0] for row in rows)
        y0 = min(row[1] for row in rows)
        x1 = max(row[0] + row[3] * row[4] for row in rows)
        y1 = max(row[1] for row in rows) + site["size"][1]
        return x0, y0, x1, y1

    def box(self, name, masters):
        component = self.components[name]
        master = masters.get(component["master"])
        if not master or not component["at"]:
            raise Unreadable(f"{self.path}: {name} ({component['master']}) has no LEF size or no placement")
        x, y, orient = component["at"]
        width, height = master["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def pin_at(self, name, pin, masters):
        """Centre of a pin's shapes as placed, in um."""
        component = self.components[name]
        master = masters.get(component["master"])
        if not master or not component["at"] or pin not in master.get("shapes", {}):
            raise Unreadable(f"{self.path}: {name} ({component['master']}) has no placement or no LEF shape for {pin}")
        x, y, orient = component["at"]
        width, height = master["size"]
        x0, y0, x1, y1 = master["shapes"][pin]
        px, py = (x0 + x1) / 2, (y0 + y1) / 2
        local = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
                 "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px)}
        return x + local[orient][0], y + local[orient][1]


def cell_area(definition, masters, lane_master=LANE_MASTER):
    """Standard cells that carry logic, and block macros other than lanes, in um2."""
    cells = blocks = 0.0
    for name, component in definition.components.items():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"{definition.path}: no LEF for {component['master']} ({name})")
        width, height = master["size"]
        kind = master["class"]
        if kind[0] == "CORE" and not PHYSICAL_CLASSES & set(kind[1:]):
            cells += width * height
        elif kind[0] == "BLOCK" and component["master"] != lane_master:
            blocks += width * height
    return cells, blocks


def idle_spares(definition):
    """Spare flops whose clock is still tied, which belong to no chain until an ECO takes them."""
    return {name for name in definition.components if name.startswith("spare_")
            and definition.net_of.get((name, "CLK"), "").startswith("spare_")}


def gap(first, second):
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    # Edges that meet within a micro-um (outlines added up in floats) abut.
    overlap = (dx == 0.0 and dy == 0.0 and min(first[2], second[2]) - max(first[0], second[0]) > 1e-6
               and min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)
    return -1.0 if overlap else max(dx, dy)


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get), min(distances.values())


# Scan chains
def follow(definition, masters, net, seen, lane_master):
    """The chain elements that a net feeds through buffers and muxes: (kind, instance, next net)."""
    found, stack = [], [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in definition.nets.get(current, []):
            if instance == "PIN":
                found.append(("port", pin, None))
                continue
            master = definition.components[instance]["master"]
            if SCAN_FLOP.match(master) and pin == "SCD":
                out = definition.net_of.get((instance, "Q")) or definition.net_of.get((instance, "Q_N"))
                found.append(("flop", instance, out))
            elif master == lane_master and pin == "scan_in":
                found.append(("lane", instance, definition.net_of.get((instance, "scan_out"))))
            elif master.startswith("sg13g2_IOPadOut") and pin == "c2p":
                found.append(("pad", instance, definition.net_of.get((instance, "pad"))))
            elif PASS_THROUGH.match(master) and pin == "A" or MUX.match(master) and pin in ("A0", "A1"):
                outputs = [name for name, way in masters[master]["pins"].items() if way == "OUTPUT"]
                stack += [definition.net_of[(instance, out)] for out in outputs if (instance, out) in definition.net_of]
    return found


def trace(definition, masters, start_net, end_port, lane_length, lane_master):
    """Flops on the chain from start_net to the port end_port, lanes counted at their own length."""
    length, net, seen, steps = 0, start_net, set(), 0
    while steps < 1_000_000:
        steps += 1
        found = follow(definition, masters, net, seen, lane_master)
        # Functional loads of the last flop may include other output pads.
        onward = [one for one in found if one[0] in ("flop", "lane")
                  or one[0] == "pad" and ("PIN", end_port) in definition.nets.get(one[2], [])]
        ports = [one[1] for one in found if one[0] == "port"]
        if end_port in ports and not onward:
            return length, None
        if len(onward) != 1:
            names = ", ".join(one[1] for one in onward[:3]) or "nothing"
            return length, f"after {length} flops the chain reaches {names}"
        kind, instance, net = onward[0]
        if net is None:
            return length, f"{instance} has no output net"
        if kind == "flop":
            length += 1
        elif kind == "lane":
            length += lane_length
    return length, "the chain does not end"


def layer_rank(name):
    if name not in LAYERS:
        raise Unreadable(f"unknown layer {name}")
    return LAYERS.index(name)


def routing_settings(paths):
    """(file, kind, lowest, highest) for every signal or clock layer range that the settings give."""
    ranges = []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        for line in re.findall(r"^\s*set_routing_layers\b[^\n]*", text, re.M):
            for kind, low, high in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", line):
                ranges.append((path, kind, low, high))
        for name, value in re.findall(r"^\s*(?:export\s+)?(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??=\s*(\S+)", text, re.M):
            ranges.append((path, name, value, value))
    if not ranges:
        raise Unreadable(f"no signal routing layers in {', '.join(paths)}")
    return ranges


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, ok, name, text):
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {text}")


def check(args, report):
    lane_master = args.lane_master
    masters = read_lefs(kit_lefs() + [args.lane_lef] + args.lef)
    if lane_master not in masters:
        raise Unreadable(f"{args.lane_lef}: no {lane_master}")
    chip = Def(args.chip_def)
    lane = Def(args.lane_def)
    chip_start = Def(args.chip_floorplan) if args.chip_floorplan else chip
    lane_start = Def(args.lane_floorplan) if args.lane_floorplan else lane
    lane_width, lane_height = lane.die[2] - lane.die[0], lane.die[3] - lane.die[1]

    lanes = sorted(name for name, component in chip.components.items() if component["master"] == lane_master)
    if not lanes:
        raise Unreadable(f"{chip.path}: no {lane_master} instance")

    # Lane outline as the chip places it
    outline = masters[lane_master]["size"]
    same = abs(outline[0] - lane_width) < 0.01 and abs(outline[1] - lane_height) < 0.01
    report.line(same, "lane_outline", f"chip LEF {outline[0]:g} x {outline[1]:g} um, lane DEF {lane_width:g} x {lane_height:g} um")

    # Flat utilization at the starting floorplan
    core = chip_start.core(masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    top_cells, top_srams = cell_area(chip_start, masters, lane_master)
    lane_cells, lane_srams = cell_area(lane_start, masters, lane_master)
    flat = top_cells + top_srams + len(lanes) * (lane_cells + lane_srams)
    utilization = 100.0 * flat / core_area
    report.line(abs(utilization - UTILIZATION) <= UTILIZATION_BAND, "utilization",
                f"{utilization:.1f}% flat ({flat:,.0f} of {core_area:,.0f} um2; {len(lanes)} lanes), target {UTILIZATION:g} +- {UTILIZATION_BAND:g}")

    # Core square, die around the pad ring
    core = chip.core(masters)
    width, height = core[2] - core[0], core[3] - core[1]
    report.line(abs(width - height) <= SQUARE_TOLERANCE_UM, "core_square", f"{width:.2f} x {height:.2f} um")
    pads = [name for name, component in chip.components.items() if masters.get(component["master"], {}).get("class", [""])[0] == "PAD"
            or component["master"].startswith("bondpad")]
    outside, inside = [], []
    for name in pads:
        box = chip.box(name, masters)
        if box[0] < chip.die[0] or box[1] < chip.die[1] or box[2] > chip.die[2] or box[3] > chip.die[3]:
            outside.append(name)
        if box[0] < core[2] and box[2] > core[0] and box[1] < core[3] and box[3] > core[1]:
            inside.append(name)
    report.line(bool(pads) and not outside and not inside, "pad_ring",
                f"{len(pads)} pad-ring cells, {len(outside)} beyond the die, {len(inside)} over the core" +
                (f" ({', '.join((outside + inside)[:3])})" if outside or inside else ""))

    # Macro channels
    macros = sorted(name for name, component in chip.components.items() if masters.get(component["master"], {}).get("class", [""])[0] == "BLOCK")
    boxes = {name: chip.box(name, masters) for name in macros}
    narrow, nearest = [], None
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            distance = gap(boxes[first], boxes[second])
            # Abutting lanes may sit a rounding error apart once their outlines are added up in floats.
            stacked = ({chip.components[first]["master"], chip.components[second]["master"]} == {lane_master}
                       and 0.0 <= distance < 0.5 / chip.scale)
            if stacked:
                continue
            nearest = distance if nearest is None else min(nearest, distance)
            if distance < CHANNEL_UM:
                narrow.append(f"{first} to {second} {distance:.1f} um")
    report.line(not narrow, "macro_channels",
                f"{len(macros)} macros, narrowest channel {nearest if nearest is not None else 0:.1f} um (at least {CHANNEL_UM:g})" +
                (": " + "; ".join(narrow[:3]) if narrow else ""))

    # Macro orientations: the capture buffers mirrored, or the macros that
    # the arrangement names, so that every pin edge faces its logic
    if args.mirrored:
        flipped = [name for name in macros if re.search(args.mirrored, name.replace("\\", ""))]
        what = f"{len(flipped)} macros matching {args.mirrored} MX"
        enough = len(flipped) == args.mirrored_count
    else:
        flipped = [name for name in macros if chip.components[name]["master"] == MIRRORED_MACRO]
        what = f"{len(flipped)} capture buffers MX"
        enough = len(flipped) == 2
    wrong = []
    for name in macros:
        orient = chip.components[name]["at"][2]
        wanted = "FS" if name in flipped else "N"
        if orient != wanted:
            wrong.append(f"{name} {orient} (wanted {wanted})")
    report.line(not wrong and enough, "macro_orientation",
                f"{what}, {len(macros) - len(flipped)} others R0" + (": " + "; ".join(wrong[:3]) if wrong else ""))

    # Lane stack: unrotated, in index order from the bottom, pins toward the hub
    stack = []
    for name in lanes:
        index = LANE_INDEX.search(name)
        if not index:
            raise Unreadable(f"{chip.path}: no lane index in {name}")
        stack.append((int(index[1]), name.replace("\\", ""), chip.components[name]["at"]))
    stack.sort()
    # The hub stands where most of its cells stand, so that a few registers
    # placed far off, such as the t_index counter in the estimator band, do
    # not move it.
    hub = [component["at"][0] for name, component in chip.components.items()
           if name.replace("\\", "").startswith(args.hub) and component["at"]]
    hub_x = statistics.median(hub) if hub else None
    faults = [f"{name} {at[2]}" for _, name, at in stack if at[2] != "N"]
    faults += [f"{name} at x {at[0]:.2f}" for _, name, at in stack if abs(at[0] - stack[0][2][0]) > 0.01]
    faults += [f"{upper} not on {lower}" for (_, lower, below), (_, upper, above) in zip(stack, stack[1:])
               if abs(above[1] - below[1] - lane_height) > 0.01]
    if hub_x is None:
        faults.append(f"no {args.hub.rstrip('.')} cells")
    elif hub_x >= stack[0][2][0]:
        faults.append(f"the hub at x {hub_x:.0f} um is not west of the lanes")
    facing = "the cancel path" if args.hub == HUB else f"{args.hub}*"
    text = f"{len(stack)} lanes R0 stacked at x {stack[0][2][0]:.2f} um, lane 0 at the bottom, their pin edge facing {facing}"
    text += f" at x {hub_x:.0f} um" if hub_x is not None else ""
    report.line(not faults, "lane_stack", text + (": " + "; ".join(faults[:3]) if faults else ""))

    # Pad sides and order
    ports = {name for name, pin in chip.pins.items() if pin["use"] == "SIGNAL"}
    pad_of = {}
    for port in ports:
        net = chip.net_of.get(("PIN", port))
        cells = [instance for instance, _ in chip.nets.get(net, []) if instance != "PIN"
                 and chip.components[instance]["master"].startswith("sg13g2_IOPad")]
        if len(cells) == 1:
            pad_of[cells[0]] = port
    sides = defaultdict(list)
    for name, component in chip.components.items():
        kind = pad_of.get(name) or SUPPLY_PADS.get(component["master"])
        if kind:
            x0, y0, x1, y1 = chip.box(name, masters)
            side, _ = side_of((x0 + x1) / 2, (y0 + y1) / 2, chip.die)
            sides[side].append(((x0 + x1) / 2 if side in ("north", "south") else (y0 + y1) / 2, kind))
    misplaced = []
    for side, wanted in PAD_ORDER.items():
        found = [kind for _, kind in sorted(sides[side])]
        if found != wanted:
            first = next((index for index, pair in enumerate(zip(found, wanted)) if pair[0] != pair[1]), min(len(found), len(wanted)))
            misplaced.append(f"{side} differs at pad {first + 1} ({found[first] if first < len(found) else 'none'}, "
                             f"wanted {wanted[first] if first < len(wanted) else 'none'})")
    missing = sorted(ports - set(pad_of.values()))
    report.line(not misplaced and not missing, "pad_sides",
                f"{sum(map(len, sides.values()))} pads on four sides in the interface order" if not misplaced and not missing
                else "; ".join(misplaced[:2] + ([f"no pad for {', '.join(missing[:3])}"] if missing else [])))

    # Lane pins on its west edge
    off = []
    for name, pin in lane.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if not pin["at"]:
            off.append(f"{name} unplaced")
            continue
        side, distance = side_of(pin["at"][0], pin["at"][1], lane.die)
        if side != "west" or distance > PIN_EDGE_UM:
            off.append(f"{name} {side}")
    signal_pins = sum(pin["use"] == "SIGNAL" for pin in lane.pins.values())
    report.line(not off and signal_pins > 0, "lane_pins",
                f"{signal_pins - len(off)} of {signal_pins} signal pins on the west edge" + (": " + ", ".join(off[:3]) if off else ""))

    # Scan chains
    lane_idle = idle_spares(lane)
    lane_flops = sum(bool(SCAN_FLOP.match(component["master"])) for name, component in lane.components.items()
                     if name not in lane_idle)
    lane_plain = sum(bool(PLAIN_FLOP.match(component["master"])) for component in lane.components.values())
    lane_length, fault = trace(lane, masters, lane.net_of.get(("PIN", "scan_in")), "scan_out", 0, lane_master)
    ok = fault is None and lane_length == lane_flops and lane_plain == 0
    report.line(ok, "lane_chain", f"scan_in to scan_out through {lane_length} of {lane_flops} scan flops, {lane_plain} plain flops"
                + (f", {len(lane_idle)} idle spare flops left out" if lane_idle else "") + (f"; {fault}" if fault else ""))

    lengths, faults = [], []
    for chain in range(CHAINS):
        start = chip.net_of.get(("PIN", f"RX_D[{chain}]"))
        pad = next((instance for instance, pin in chip.nets.get(start, []) if instance != "PIN"
                    and chip.components[instance]["master"].startswith("sg13g2_IOPadIn")), None)
        if pad is None or (pad, "p2c") not in chip.net_of:
            faults.append(f"chain {chain}: no input pad on RX_D[{chain}]")
            lengths.append(0)
            continue
        length, fault = trace(chip, masters, chip.net_of[(pad, "p2c")], f"TX_D[{chain}]", lane_length, lane_master)
        lengths.append(length)
        if fault:
            faults.append(f"chain {chain}: {fault}")
    chip_idle = idle_spares(chip)
    top_flops = sum(bool(SCAN_FLOP.match(component["master"])) for name, component in chip.components.items()
                    if name not in chip_idle)
    top_plain = sum(bool(PLAIN_FLOP.match(component["master"])) for component in chip.components.values())
    total = top_flops + len(lanes) * lane_flops
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    ok = not faults and sum(lengths) == total and top_plain == 0 and spread <= CHAIN_SPREAD
    report.line(ok, "chip_chains",
                f"RX_D[k] to TX_D[k] lengths {', '.join(map(str, lengths))} of {total} flops, spread {100 * spread:.1f}% "
                f"(at most {100 * CHAIN_SPREAD:g}), {top_plain} plain flops, {len(chip_idle)} idle spare flops left out"
                + (f"; {'; '.join(faults[:2])}" if faults else ""))

    # Routing layers, settings and database
    for level, paths, top, definition in (("chip", args.chip_settings, CHIP_TOP_SIGNAL, chip), ("lane", args.lane_settings, LANE_TOP_SIGNAL, lane)):
        ranges = routing_settings(paths)
        bad = [f"{os.path.basename(path)} {kind} {low}-{high}" for path, kind, low, high in ranges
               if layer_rank(low) < layer_rank("Metal1") or layer_rank(high) > layer_rank(top) or layer_rank(low) > layer_rank(high)]
        signal_wires = sorted(net for net, layers in definition.net_layers.items() if any(layer_rank(layer) > layer_rank(top) for layer in layers if layer in LAYERS))
        signal_wires += sorted(net for net, (use, layers) in definition.special_layers.items()
                               if use not in ("POWER", "GROUND") and any(layer_rank(layer) > layer_rank(top) for layer in layers if layer in LAYERS))
        # Bond-pad openings lie outside the core and are drawn in the top metal.
        core = definition.core(masters)
        signal_wires += sorted(pin for pin, value in definition.pins.items()
                               if value["use"] not in ("POWER", "GROUND") and value["at"] and core[0] <= value["at"][0] <= core[2] and core[1] <= value["at"][1] <= core[3]
                               and any(layer_rank(layer) > layer_rank(top) for layer in value["layers"] if layer in LAYERS))
        supply_top = {layer for use, layers in definition.special_layers.values() for layer in layers if layer in LAYERS}
        supply_top |= {layer for pin in definition.pins.values() for layer in pin["layers"] if layer in LAYERS}
        over = level == "lane" and POWER_ONLY in supply_top
        ranges_text = ", ".join(sorted({f"{kind} {low}-{high}" for _, kind, low, high in ranges}))
        report.line(not bad and not signal_wires and not over, f"{level}_layers",
                    f"settings {ranges_text}; signals up to {top}, {POWER_ONLY} {'power only' if level == 'chip' else 'unused'}" +
                    (f"; settings beyond: {', '.join(bad[:3])}" if bad else "") +
                    (f"; signals on higher layers: {', '.join(signal_wires[:3])}" if signal_wires else "") +
                    (f"; the lane uses {POWER_ONLY}" if over else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip-build", default="build/doune_fbc", help="the chip's build folder, for the DEFs not named")
    parser.add_argument("--chip-def", help="the placed chip, 3_3_place.def of the build folder unless named")
    parser.add_argument("--lane-def", default="build/fbc_lane/3_place.def")
    parser.add_argument("--chip-floorplan",
                        help="DEF for the starting utilization, after the scan swap and before placement buffers "
                             "(2_2_scan_swap.def of the build folder unless named)")
    parser.add_argument("--lane-floorplan", default="build/fbc_lane/3_1_scan.def")
    parser.add_argument("--chip-settings", nargs="+", default=["flow/chip/place_first.tcl", "flow/chip/place.tcl"])
    parser.add_argument("--lane-settings", nargs="+", default=["flow/common/layers.tcl"])
    parser.add_argument("--lane-lef", default="build/fbc_lane/views/fbc_lane.lef", help="the lane's abstract as the chip reads it")
    parser.add_argument("--lane-master", default=LANE_MASTER, help="the lane's module, as the chip instantiates it")
    parser.add_argument("--lef", action="append", default=[], help="another LEF beside the kit's")
    parser.add_argument("--mirrored", help="pattern of the macro instances that must be mirrored (MX), "
                        "the two capture buffers by their master unless given")
    parser.add_argument("--mirrored-count", type=int, default=0, help="how many macros the --mirrored pattern must match")
    parser.add_argument("--hub", default=HUB,
                        help="name prefix of the cells that the lanes' pin edge must face, the whole cancel path unless named")
    args = parser.parse_args()
    args.chip_def = args.chip_def or os.path.join(args.chip_build, "3_3_place.def")
    args.chip_floorplan = args.chip_floorplan or os.path.join(args.chip_build, "2_2_scan_swap.def")

    report = Report()
    print(f"chip {args.chip_def}, lane {args.lane_def}")
    try:
        check(args, report)
    except (Unreadable, KeyError, ValueError) as error:
        report.line(False, "read", f"cannot read the inputs: {error}")
    if report.failed:
        print(f"floorplan check: {report.failed} failed")
        return 1
    print("floorplan check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

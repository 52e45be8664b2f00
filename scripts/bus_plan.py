#!/usr/bin/env python3
"""Bus plan of the chip: the planned long buses held against the routed database."""

import argparse
import hashlib
import os
import re
import sys
import tomllib
from collections import defaultdict

from check_floorplan import Def, Report, Unreadable, kit_lefs, read_lefs

LANE_MASTER = "fbc_lane"
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
REPEATER = re.compile(r"^sg13g2_(buf|inv)_")
HOLD_DELAY = re.compile(r"^sg13g2_dlygate4sd\d_")
REGISTER_DATA = {"D"}
LANE_SKIPPED = {"clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"}
SRAM_SKIPPED = re.compile(r"^A_(CLK|DLY|BIST)")
MIN_BITS = 2

# Channel pieces narrower than a micron are the rounding of macro edges to
# the core's, and the uncovered rest of the core must stay under 0.1%.
MIN_CHANNEL_UM = 1.0
TILING_SLACK_UM2 = 1.0
TILING_SHARE = 0.001

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PLAN_FIELDS = {"buses", "source", "sink", "channels", "stations", "reason", "layers", "repeaters"}
PLAN_OPTIONAL = {"risks", "unmatched_reason"}


def plain(name):
    return name.replace("\\", "")


def short(name):
    return name.replace("u_core.", "")


def unescape(pattern):
    return re.sub(r"\\([.\[\]])", r"\1", pattern)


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


# Routed segments of every net, as (layer, x0, y0, x1, y1) in microns
POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")
PATCH = re.compile(r"RECT\s*\([^)]*\)")


def routed_segments(path, scale):
    text = open(path).read()
    found = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS\b", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no NETS section")
    segments = {}
    for statement in found[1].split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = plain(statement.split()[1])
        wiring = re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b", statement, maxsplit=1)
        if len(wiring) < 2:
            continue
        wiring = re.split(r"\+\s*(?:SHAPE|SOURCE|USE|WEIGHT|PROPERTY)\b", wiring[1])[0]
        runs = []
        for chunk in re.split(r"\bNEW\b", PATCH.sub(" ", wiring)):
            words = chunk.split()
            if not words:
                continue
            layer, x, y = words[0], None, None
            for piece in re.split(r"\bVIRTUAL\b", chunk):
                last = None
                for px, py in POINT.findall(piece):
                    x = x if px == "*" else int(px) / scale
                    y = y if py == "*" else int(py) / scale
                    if last and (x, y) != last:
                        runs.append((layer, last[0], last[1], x, y))
                    last = (x, y)
        segments[name] = runs
    return segments


def length(segment):
    _, x0, y0, x1, y1 = segment
    return abs(x1 - x0) + abs(y1 - y0)


def overlap(segment, box):
    _, x0, y0, x1, y1 = segment
    left, right = max(min(x0, x1), box[0]), min(max(x0, x1), box[2])
    bottom, top = max(min(y0, y1), box[1]), min(max(y0, y1), box[3])
    if right < left or top < bottom:
        return 0.0
    return (right - left) + (top - bottom)


class Layout:
    def __init__(self, def_path, lane_lef):
        lane = [lane_lef] if lane_lef else []
        self.masters = read_lefs(kit_lefs() + lane)
        self.definition = Def(def_path)
        blocks = {component["master"] for component in self.definition.components.values()
                  if self.masters.get(component["master"], {}).get("class", [""])[0] == "BLOCK"}
        self.block_pins = block_pins(kit_lefs() + lane, blocks)
        self.core = self.definition.core(self.masters)
        self.core_side = max(self.core[2] - self.core[0], self.core[3] - self.core[1])
        self.segments = routed_segments(def_path, self.definition.scale)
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

    def macros(self, master_pattern, name_pattern):
        found = sorted(name for name, component in self.definition.components.items()
                       if re.match(master_pattern, component["master"]) and re.search(name_pattern, plain(name)))
        return [self.definition.box(name, self.masters) for name in found]


# Channels of the floorplan, each a list of boxes, found from the macros by role
def channels(layout):
    # doune_fbc10 has two residual banks and a two-port accumulator.
    if layout.macros(r"^RM_IHPSG13_2P_64x32", r"u_estimator\."):
        return tiled(layout, profile10_channels(layout))
    lanes = layout.macros(rf"^{LANE_MASTER}$", "")
    residual = layout.macros(r"^RM_IHPSG13_1P_512x32", r"u_symsync\.")
    window = layout.macros(r"^RM_IHPSG13_1P_64x64", r"u_symsync\.")
    captures = layout.macros(r"^RM_IHPSG13_1P_256x48", r"u_estimator\.")
    accumulator = layout.macros(r"^RM_IHPSG13_1P_64x64", r"u_estimator\.")
    for role, boxes, count in [("lane", lanes, 0), ("residual", residual, 1), ("window", window, 1),
                               ("capture", captures, 2), ("accumulator", accumulator, 1)]:
        if not boxes or (count and len(boxes) != count):
            raise Unreadable(f"{layout.definition.path}: {len(boxes)} {role} macros, so no channels")
    west, south, east, north = layout.core
    stack = (min(box[0] for box in lanes), min(box[1] for box in lanes),
             max(box[2] for box in lanes), max(box[3] for box in lanes))
    residual, window, accumulator = residual[0], window[0], accumulator[0]
    capture_a, capture_b = sorted(captures)
    capture_top = max(capture_a[3], capture_b[3])
    hub_top = min(stack[3], residual[1])

    # doune_fbc4 moves the accumulator to the north edge over the stack.
    if accumulator[1] >= stack[3]:
        regions = north_row_channels(layout.core, lanes, stack, residual, window, accumulator, capture_a, capture_b)
        return tiled(layout, regions)

    # Some pieces exist in one floorplan only: the hub column under the
    # residual SRAM when the stack ends below it, the stack's corner beside
    # that SRAM when it rises past it, and the corners east of capture B and
    # the window when those strips stop short of the east edge.
    regions = {
        "west column": [(west, capture_top, stack[0], hub_top), (west, south, capture_a[0], capture_top),
                        (residual[2], hub_top, stack[0], stack[3])],
        "estimator band": [(stack[0], capture_top, east, accumulator[1]), (capture_b[2], south, east, capture_top)],
        "accumulator channel": [(stack[0], accumulator[3], stack[2], stack[1]),
                                (accumulator[2], accumulator[1], stack[2], accumulator[3])],
        "east column": [(stack[2], accumulator[1], east, stack[3])],
        "symbol timing band": [(residual[2], stack[3], east, window[1]), (west, stack[3], residual[2], residual[1]),
                               (residual[2], window[1], window[0], north), (window[2], window[1], east, north)],
        "capture gap": [(capture_a[2], south, capture_b[0], capture_top)],
        "over the lanes": lanes,
        "over the accumulator": [accumulator],
        "over the capture buffers": [capture_a, capture_b],
        "over the residual SRAM": [residual],
        "over the product window": [window],
    }
    return tiled(layout, regions)


def north_row_channels(core, lanes, stack, residual, window, accumulator, capture_a, capture_b):
    """Channels of the arrangement with both capture buffers on the south edge, the accumulator and the window
    on the north edge over the stack, and the residual SRAM in the hub column west of the stack."""
    west, south, east, north = core
    capture_top = max(capture_a[3], capture_b[3])
    north_row = min(accumulator[1], window[1])
    first, second = sorted([accumulator, window])

    # The corners beside capture A, east of capture B and east of the north
    # row are there only when those strips stop short of the core's edges.
    return {
        "hub column": [(west, stack[1], stack[0], residual[1]), (west, residual[1], residual[0], residual[3]),
                       (residual[2], residual[1], stack[0], residual[3]), (west, residual[3], stack[0], north_row)],
        "estimator band": [(west, capture_top, east, stack[1]), (west, south, capture_a[0], capture_top),
                           (capture_b[2], south, east, capture_top)],
        "symbol timing band": [(stack[0], stack[3], east, north_row), (second[2], north_row, east, north)],
        "launch column": [(stack[2], stack[1], east, stack[3])],
        "capture gap": [(capture_a[2], south, capture_b[0], capture_top)],
        "north gap": [(first[2], north_row, second[0], north)],
        "over the lanes": lanes,
        "over the accumulator": [accumulator],
        "over the capture buffers": [capture_a, capture_b],
        "over the residual SRAM": [residual],
        "over the product window": [window],
    }


def profile10_channels(layout):
    """Channels of doune_fbc10's arrangements: the capture buffers and the accumulator halves face each other
    across the estimator band at one edge, the residual banks and the window face the symbol timing band at the
    other, and the stack stands between them east of the hub column. With the estimator at the north edge the
    macros are mirrored north to south, channels and all."""
    lanes = layout.macros(rf"^{LANE_MASTER}$", "")
    residual = layout.macros(r"^RM_IHPSG13_1P_512x32", r"u_symsync\.")
    window = layout.macros(r"^RM_IHPSG13_1P_256x64", r"u_symsync\.")
    captures = layout.macros(r"^RM_IHPSG13_1P_256x64", r"u_estimator\.")
    accumulator = layout.macros(r"^RM_IHPSG13_2P_64x32", r"u_estimator\.")
    for role, boxes, count in [("lane", lanes, 0), ("residual", residual, 2), ("window", window, 1),
                               ("capture", captures, 2), ("accumulator", accumulator, 2)]:
        if not boxes or (count and len(boxes) != count):
            raise Unreadable(f"{layout.definition.path}: {len(boxes)} {role} macros, so no channels")
    west, south, east, north = layout.core
    mirrored = min(box[1] for box in captures) > min(box[1] for box in residual)

    def flip(box):
        return (box[0], south + north - box[3], box[2], south + north - box[1]) if mirrored else box

    lanes, residual, window, captures, accumulator = ([flip(box) for box in boxes]
                                                      for boxes in (lanes, residual, window, captures, accumulator))
    stack = (min(box[0] for box in lanes), min(box[1] for box in lanes),
             max(box[2] for box in lanes), max(box[3] for box in lanes))
    capture_a, capture_b = sorted(captures)
    accumulator_i, accumulator_q = sorted(accumulator)
    residual_0, residual_1 = sorted(residual)
    window = window[0]
    capture_top = max(capture_a[3], capture_b[3])
    accumulator_bottom = min(accumulator_i[1], accumulator_q[1])
    accumulator_top = max(accumulator_i[3], accumulator_q[3])
    north_row = min(residual_0[1], residual_1[1])

    # The corners east of the capture row, the accumulator row and the north
    # row are there only when those rows stop short of the core's east edge.
    regions = {
        "hub column": [(west, accumulator_top, stack[0], north_row)],
        "estimator band": [(west, capture_top, east, accumulator_bottom), (capture_b[2], south, east, capture_top),
                           (accumulator_q[2], accumulator_bottom, east, stack[1])],
        "accumulator channel": [(stack[0], accumulator_top, accumulator_q[2], stack[1])],
        "launch column": [(stack[2], stack[1], east, stack[3])],
        "symbol timing band": [(stack[0], stack[3], east, north_row), (window[0], north_row, window[2], window[1]),
                               (window[2], north_row, east, north)],
        "capture gap": [(capture_a[2], south, capture_b[0], capture_top)],
        "accumulator gap": [(accumulator_i[2], accumulator_bottom, accumulator_q[0], accumulator_top)],
        "residual gap": [(residual_0[2], north_row, residual_1[0], north)],
        "window gap": [(residual_1[2], north_row, window[0], north)],
        "over the lanes": lanes,
        "over the accumulator": [accumulator_i, accumulator_q],
        "over the capture buffers": [capture_a, capture_b],
        "over the residual SRAM": [residual_0, residual_1],
        "over the product window": [window],
    }
    return {name: [flip(box) for box in boxes] for name, boxes in regions.items()}


def tiled(layout, regions):
    regions = {name: [box for box in boxes if min(box[2] - box[0], box[3] - box[1]) >= MIN_CHANNEL_UM]
               for name, boxes in regions.items()}
    check_tiling(layout, regions)
    regions["pad ring"] = []
    return regions


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def check_tiling(layout, regions):
    """The channels must cover the core once, or the macros are not arranged as the channels assume."""
    for name, found in regions.items():
        if not found:
            raise Unreadable(f"{layout.definition.path}: no room for the {name}, "
                             "so the macros are not arranged as the channels assume")
    boxes = [(name, box) for name, found in regions.items() for box in found]
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            common = (max(box[0], other_box[0]), max(box[1], other_box[1]),
                      min(box[2], other_box[2]), min(box[3], other_box[3]))
            if area(common) > TILING_SLACK_UM2:
                raise Unreadable(f"{layout.definition.path}: {name} and {other} overlap by {area(common):.0f} um2, "
                                 "so the macros are not arranged as the channels assume")
    uncovered = area(layout.core) - sum(area(box) for _, box in boxes)
    if uncovered > TILING_SHARE * area(layout.core):
        raise Unreadable(f"{layout.definition.path}: {uncovered:.0f} um2 of the core lies in no channel, "
                         "so the macros are not arranged as the channels assume")


def share_by_channel(regions, segments):
    shares = defaultdict(float)
    for segment in segments:
        inside = 0.0
        for name, boxes in regions.items():
            for box in boxes:
                part = overlap(segment, box)
                shares[name] += part
                inside += part
        shares["pad ring"] += max(0.0, length(segment) - inside)
    return shares


# Buses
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
    """Source pin, cells and nets by which a register takes its D straight from one of the source
    registers, through repeaters and hold delay cells at most, or None."""
    net = layout.definition.net_of.get((instance, "D"))
    cells, nets = [], []
    for _ in range(100):
        driver = layout.driver.get(net)
        if driver is None:
            return None
        nets.append(net)
        master = layout.master(driver[0])
        if REGISTER.match(master):
            return (driver, cells, nets) if driver[0] in sources else None
        if not (REPEATER.match(master) or HOLD_DELAY.match(master)):
            return None
        cells.append(driver[0])
        net = layout.definition.net_of.get((driver[0], "A"))
    return None


def collect(layout):
    output_of = defaultdict(list)
    for net, (instance, _) in layout.driver.items():
        output_of[instance].append(net)

    # Every signal from its driver through the repeaters behind it, named by the
    # RTL register, lane or SRAM bus that drives it, or else by where it ends
    groups = defaultdict(lambda: {"bits": 0, "nets": set(), "repeaters": set(), "delays": set(), "loads": set(),
                                  "span": 0.0})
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
    station_of, paths = {}, defaultdict(list)
    for name, entry in groups.items():
        sources = register_sets.get(name, set())
        if not sources:
            continue
        for target in {group_of(load) for load, pin in entry["loads"] if pin == "D" and REGISTER.match(layout.master(load))}:
            if target == name or target not in groups:
                continue
            members = sorted(register_sets[target])
            found = [copies(layout, member, sources) for member in members]
            if all(found):
                station_of[target] = name
                paths[name] += zip(members, found)

    # Hold repair puts delay cells in front of some stations (the first stage of
    # a synchronizer, for one). The source's tree stops at such a cell, so the
    # nets, cells and far end of the path are added to the source here, and the
    # group that the delay cell drives is dropped.
    delayed = set()
    for name, found in paths.items():
        entry = groups[name]
        for member, (driver, cells, nets) in found:
            if not any(HOLD_DELAY.match(layout.master(cell)) for cell in cells):
                continue
            entry["nets"].update(nets)
            entry["repeaters"].update(cell for cell in cells if REPEATER.match(layout.master(cell)))
            entry["delays"].update(cell for cell in cells if HOLD_DELAY.match(layout.master(cell)))
            delayed.update(nets[:-1])
            start, end = layout.where(*driver), layout.where(member, "D")
            entry["span"] = max(entry["span"], abs(end[0] - start[0]) + abs(end[1] - start[1]))
    for name in [name for name, entry in groups.items() if name.startswith("into ") and entry["nets"] <= delayed]:
        del groups[name]
    return groups, station_of


def buses(layout):
    groups, station_of = collect(layout)
    onward = defaultdict(list)
    for target, source in sorted(station_of.items()):
        onward[source].append(target)
    rows = []
    for name, entry in groups.items():
        if name in station_of:
            continue
        chain, index = [name], 0
        while index < len(chain):
            chain += [target for target in onward[chain[index]] if target not in chain]
            index += 1
        stations = chain[1:]
        if entry["bits"] < MIN_BITS:
            continue
        parts = [groups[part] for part in chain]
        rows.append({
            "name": name,
            "bits": entry["bits"],
            "span": max(part["span"] for part in parts),
            "stations": stations,
            "repeaters": sum(len(part["repeaters"]) for part in parts),
            "delays": sum(len(part["delays"]) for part in parts),
            "nets": set().union(*(part["nets"] for part in parts)),
        })
    return sorted(rows, key=lambda row: (-row["span"], row["name"]))


# Inputs
def read_slack(path):
    """Setup slack at the slow corner and hold slack at the fast one, by net."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or lines[0].split() != ["#", "net", "setup_slow_ns", "hold_fast_ns"]:
        raise Unreadable(f"{path}: no setup_slow_ns and hold_fast_ns columns, so not from the current flat timing")
    slack = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != 3:
            raise Unreadable(f"{path}: unparsed line {line!r}")
        slack[plain(words[0])] = tuple(float("inf") if word == "INF" else float(word) for word in words[1:])
    if not slack:
        raise Unreadable(f"{path}: no net")
    return slack


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}")


def check_entries(path, entries, risks):
    for number, entry in enumerate(entries, 1):
        missing = PLAN_FIELDS - set(entry)
        unknown = set(entry) - PLAN_FIELDS - PLAN_OPTIONAL
        if missing or unknown:
            raise Unreadable(f"{path}: entry {number} lacks {sorted(missing)} or has unknown {sorted(unknown)}")
        low, high = entry["repeaters"]
        if not 0 <= low <= high:
            raise Unreadable(f"{path}: entry {number} has repeaters {entry['repeaters']}")
        if set(entry["layers"]) - set(LAYERS):
            raise Unreadable(f"{path}: entry {number} names an unknown layer in {entry['layers']}")
        unknown = set(entry.get("risks", [])) - set(risks)
        if unknown:
            raise Unreadable(f"{path}: entry {number} names an unknown risk {sorted(unknown)}")
        reasons = entry.get("unmatched_reason", {})
        if not isinstance(reasons, dict) or not all(isinstance(text, str) and text.strip() for text in reasons.values()):
            raise Unreadable(f"{path}: entry {number} has an unmatched_reason that is not a table of written reasons")
        unknown = set(reasons) - set(entry["buses"])
        if unknown:
            raise Unreadable(f"{path}: entry {number} gives a reason for {sorted(unknown)}, which is not one of its buses")
        entry["patterns"] = [re.compile(pattern) for pattern in entry["buses"]]


def read_plan(path, extra_paths=()):
    table = read_toml(path)
    for name, keys in [("limits", {"long_segment_um", "layer_share", "channel_share"}),
                       ("text", {"design", "buses", "channels", "layers", "repeaters", "stations"}),
                       ("risks", set()), ("channels", set())]:
        if not keys <= set(table.get(name, {})) or not table.get(name):
            raise Unreadable(f"{path}: no [{name}] table, or it lacks one of {sorted(keys)}")
    entries = table.get("bus", [])
    if not entries:
        raise Unreadable(f"{path}: no [[bus]] entry")
    check_entries(path, entries, table.get("risks", {}))

    # Rows of a later layout's own buses, in files that hold [[bus]] alone
    for extra in extra_paths:
        added = read_toml(extra)
        if set(added) != {"bus"} or not added["bus"]:
            raise Unreadable(f"{extra}: must hold [[bus]] entries and nothing else")
        check_entries(extra, added["bus"], table.get("risks", {}))
        entries += added["bus"]
    for key in table.get("risks", {}):
        if not any(key in entry.get("risks", []) for entry in entries):
            raise Unreadable(f"{path}: no entry plans the risk {key}")
    return table, entries


def fingerprint(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# Routed part of each listed bus, and its verdict against the plan
def measure(layout, regions, slack, row, long_segment):
    segments = [segment for net in sorted(row["nets"]) for segment in layout.segments.get(plain(net), [])]
    wire = defaultdict(float)
    long_run = defaultdict(float)
    for segment in segments:
        wire[segment[0]] += length(segment)
        if length(segment) >= long_segment:
            long_run[segment[0]] += length(segment)
    timed = [slack[plain(net)] for net in sorted(row["nets"]) if plain(net) in slack]
    return {
        "wire": dict(wire),
        "long_run": dict(long_run),
        "channels": share_by_channel(regions, segments),
        "setup": min((value[0] for value in timed), default=None),
        "hold": min((value[1] for value in timed), default=None),
    }


def judge(row, plan, limits):
    faults = []
    found = [short(name) for name in row["stations"]]
    planned = [re.compile(pattern) for pattern in plan["stations"]]
    missing = [pattern.pattern for pattern in planned if not any(pattern.fullmatch(name) for name in found)]
    extra = [name for name in found if not any(pattern.fullmatch(name) for pattern in planned)]
    if missing:
        faults.append(f"station {', '.join(map(unescape, missing))} not found")
    if extra:
        faults.append(f"unplanned station {', '.join(extra)}")

    long_total = sum(row["long_run"].values())
    on_layers = sum(value for layer, value in row["long_run"].items() if layer in plan["layers"])
    row["layer_share"] = on_layers / long_total if long_total else 1.0
    if row["layer_share"] < limits["layer_share"]:
        faults.append(f"long run {100 * row['layer_share']:.0f}% on {'/'.join(plan['layers'])}")

    wire_total = sum(row["wire"].values())
    in_channels = sum(row["channels"].get(name, 0.0) for name in plan["channels"])
    row["channel_share"] = in_channels / wire_total if wire_total else 0.0
    if not wire_total:
        faults.append("no routed wire")
    elif row["channel_share"] < limits["channel_share"]:
        faults.append(f"{100 * row['channel_share']:.0f}% of the wire in the planned channels")

    low, high = plan["repeaters"]
    if not low <= row["repeaters"] <= high:
        faults.append(f"{row['repeaters']} repeaters outside {low} to {high}")

    if row["setup"] is None or row["hold"] is None:
        faults.append("untimed")
    else:
        if row["setup"] < 0.0:
            faults.append(f"setup {row['setup']:.3f} ns at the slow corner")
        if row["hold"] < 0.0:
            faults.append(f"hold {row['hold']:.3f} ns at the fast corner")
    return faults


# Document
def text_list(names, empty="none"):
    return ", ".join(names) or empty


def delay_text(row):
    return f" and {row['delays']} hold delay cell{'s' if row['delays'] > 1 else ''}" if row["delays"] else ""


def slack_text(value):
    if value is None:
        return "untimed"
    if value == float("inf"):
        return "no path"
    return f"{value:.3f}"


def list_table(header, body, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for cells in [header] + body:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines


def document(args, table, layout, regions, entries, rows, unmatched, faults, digest):
    threshold = layout.core_side / 3
    limits = table["limits"]
    west, south = layout.core[0], layout.core[1]
    title = table["text"].get("title", "Bus plan").strip()

    channel_rows = []
    for name, boxes in regions.items():
        where = "; ".join(f"x {box[0] - west:.0f} to {box[2] - west:.0f}, y {box[1] - south:.0f} to {box[3] - south:.0f}"
                          for box in boxes)
        channel_rows.append([name, where or "outside the core", table["channels"][name]])

    plan_rows = []
    for number, entry in enumerate(entries, 1):
        matched = [short(row["name"]) for row in rows if row["plan"] is entry]
        plan_rows.append([
            f"P{number}", text_list([f"``{name}``" for name in matched], "under a third of the core here"),
            f"{entry['source']} to {entry['sink']}", text_list(entry["channels"]),
            f"{text_list([unescape(station) for station in entry['stations']])}. {entry['reason']}",
            text_list(entry["layers"]),
            f"{entry['repeaters'][0]} to {entry['repeaters'][1]}",
        ])

    routed_rows = []
    for row in rows:
        wire = ", ".join(f"{layer} {row['wire'][layer]:.0f}" for layer in LAYERS if row["wire"].get(layer, 0.0) >= 0.5)
        channels_taken = sorted(((share, name) for name, share in row["channels"].items() if share > 0.0), reverse=True)
        total = sum(row["wire"].values()) or 1.0
        taken = ", ".join(f"{name} {100 * share / total:.0f}%" for share, name in channels_taken if share / total >= 0.05)
        name = f"``{short(row['name'])}``"
        routed_rows.append([
            name, f"P{entries.index(row['plan']) + 1}", str(row["bits"]), f"{row['span']:.0f}", taken or "none",
            text_list([short(station) for station in row["stations"]]), wire or "unrouted",
            f"{100 * row['layer_share']:.0f}", f"{row['repeaters']}{delay_text(row)}", slack_text(row["setup"]),
            slack_text(row["hold"]), "; ".join(row["faults"]) or "meets the plan",
        ])

    risk_rows = []
    for key, risk in table["risks"].items():
        planned = [entry for entry in entries if key in entry.get("risks", [])]
        planned_channels = []
        for entry in planned:
            planned_channels += [name for name in entry["channels"] if name not in planned_channels]
        matched = [f"``{short(row['name'])}``" for row in rows if key in row["plan"].get("risks", [])]
        risk_rows.append([f"{risk[0].upper()}{risk[1:]}", ", ".join(f"P{entries.index(entry) + 1}" for entry in planned),
                          text_list(planned_channels), text_list(matched, "none found in the database")])

    lines = [
        f".. Generated by scripts/bus_plan.py from {' and '.join([args.plan] + args.extra_plan)} and the routed "
        f"chip. Regenerate it with make {args.document_target}, never by hand.",
        "",
        title,
        "=" * len(title),
        "",
    ] + table["text"]["design"].strip().splitlines() + [
        "",
        f"A bus is listed when it spans more than a third of the core, {threshold:.0f} um of the "
        f"{layout.core_side:.0f} um core side, or when the specification names it as a risk. "
        + table["text"]["buses"].strip(),
        "",
        "Channels",
        "--------",
        "",
    ] + table["text"]["channels"].strip().splitlines() + [""] + list_table(
        ["Channel", "Where (um from the core's south-west corner)", "Use"], channel_rows, [18, 32, 50]) + [
        "",
        "Layers, repeaters and stations",
        "------------------------------",
        "",
    ] + table["text"]["layers"].strip().splitlines() + [
        "",
        f"The long run of a bus is its wire in segments of {limits['long_segment_um']:.0f} um or more, and at least "
        f"{100 * limits['layer_share']:.0f}% of it must lie on the planned layers. At least "
        f"{100 * limits['channel_share']:.0f}% of all its wire must lie in the planned channels.",
        "",
    ] + table["text"]["repeaters"].strip().splitlines() + [
        "",
    ] + table["text"]["stations"].strip().splitlines() + [
        "",
        "Named risks",
        "-----------",
        "",
        "The specification names these risks among the long buses. Each is planned in the rows below, and its "
        "buses are listed and checked whatever their span.",
        "",
    ] + list_table(["Risk", "Rows", "Planned channels", "Buses"], risk_rows, [25, 10, 25, 40]) + [
        "",
        "Planned buses",
        "-------------",
        "",
        "Each plan row covers the buses whose names it matches. A row that matches no bus over a third of the "
        "core in this layout stays in the plan for the next one.",
        "",
    ] + list_table(["Row", "Buses", "From and to", "Channels", "Stations", "Long-run layers", "Repeaters"],
                   plan_rows, [4, 16, 20, 14, 26, 10, 6]) + [""]

    # Patterns that match nothing, where there are any
    if unmatched:
        unmatched_rows = [[f"P{number}", f"``{unescape(pattern)}``",
                           " ".join(reason.split()) if reason else "none given, so the row misses the plan"]
                          for number, pattern, reason in unmatched]
        lines += [
            "Patterns that match nothing",
            "---------------------------",
            "",
            "Each pattern of a row must match at least one bus of the routed chip, whatever its span, or the plan "
            "must say why it matches none. These patterns match nothing in this layout:",
            "",
        ] + list_table(["Row", "Pattern", "Reason"], unmatched_rows, [6, 24, 70]) + [""]

    lines += [
        "Routed buses",
        "------------",
        "",
        f"These figures are read from the routed chip ({os.path.basename(args.definition)}, SHA-256 {digest}) and from the flat "
        f"timing of mode func with {args.slack_source}. Setup slack is the worst at the slow corner and hold "
        "slack the worst at the fast corner over every net of the bus. Wire is in um per layer, and the "
        "channels are those that hold 5% or more of it.",
        "",
    ] + list_table(["Bus", "Row", "Bits", "Span (um)", "Channels", "Stations", "Wire (um)",
                    "Long run on plan (%)", "Repeaters", "Setup slow (ns)", "Hold fast (ns)", "Against the plan"],
                   routed_rows) + [""]
    if faults:
        lines += ["Misses", "------", "", "These buses and rows miss the plan in this layout:", ""]
        lines += [f"* ``{name}``" for name in faults] + [""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="definition", default="build/doune_fbc/final.def")
    parser.add_argument("--lane-lef", default="build/fbc_lane/views/fbc_lane.lef")
    parser.add_argument("--lane-master", default="fbc_lane", help="the lane's module, as the chip instantiates it")
    parser.add_argument("--slack", default="build/checks/flat/func_net_slack.txt")
    parser.add_argument("--slack-source", default="the parasitics extracted by sign-off")
    parser.add_argument("--plan", default="flow/chip/bus_plan.toml")
    parser.add_argument("--extra-plan", action="append", default=[],
                        help="a file of further [[bus]] rows for the buses that a later layout adds")
    parser.add_argument("--parasitics", nargs="*", default=[])
    parser.add_argument("--output", default="build/checks/bus_plan.rst")
    parser.add_argument("--document-target", default="bus-plan-doc",
                        help="the make target that regenerates the released document")
    args = parser.parse_args()
    global LANE_MASTER
    LANE_MASTER = args.lane_master
    report = Report()
    written = False

    try:
        table, entries = read_plan(args.plan, args.extra_plan)
        limits = table["limits"]
        # A net slack file older than the layout or its parasitics belongs to another layout.
        for path in [args.definition] + args.parasitics:
            if not os.path.isfile(path):
                raise Unreadable(f"{path}: missing")
            if args.parasitics and os.path.isfile(args.slack) and os.path.getmtime(args.slack) < os.path.getmtime(path):
                raise Unreadable(f"{args.slack} is older than {path}, so it times another layout")
        slack = read_slack(args.slack)
        layout = Layout(args.definition, args.lane_lef)
        if not any(layout.segments.values()):
            raise Unreadable(f"{args.definition}: no routed wire, so not a routed database")
        regions = channels(layout)
        if set(regions) != set(table["channels"]):
            raise Unreadable(f"{args.plan}: [channels] must describe exactly {sorted(regions)}")
        for entry in entries:
            unknown = set(entry["channels"]) - set(regions)
            if unknown:
                raise Unreadable(f"{args.plan}: unknown channel {sorted(unknown)}")
        threshold = layout.core_side / 3

        rows, faults, matched = [], [], set()
        for row in buses(layout):
            name = short(row["name"])
            row["plan"] = next((entry for entry in entries
                                if any(pattern.fullmatch(name) for pattern in entry["patterns"])), None)
            if row["plan"] is not None:
                number = entries.index(row["plan"]) + 1
                matched.update((number, pattern.pattern) for pattern in row["plan"]["patterns"] if pattern.fullmatch(name))
            named = row["plan"] and row["plan"].get("risks")
            if row["span"] <= threshold and not (named and row["span"] > 0.0):
                continue
            if row["plan"] is None:
                report.line(False, name[:22], f"{row['bits']} bits, {row['span']:.0f} um, in no plan row")
                faults.append(name)
                continue
            row.update(measure(layout, regions, slack, row, limits["long_segment_um"]))
            row["faults"] = judge(row, row["plan"], limits)
            rows.append(row)
            summary = (f"{row['bits']} bits, {row['span']:.0f} um, stations {text_list([short(s) for s in row['stations']])}, "
                       f"{row['repeaters']} repeaters{delay_text(row)}, long run {100 * row['layer_share']:.0f}% on plan, "
                       f"channels {100 * row['channel_share']:.0f}%, setup {slack_text(row['setup'])}, "
                       f"hold {slack_text(row['hold'])}")
            report.line(not row["faults"], name[:22], summary + "".join(f"; {fault}" for fault in row["faults"]))
            if row["faults"]:
                faults.append(name)

        for number, entry in enumerate(entries, 1):
            if entry.get("risks") and not any(row["plan"] is entry for row in rows):
                report.line(False, f"P{number}", f"named risk, but no bus in the database matches {', '.join(map(unescape, entry['buses']))}")
                faults.append(f"P{number}")

        # A pattern that no bus of any span takes is stale unless the plan says why.
        unmatched = []
        for number, entry in enumerate(entries, 1):
            reasons = entry.get("unmatched_reason", {})
            for pattern in entry["buses"]:
                if (number, pattern) in matched:
                    continue
                unmatched.append((number, pattern, reasons.get(pattern)))
                if pattern in reasons:
                    report.line(True, f"P{number}", f"{unescape(pattern)} matches no bus, for the reason that the plan gives")
                else:
                    report.line(False, f"P{number}", f"{unescape(pattern)} matches no bus, and the plan gives no reason")
                    faults.append(f"P{number} {unescape(pattern)}")

        os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write(document(args, table, layout, regions, entries, rows, unmatched, faults, fingerprint(args.definition)))
        written = True
        print(f"note  {len(rows)} buses written to {args.output}")
    except (Unreadable, KeyError, ValueError) as error:
        report.line(False, "read", f"cannot finish: {error}")

    # Exit 1 leaves a document with the misses in it, and 2 leaves none.
    if not written:
        print("bus plan: no document")
        return 2
    if report.failed:
        print(f"bus plan: {report.failed} failed")
        return 1
    print("bus plan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

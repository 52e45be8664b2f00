#!/usr/bin/env python3
"""Die and core size of doune_fbc from the synthesized netlists."""

import argparse
import math
import re
import sys

# Pad ring, from the core edge outwards (um)
RING_GAP = 50.0
PAD_DEPTH = 180.0
BOND_PAD = 70.0
SEAL_RING = 70.0
PAD_WIDTH = 80.0
CORNER = 180.0
PADS_PER_SIDE = 15

# Rows and sites of the standard cells, and the signal track grid (um)
ROW_HEIGHT = 3.78
TRACK_GRID = 3.36

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def count_masters(netlist):
    with open(netlist) as source:
        text = source.read()
    counts = {}
    for master, _name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts


def scan_master(master, sizes):
    # Flops are swapped for their scan twins after the floorplan, so they
    # count at that size here.
    twin = re.sub(r"^sg13g2_df", "sg13g2_sdf", master)
    return twin if twin in sizes else master


def cell_area(counts, sizes, skip):
    cells = 0.0
    macros = 0.0
    unknown = []
    for master, count in counts.items():
        if master in skip:
            continue
        if master not in sizes:
            unknown.append(master)
            continue
        if master.startswith("sg13g2_IOPad"):
            continue
        if master.startswith("RM_IHPSG13"):
            width, height = sizes[master]
            macros += count * width * height
            continue
        width, height = sizes[scan_master(master, sizes)]
        cells += count * width * height
    return cells, macros, unknown


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chip", required=True, help="netlist of doune_fbc")
    parser.add_argument("--lane", required=True, help="netlist of the lane")
    parser.add_argument("--lane-master", default="fbc_lane", help="the lane's module, as the chip instantiates it")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--core-side", type=float, help="a core side kept from an earlier release (um), in place of the sizing")
    parser.add_argument("--tcl", required=True, help="output, Tcl settings")
    parser.add_argument("--report", required=True, help="output, text")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    chip = count_masters(args.chip)
    lane = count_masters(args.lane)
    lanes = chip.get(args.lane_master, 0)
    if lanes == 0:
        sys.exit(f"size_core: no {args.lane_master} instance in {args.chip}")

    top_cells, top_macros, unknown = cell_area(chip, sizes, {args.lane_master})
    lane_cells, lane_macros, lane_unknown = cell_area(lane, sizes, set())
    if unknown or lane_unknown:
        sys.exit("size_core: no LEF size for " + " ".join(sorted(set(unknown + lane_unknown))))

    flat = top_cells + top_macros + lanes * (lane_cells + lane_macros)
    core_side = math.sqrt(flat / args.utilization)

    # The core's corner sits on the track grid across and on whole rows up,
    # so that tracks and rows, which count from the die's origin, meet the
    # cells' pins.
    core_side = snap_up(core_side, ROW_HEIGHT)
    if args.core_side:
        if abs(args.core_side / ROW_HEIGHT - round(args.core_side / ROW_HEIGHT)) > 1e-6:
            sys.exit(f"size_core: a core side of {args.core_side} um is no whole number of rows")
        print(f"core side kept at {args.core_side:.2f} um, where the netlists ask for {core_side:.2f} um")
        core_side = args.core_side
    least_die = PADS_PER_SIDE * PAD_WIDTH + 2 * (CORNER + BOND_PAD + SEAL_RING)
    offset = max(SEAL_RING + BOND_PAD + PAD_DEPTH + RING_GAP, (least_die - core_side) / 2)
    core_x = snap_up(offset, TRACK_GRID)
    core_y = snap_up(offset, ROW_HEIGHT)
    die_side = snap_up(core_side + 2 * max(core_x, core_y), 0.01)
    utilization = flat / (core_side * core_side)

    with open(args.tcl, "w") as tcl:
        tcl.write(f"set die_side {die_side:.3f}\n")
        tcl.write(f"set core_side {core_side:.3f}\n")
        tcl.write(f"set core_x {core_x:.3f}\n")
        tcl.write(f"set core_y {core_y:.3f}\n")
        tcl.write(f"set flat_area {flat:.1f}\n")

    rows = [
        ("top cells, scan flops counted", top_cells),
        ("top SRAMs", top_macros),
        (f"lane cells x {lanes}", lanes * lane_cells),
        (f"lane SRAMs x {lanes}", lanes * lane_macros),
        ("flat total", flat),
    ]
    with open(args.report, "w") as report:
        for label, value in rows:
            report.write(f"{label:32s} {value:12.0f} um2\n")
        report.write(f"{'core side':32s} {core_side:12.2f} um\n")
        report.write(f"{'die side':32s} {die_side:12.2f} um\n")
        report.write(f"{'flat utilization':32s} {100 * utilization:12.1f} %\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()

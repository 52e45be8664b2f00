#!/usr/bin/env python3
"""Global-route overflow of a routed level, by layer and by place."""

import argparse
import collections
import math
import os
import re
import sys


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def layer_table(log_text, report_name):
    """Rows of the congestion table that the global route printed before it
    wrote the report, or of the last table when the log does not name it."""
    end = log_text.find(report_name) if report_name else -1
    text = log_text if end < 0 else log_text[:end]
    tables = list(re.finditer(r"Final congestion report:\n(.*?)\n-+\nTotal[^\n]*", text, re.S))
    if not tables:
        return None
    rows = []
    for line in tables[-1].group(0).splitlines():
        fields = re.match(r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)", line)
        if fields and fields.group(1) != "Total":
            rows.append((fields.group(1), int(fields.group(2)), int(fields.group(3)), float(fields.group(4)),
                         int(fields.group(7))))
    return rows


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", read(path), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size and re.search(r"CLASS BLOCK", match.group(2)):
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def placed_macros(def_text, sizes):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    macros = []
    pattern = r"^\s*- (\S+) (\S+)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, def_text, re.M):
        name, master = match.group(1), match.group(2)
        if master not in sizes:
            continue
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        label = name.replace("\\", "").replace("u_core.", "")
        label = re.sub(r"\.u_(macro|lane)$", "", label)
        macros.append((label, x, y, x + width, y + height))
    return macros


def congested_cells(report_text):
    pattern = (r"violation type: (\w+) congestion.*?congestion:(\d+).*?"
               r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for match in re.finditer(pattern, report_text, re.S):
        box = [float(match.group(index)) for index in range(3, 7)]
        yield match.group(1), int(match.group(2)), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def place_of(x, y, macros, reach):
    """The nearest macro within reach and the side of it, else the open core."""
    best = None
    for label, x0, y0, x1, y1 in macros:
        distance = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
        if best is None or distance < best[0]:
            side = ("south" if y < y0 else "north" if y > y1 else "") + ("west" if x < x0 else "east" if x > x1 else "")
            best = (distance, label, side or "over")
    if best is None or best[0] > reach:
        return "away from macros"
    return f"{best[1]}, {best[2]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the stage that ran the global route")
    parser.add_argument("--congestion", required=True, help="congestion report of that global route")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the macros placed")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes, once a file")
    parser.add_argument("--reach", type=float, default=60.0, help="um from a macro that still counts as beside it")
    args = parser.parse_args()

    try:
        log_text = read(args.log)
        report_text = read(args.congestion)
        macros = placed_macros(read(args.def_path), macro_sizes(args.lef))
    except Unreadable as error:
        print(f"route overflow: cannot read {error}")
        return 1
    if not macros:
        print(f"route overflow: no macro of the given LEFs is placed in {args.def_path}")
        return 1

    rows = layer_table(log_text, os.path.basename(args.congestion))
    print(f"overflow of the global route in {args.log}, against the capacity left after the layer adjustments")
    if rows is None:
        print("by layer: the log holds no congestion table")
    else:
        print(f"{'layer':<12} {'capacity':>10} {'demand':>10} {'usage':>7} {'overflow':>9}")
        for layer, capacity, demand, usage, overflow in rows:
            print(f"{layer:<12} {capacity:>10} {demand:>10} {usage:>6.2f}% {overflow:>9}")
        print(f"{'total':<12} {sum(row[1] for row in rows):>10} {sum(row[2] for row in rows):>10} "
              f"{'':>7} {sum(row[4] for row in rows):>9}")

    tracks = collections.Counter()
    cells = collections.Counter()
    directions = collections.defaultdict(collections.Counter)
    for direction, overflow, x, y in congested_cells(report_text):
        place = place_of(x, y, macros, args.reach)
        tracks[place] += overflow
        cells[place] += 1
        directions[place][direction[0]] += overflow
    total = sum(tracks.values())
    print(f"by place, from {args.congestion}: {total} tracks on {sum(cells.values())} gcells "
          f"(H and V: horizontal and vertical edges)")
    for place, count in tracks.most_common():
        share = 100.0 * count / total if total else 0.0
        print(f"{count:>6} {share:>5.1f}%  {cells[place]:>5} gcells  "
              f"H {directions[place]['H']:>5} V {directions[place]['V']:>5}  {place}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

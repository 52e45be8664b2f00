#!/usr/bin/env python3
"""Power of a signed-off level by group and by unit, as reStructuredText tables.

Reads the sign-off run's report.json for the group figures, its power
instances table for each instance's power and its clock log for the
instances of the clock network. Every instance is counted exactly once.
"""

import argparse
import csv
import json
import sys
from pathlib import Path

GROUPS = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macros (SRAMs and hardened lanes)"),
    ("pad_power_mw", "pads"),
]

# chip units by the instance name's first two levels
CHIP_UNITS = [
    ("u_core.u_cancel.", "cancel path and estimate queue"),
    ("u_core.u_rx_if.", "receive interface and FIFO"),
    ("u_core.u_rx_fifo.", "receive interface and FIFO"),
    ("u_core.u_tx_fifo.", "transmit FIFO and interface"),
    ("u_core.u_tx_if.", "transmit FIFO and interface"),
    ("u_core.u_symsync.", "symbol timing"),
    ("u_core.u_estimator.", "estimator"),
    ("u_core.u_regs.", "registers and SPI"),
    ("u_core.u_spi.", "registers and SPI"),
    ("u_core.u_restart.", "restart and synchronizers"),
    ("u_core.u_", "restart and synchronizers"),
]

# lane units by register name
LANE_UNITS = [
    (("tap_", "smp_out_"), "delay line"),
    (("in_", "upper_", "req", "coef_"), "input and port registers"),
    (("word",), "read word"),
    (("x_", "term_", "accum", "accumulate_", "contrib_", "sum_out_"), "multiplier, accumulator and sum"),
]


def read_instances(folder):
    table = folder / "power" / "instances.tsv"
    with open(table, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{table}: no instances")
    return rows


def read_clock_network(folder):
    log = folder / "power" / "clocks.log"
    names = set()
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[:2] == ["GROUP", "clock"]:
            names.add(fields[2].replace("\\", ""))
    if not names:
        sys.exit(f"{log}: no clock network instances")
    return names


def classify_chip(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return f"SRAM {name.split('.')[-2]}"
    if name.startswith("u_pad_"):
        return "pads"
    for prefix, unit in CHIP_UNITS:
        if name.startswith(prefix):
            return unit
    return "buffers and repair at the top"


def classify_lane(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "coefficient SRAM"
    if cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_slgcp"):
        base = name.split("$")[0]
        for prefixes, unit in LANE_UNITS:
            if base.startswith(prefixes):
                return f"{unit}, registers"
        return "control registers and clock gates"
    return "logic and buffers"


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="sign-off output folder of one level")
    parser.add_argument("--lane", action="store_true", help="group a lane's registers by function")
    parser.add_argument("--lanes", type=int, default=0, help="hardened lane copies at the top")
    args = parser.parse_args()

    report = json.loads((args.folder / "report.json").read_text())
    figures = report.get("figures", {})
    missing = [key for key, _ in GROUPS if key not in figures]
    if missing:
        sys.exit(f"report.json has no {', '.join(missing)}")

    total = figures["power_mw"]
    print(rst_table(["Group", "mW", "Share"],
                    [[label, f"{figures[key]:.2f}", f"{100 * figures[key] / total:.1f}%"]
                     for key, label in GROUPS]))
    print()

    clock_network = read_clock_network(args.folder)
    units = {}
    counted = 0.0
    for row in read_instances(args.folder):
        name = row["instance"]
        watts = float(row["total_w"])
        counted += watts
        if name in clock_network and not name.startswith("u_pad_"):
            unit = "clock network"
        elif args.lane:
            unit = classify_lane(name, row["cell"])
        else:
            unit = classify_chip(name, row["cell"])
        units[unit] = units.get(unit, 0.0) + watts * 1e3

    counted_mw = counted * 1e3
    if args.lanes:
        lanes_mw = total - counted_mw
        if lanes_mw <= 0:
            sys.exit("the instances account for the whole power, so no lane power is left")
        units[f"hardened lanes, {args.lanes} copies"] = lanes_mw
    elif abs(counted_mw - total) > 0.01 * total:
        sys.exit(f"instances add up to {counted_mw:.3f} mW against {total:.3f} mW")

    rows = sorted(units.items(), key=lambda item: -item[1])
    print(rst_table(["Unit", "mW", "Share"],
                    [[unit, f"{value:.2f}", f"{100 * value / total:.1f}%"] for unit, value in rows]))


if __name__ == "__main__":
    main()

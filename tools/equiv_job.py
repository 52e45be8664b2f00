#!/usr/bin/env python3
"""Job file and inputs for one equivalence run of a level."""

import argparse
import pathlib
import re
import shutil
import sys


def drop_ports(text, top, ports):
    # The scan chain ends on these ports only after stitching, so they leave
    # the netlist as they leave the reference and become plain wires.
    head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if head is None:
        sys.exit(f"equiv_job.py: module {top} not found in the netlist")
    names = [name.strip() for name in head.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"equiv_job.py: not every port of {ports} is on {top}")
    text = text[:head.start(1)] + ", ".join(kept) + text[head.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput\s+" + re.escape(port) + r"\s*;", f"wire {port};", text)
        if count != 1:
            sys.exit(f"equiv_job.py: no single declaration of output {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--remove", default="")
    parser.add_argument("--constants", default="")
    parser.add_argument("--budget", type=int, required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    inputs = folder / "in"
    removed = args.remove.split()

    # Inputs one folder below the run folder
    text = pathlib.Path(args.netlist).read_text()
    if removed:
        text = drop_ports(text, args.top, removed)
    (inputs / "net.v").write_text(text)

    hints = inputs / "stages"
    if hints.exists():
        shutil.rmtree(hints)
    shutil.copytree(args.stages, hints)

    boxes = "in/ref.v.boxes"
    if not (folder / boxes).exists():
        (folder / boxes).write_text("")

    # Pads as logic
    # The checker compares cells marked as pads (is_pad, pad_cell) at their
    # pins, so a held TEST_MODE or SCAN_EN would stop at its input pad. A copy
    # of the pad library without those marks lets the constants through.
    libs = []
    for lib in args.libs.split():
        text = pathlib.Path(lib).read_text()
        if "is_pad" in text or "pad_cell" in text:
            copy = inputs / pathlib.Path(lib).name
            copy.write_text("".join(line for line in text.splitlines(keepends=True)
                                    if "is_pad" not in line and "pad_cell" not in line))
            lib = str(copy)
        libs.append(lib)

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (word.split("=") for word in args.constants.split()))

    # Several clocks or none, so pulses and crossings are left to sign-off.
    lines = [
        "input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        f"  - ['in/net.v', '{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks.split())}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        "threads: 4",
        "report_json: report.json",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

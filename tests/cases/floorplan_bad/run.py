#!/usr/bin/env python3
"""Runs the floorplan check on placed DEFs spoilt as README.rst says, and passes only if the check fails on each fault."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
EXPECTED = ["macro_orientation", "macro_channels", "lane_stack", "lane_pins", "chip_layers"]


def spoil_chip(text):
    # capture B unmirrored and 20 um west, into the channel beside capture A
    def spoil(match):
        return f"{match[1]}{int(match[2]) - 20000} {match[3]} ) N"

    text, spoilt = re.subn(r"(u_capture_b\.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist \+ \w+ \( )(-?\d+) (-?\d+) \) FS",
                           spoil, text)
    if not spoilt:
        sys.exit("run.py: the chip DEF has no mirrored capture B to spoil")

    # top lane 10 um east, out of the stack's column
    lanes = re.findall(r"g_lane\\\[(\d+)\\\]\.u_lane fbc_lane", text)
    if len(lanes) < 2:
        sys.exit("run.py: the chip DEF has fewer than two lanes to spoil")
    top = max(map(int, lanes))

    def shift(match):
        return f"{match[1]}{int(match[2]) + 10000} {match[3]}"

    text = re.sub(rf"(g_lane\\\[{top}\\\]\.u_lane fbc_lane \+ \w+ \( )(-?\d+) (-?\d+)", shift, text)
    return text


def spoil_lane(text):
    # coef_req moved to the north edge
    top = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text)[1])
    text, moved = re.subn(r"(- coef_req \+ NET coef_req .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))",
                          lambda match: f"{match[1]}475000 {top - 360}{match[4]}", text, flags=re.S)
    if not moved:
        sys.exit("run.py: the lane DEF has no coef_req pin to spoil")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip-build", default=str(ROOT / "build/doune_fbc"))
    parser.add_argument("--chip-def")
    parser.add_argument("--chip-floorplan")
    parser.add_argument("--lane-def", default=str(ROOT / "build/fbc_lane/3_place.def"))
    parser.add_argument("--lane-floorplan", default=str(ROOT / "build/fbc_lane/3_1_scan.def"))
    parser.add_argument("--lane-lef", default=str(ROOT / "build/fbc_lane/views/fbc_lane.lef"))
    args = parser.parse_args()
    args.chip_def = args.chip_def or str(Path(args.chip_build, "3_3_place.def"))
    args.chip_floorplan = args.chip_floorplan or str(Path(args.chip_build, "2_2_scan_swap.def"))

    with tempfile.TemporaryDirectory() as scratch:
        chip = Path(scratch, "chip.def")
        lane = Path(scratch, "lane.def")
        chip.write_text(spoil_chip(Path(args.chip_def).read_text()))
        lane.write_text(spoil_lane(Path(args.lane_def).read_text()))
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts/check_floorplan.py"),
             "--chip-def", str(chip), "--chip-floorplan", args.chip_floorplan,
             "--lane-def", str(lane), "--lane-floorplan", args.lane_floorplan, "--lane-lef", args.lane_lef,
             "--chip-settings", str(HERE / "place.tcl"), "--lane-settings", str(ROOT / "flow/common/layers.tcl")],
            capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, end="")
    failed = {line.split()[1] for line in result.stdout.splitlines() if line.startswith("FAIL")}
    missed = [name for name in EXPECTED if name not in failed]
    extra = sorted(failed - set(EXPECTED))
    if result.returncode == 0 or missed or extra:
        print(f"run.py: the check should have failed on {', '.join(EXPECTED)} alone" +
              (f", and missed {', '.join(missed)}" if missed else "") + (f", and also failed {', '.join(extra)}" if extra else ""))
        return 1
    print(f"run.py: the check failed on all {len(EXPECTED)} faults, as it should")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Runs the floorplan check on doune_fbc4's placed DEF spoilt as README.rst says, and passes only if the check fails on each fault."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
EXPECTED = {
    "macro_channels": [r"g_lane\\\[2\\\]\.u_lane to \S*g_lane\\\[3\\\]\.u_lane 1\.0 um"],
    "lane_stack": [r"g_lane\[3\]\.u_lane not on", r"is not west of the lanes"],
}
HUB = "u_core.u_cancel.t_"


def spoil(text):
    # the cancel path's output stage 1,000 um east, into the launch column
    def east(match):
        return f"{match[1]}{int(match[2]) + 1000000} {match[3]}"

    text, moved = re.subn(rf"^(\s*- {re.escape(HUB)}\S* \S+ \+ PLACED \( )(-?\d+) (-?\d+)", east, text, flags=re.M)
    if not moved:
        sys.exit(f"run.py: the chip DEF has no {HUB} cells to spoil")

    # top lane 1 um up, off the lane below it
    lanes = re.findall(r"g_lane\\\[(\d+)\\\]\.u_lane fbc_lane_lp", text)
    if len(lanes) != 4:
        sys.exit("run.py: the chip DEF does not hold four fbc_lane_lp lanes")

    def lift(match):
        return f"{match[1]}{match[2]} {int(match[3]) + 1000}"

    return re.sub(r"(g_lane\\\[3\\\]\.u_lane fbc_lane_lp \+ \w+ \( )(-?\d+) (-?\d+)", lift, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip-def", default=str(ROOT / "build/doune_fbc4/3_4_spares.def"))
    parser.add_argument("--chip-floorplan", default=str(ROOT / "build/doune_fbc4/2_2_scan_swap.def"))
    parser.add_argument("--lane-def", default=str(ROOT / "build/fbc_lane_lp/3_place.def"))
    parser.add_argument("--lane-floorplan", default=str(ROOT / "build/fbc_lane_lp/3_1_scan.def"))
    parser.add_argument("--lane-lef", default=str(ROOT / "build/fbc_lane_lp/views/fbc_lane_lp.lef"))
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        chip = Path(scratch, "chip.def")
        chip.write_text(spoil(Path(args.chip_def).read_text()))
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--chip-def", str(chip),
             "--chip-floorplan", args.chip_floorplan, "--lane-master", "fbc_lane_lp", "--hub", HUB,
             "--lane-def", args.lane_def, "--lane-floorplan", args.lane_floorplan, "--lane-lef", args.lane_lef],
            capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, end="")
    failed = {line.split()[1]: line for line in result.stdout.splitlines() if line.startswith("FAIL")}
    missed = [name for name, patterns in EXPECTED.items()
              if not all(re.search(pattern, failed.get(name, "")) for pattern in patterns)]
    extra = sorted(set(failed) - set(EXPECTED))
    if result.returncode == 0 or missed or extra:
        print(f"run.py: the check should have failed on {', '.join(EXPECTED)} alone, for the spoilt places" +
              (f", and missed {', '.join(missed)}" if missed else "") + (f", and also failed {', '.join(extra)}" if extra else ""))
        return 1
    print(f"run.py: the check failed on {', '.join(EXPECTED)}, as it should")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Layouts for the bad and good cases of the TopMetal2 wide-line space check.

Writes one GDS a case into the folder given, each with two TopMetal2 lines
side by side, and prints the case names with the exit status that the check
must give on each. The first case is the core ring as it stood with 4.0 um
between its VDD and VSS rings.
"""

import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)

# name: expected exit, first line (x0, y0, x1, y1) in um, second line, inductor box
CASES = {
    "ring_4um": (1, (0, 0, 300, 12), (0, 16, 300, 28), None),
    "ring_5um": (0, (0, 0, 300, 12), (0, 17, 300, 29), None),
    "run_50um": (0, (0, 0, 50, 12), (0, 16, 50, 28), None),
    "run_51um": (1, (0, 0, 51, 12), (0, 16, 51, 28), None),
    "narrow_5um": (0, (0, 0, 300, 5), (0, 9, 300, 14), None),
    "one_wide": (1, (0, 0, 300, 6), (0, 10, 300, 12), None),
    "inductor": (0, (0, 0, 300, 12), (0, 16, 300, 28), (-10, -10, 310, 38)),
    "no_metal": (2, None, None, None),
}


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for name, (expected, first, second, inductor) in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("case")
        metal = layout.layer(*TOPMETAL2)
        for line in (first, second):
            if line:
                top.shapes(metal).insert(db.DBox(*line))
        if inductor:
            top.shapes(layout.layer(*INDUCTOR)).insert(db.DBox(*inductor))
        if not first:
            top.shapes(layout.layer(126, 0)).insert(db.DBox(0, 0, 300, 12))
        layout.write(str(folder / f"{name}.gds"))
        print(name, expected)


if __name__ == "__main__":
    main()

"""Space beside wide TopMetal2 lines in a chip GDS (the kit's rule TM2.bR).

The kit's rule TM2.bR asks for at least 5.0 um of space beside a TopMetal2
line wider than 5.0 um where the two run side by side for more than 50.0 um,
outside inductor regions. The kit's KLayout deck, as the sign-off command
runs it, finds no violation where both lines are that wide, since it holds
each line against the wide part of itself and the copy hides the other
line. This check holds every TopMetal2 edge against the wide parts with no
such shielding. The values come from the kit's rule table at run time.

Exit 0 when no place breaks the rule, 1 when one does, and 2 when the check
cannot run: a missing GDS, rule table or top cell, or a layout with no
TopMetal2 at all.
"""

import argparse
import json
import os
import sys
from pathlib import Path

import klayout.db as db

# Layer numbers of the kit's layer table: TopMetal2 drawing and the
# inductor marker, inside which the rule is not checked.
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
RULE = "TM2.bR"
RULE_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"


def cannot_run(message):
    print(f"FAIL  {RULE}  cannot run: {message}")
    sys.exit(2)


def rule_values(table):
    try:
        rules = json.loads(Path(table).read_text())
    except (OSError, ValueError) as error:
        cannot_run(f"the kit's rule table {table} is unreadable ({error})")
    found = {}

    def search(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
                    found[key] = float(value)
                search(value)

    search(rules)
    missing = {"TM2_bR", "TM2_bR_w", "TM2_bR_cr"} - set(found)
    if missing:
        cannot_run(f"the kit's rule table {table} gives no {', '.join(sorted(missing))}")
    return found["TM2_bR"], found["TM2_bR_w"], found["TM2_bR_cr"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell, the layout's only top cell if not given")
    parser.add_argument("--rules", help="the kit's rule table, from PDK_ROOT if not given")
    args = parser.parse_args()

    table = args.rules
    if table is None:
        if not os.environ.get("PDK_ROOT"):
            cannot_run("PDK_ROOT is not set, so the kit's rule table is not found")
        table = Path(os.environ["PDK_ROOT"]) / RULE_TABLE
    space, width, run = rule_values(table)

    if not Path(args.gds).is_file():
        cannot_run(f"{args.gds} is missing")
    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            cannot_run(f"{args.gds} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            cannot_run(f"{args.gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(TOPMETAL2)
    metal.merge()
    if metal.is_empty():
        cannot_run(f"{args.gds} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {top.name}")
    checked = metal - region(INDUCTOR)

    def dbu(value):
        return int(round(value / layout.dbu))

    # Lines wider than the width: what survives shrinking by half of it and
    # growing back. A line of exactly that width vanishes.
    wide = checked.sized(-dbu(width / 2)).sized(dbu(width / 2))
    pairs = metal.separation_check(wide, dbu(space), False, db.Region.Euclidian, None,
                                   dbu(run) + 1, None, False)
    # Each place is found from both of its sides, so it is counted once.
    places = sorted({(pair.bbox().left, pair.bbox().bottom, pair.bbox().right, pair.bbox().top)
                     for pair in pairs.each()})
    described = (f"at least {space:g} um beside TopMetal2 wider than {width:g} um over a run of more "
                 f"than {run:g} um")
    if not places:
        print(f"PASS  {RULE}  {described}: no place in {top.name} breaks it "
              f"({metal.count()} TopMetal2 polygons)")
        return 0
    for left, bottom, right, top_edge in places:
        gap = min(right - left, top_edge - bottom) * layout.dbu
        length = max(right - left, top_edge - bottom) * layout.dbu
        print(f"      {gap:.2f} um over {length:.2f} um at "
              f"({(left + right) / 2 * layout.dbu:.2f}, {(bottom + top_edge) / 2 * layout.dbu:.2f})")
    count = f"1 place in {top.name} breaks" if len(places) == 1 else f"{len(places)} places in {top.name} break"
    print(f"FAIL  {RULE}  {described}: {count} it")
    return 1


if __name__ == "__main__":
    sys.exit(main())

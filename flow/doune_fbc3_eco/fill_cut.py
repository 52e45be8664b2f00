"""Fill of the ECO's layers: the start design's fill, cut where the changed wiring needs room, and new fill there."""

import argparse
import json

import klayout.db as db

import def_text

# The old fill is taken out this far around every changed wire, and the new
# fill is taken there wherever it keeps its spacing to the fill that stays.
MARGIN_UM = 5.0


def read_shapes(paths, layer):
    region = db.Region()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 6 and words[1] == layer:
                    region.insert(db.Box(*(int(value) for value in words[2:])))
    return region


def raw_region(fills):
    region = db.Region()
    region.merged_semantics = False
    for fill in fills:
        region.insert(db.Box(*fill[1]))
    return region


def box_of(polygon):
    box = polygon.bbox()
    return (box.left, box.bottom, box.right, box.top)


def write_rules(options):
    with open(options.rules) as handle:
        rules = json.load(handle)
    wanted = set(options.layers.split())
    rules["layers"] = {key: value for key, value in rules["layers"].items() if value["name"] in wanted}
    with open(options.output, "w") as handle:
        json.dump(rules, handle, indent=2)
    print(" ".join(value["name"] for value in rules["layers"].values()))


def cut(options):
    spliced = def_text.Def(options.spliced)
    with open(options.rules) as handle:
        rules = {value["name"]: value for value in json.load(handle)["layers"].values()}
    dbu = next(int(line.split()[3]) for line in spliced.lines if line.startswith("UNITS DISTANCE MICRONS"))
    old = spliced.fills()
    new = []
    with open(options.new) as handle:
        for line in handle:
            layer, *corners = line.split()
            corners = tuple(int(value) for value in corners)
            new.append((layer, corners, "    - LAYER {} RECT ( {} {} ) ( {} {} ) ;".format(layer, *corners)))

    by_layer = {}
    for fill in old:
        by_layer.setdefault(fill[0], []).append(fill)
    report = []
    for layer, rule in rules.items():
        changed = read_shapes(options.old_shapes, layer) + read_shapes(options.new_shapes, layer)
        area = changed.sized(int(MARGIN_UM * dbu)).merged()
        spacing = int(rule["non-opc"]["space_to_fill"] * dbu)
        old_boxes = by_layer.get(layer, [])
        new_boxes = [fill for fill in new if fill[0] == layer]
        taken = {box_of(polygon) for polygon in raw_region(old_boxes).interacting(area).each()}
        stay = [fill for fill in old_boxes if fill[1] not in taken]
        near = raw_region(stay).sized(spacing - 1)
        fits = {box_of(polygon) for polygon in raw_region(new_boxes).interacting(area).not_interacting(near).each()}
        drawn = [fill for fill in new_boxes if fill[1] in fits]
        by_layer[layer] = stay + drawn
        report.append(f"{layer}: {len(taken)} of {options.base_name}'s {len(old_boxes)} fill shapes taken out, "
                      f"{len(drawn)} drawn, over {area.area() / dbu / dbu:.0f} um2")
    kept = [fill for fills in by_layer.values() for fill in fills]

    with open(options.output, "w") as handle:
        handle.write("\n".join(spliced.replace_section("FILLS", [fill[2] for fill in kept])))
    for line in report:
        print(f"fill: {line}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    rules = commands.add_parser("rules", help="fill rules of the ECO's layers alone")
    rules.add_argument("--rules", required=True)
    rules.add_argument("--layers", required=True)
    rules.add_argument("--output", required=True)
    cutting = commands.add_parser("cut", help="the start design's fill cut around the changed wiring, new fill there")
    cutting.add_argument("--spliced", required=True)
    cutting.add_argument("--base-name", required=True, help="the start design as messages name it")
    cutting.add_argument("--rules", required=True)
    cutting.add_argument("--new", required=True, help="fill drawn anew on the ECO's layers")
    cutting.add_argument("--old-shapes", action="append", required=True)
    cutting.add_argument("--new-shapes", action="append", required=True)
    cutting.add_argument("--output", required=True)
    options = parser.parse_args()
    if options.command == "rules":
        write_rules(options)
    else:
        cut(options)


if __name__ == "__main__":
    main()

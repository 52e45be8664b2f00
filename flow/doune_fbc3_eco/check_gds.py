"""XOR of the ECO's GDS against the start design's on every layer outside the ECO's layers, which must be empty."""

import argparse
import os
import sys
import time

import klayout.db as db

from splice_gds import TOP, gds_layers

TILE_UM = 400.0


def xor_area(base, base_top, eco, eco_top, info, threads):
    processor = db.TilingProcessor()
    processor.input("a", base_top.begin_shapes_rec(base.layer(info)))
    processor.input("b", eco_top.begin_shapes_rec(eco.layer(info)))
    difference = db.Region()
    processor.output("o", difference)
    processor.queue("_output(o, a ^ b)")
    processor.dbu = base.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.execute(f"XOR {info}")
    return difference.merged()


def texts(layout, top, info):
    index = layout.find_layer(info)
    if index is None:
        return []
    return sorted((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final GDS of the start design")
    parser.add_argument("--base-name", required=True,
                        help="the start design as messages name it, such as 'release 1.4'")
    parser.add_argument("--eco", required=True)
    parser.add_argument("--layers", required=True, help="layers that the ECO may change")
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2",
                                                      "sg13g2.map"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    start = time.time()

    changed = gds_layers(options.map, options.layers.split())
    base = db.Layout()
    base.read(options.base)
    eco = db.Layout()
    eco.read(options.eco)
    base_top = base.cell(TOP)
    eco_top = eco.cell(TOP)
    if base_top is None or eco_top is None:
        sys.exit(f"xor: both files need the cell {TOP}")

    infos = {}
    for layout in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = info
    lines = []
    faults = 0
    for key in sorted(infos):
        info = infos[key]
        difference = xor_area(base, base_top, eco, eco_top, info, options.threads)
        area = difference.area() * base.dbu * base.dbu
        label_change = texts(base, base_top, info) != texts(eco, eco_top, info)
        if key[0] in changed:
            lines.append(f"changed {key[0]}/{key[1]}: XOR {difference.count()} polygons, {area:.2f} um2")
            continue
        if difference.is_empty() and not label_change:
            lines.append(f"same    {key[0]}/{key[1]}")
            continue
        faults += 1
        where = difference.bbox()
        lines.append(f"FAIL    {key[0]}/{key[1]}: XOR {difference.count()} polygons, {area:.2f} um2"
                     f"{', labels differ' if label_change else ''}, within ({where.left * base.dbu:.2f}, "
                     f"{where.bottom * base.dbu:.2f}) to ({where.right * base.dbu:.2f}, {where.top * base.dbu:.2f})")

    outside = sum(1 for key in infos if key[0] not in changed)
    lines.append(f"{'FAIL' if faults else 'PASS'} XOR of {options.eco} against {options.base_name} ({options.base}): "
                 f"{outside} layers outside the ECO's, {faults} differ, {time.time() - start:.0f} s")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("same")))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

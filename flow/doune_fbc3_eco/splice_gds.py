"""The start design's GDS with the ECO's layers taken from a GDS of the ECO's DEF."""

import argparse
import os
import sys

import klayout.db as db

TOP = "doune_fbc"


def gds_layers(map_file, names):
    """GDS layer numbers of the named layers in the kit's stream map."""
    numbers = {}
    with open(map_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and not line.startswith("#") and words[2].isdigit():
                numbers.setdefault(words[0], set()).add(int(words[2]))
    missing = [name for name in names if name not in numbers]
    if missing:
        sys.exit(f"splice: no GDS layer for {' '.join(missing)} in {map_file}")
    return set().union(*(numbers[name] for name in names))


def cell_layers(layout):
    """GDS layer numbers that each cell draws on, its children included."""
    result = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        numbers = {layout.get_info(layer).layer for layer in layout.layer_indexes()
                   if not cell.shapes(layer).is_empty()}
        for child in cell.each_child_cell():
            numbers |= result[child]
        result[index] = numbers
    return result


def placements(cell, keep):
    found = []
    for inst in cell.each_inst():
        if keep(inst.cell_index):
            array = inst.cell_inst
            found.append((inst.cell.name, str(array.trans), array.a.x, array.a.y, array.b.x, array.b.y,
                          array.na, array.nb))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final GDS of the start design")
    parser.add_argument("--base-name", required=True,
                        help="the start design as messages name it, such as 'release 1.4'")
    parser.add_argument("--new", required=True, help="GDS made from the ECO's DEF")
    parser.add_argument("--layers", required=True, help="layers that the ECO may change")
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2",
                                                      "sg13g2.map"))
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    changed = gds_layers(options.map, options.layers.split())
    base = db.Layout()
    base.read(options.base)
    new = db.Layout()
    new.read(options.new)
    if base.dbu != new.dbu:
        sys.exit(f"splice: database units differ, {base.dbu} and {new.dbu}")
    base_top = base.cell(TOP)
    new_top = new.cell(TOP)
    if base_top is None or new_top is None:
        sys.exit(f"splice: both files need the cell {TOP}")

    new_layers = {}
    for index in new.layer_indexes():
        info = new.get_info(index)
        if info.layer in changed:
            new_layers[base.layer(info)] = index
    for index in base.layer_indexes():
        if base.get_info(index).layer in changed and index not in new_layers:
            new_layers[index] = None

    # Every cell's own shapes on the ECO's layers come from the new GDS:
    # wires and fill in the top cell, and the fill cells of the DEF and kit.
    replaced = 0
    for new_cell in new.each_cell():
        base_cell = base.cell(new_cell.name)
        if base_cell is None:
            continue
        for base_index, new_index in new_layers.items():
            shapes = base_cell.shapes(base_index)
            if not shapes.is_empty() or (new_index is not None and not new_cell.shapes(new_index).is_empty()):
                shapes.clear()
                if new_index is not None:
                    shapes.insert(new_cell.shapes(new_index))
                replaced += 1

    # Placements in the top cell of cells that draw on the ECO's layers alone
    # (vias of Via1 and Via2, fill cells of Metal1 to Metal3) come from the
    # new GDS. Every other placement stays as in 1.4, and one that reaches
    # both the ECO's layers and others must be the same in both.
    base_cells = cell_layers(base)
    new_cells = cell_layers(new)
    inside = lambda layers: bool(layers) and layers <= changed
    mixed = lambda layers: bool(layers & changed) and not layers <= changed
    base_mixed = placements(base_top, lambda index: mixed(base_cells[index]))
    new_mixed = placements(new_top, lambda index: mixed(new_cells[index]))
    if base_mixed != new_mixed:
        differ = sorted(set(base_mixed) ^ set(new_mixed))
        sys.exit(f"splice: {len(differ)} placements of cells that reach beyond the ECO's layers differ, "
                 f"first {differ[0]}")

    removed = 0
    for inst in list(base_top.each_inst()):
        if inside(base_cells[inst.cell_index]):
            inst.delete()
            removed += 1
    added = 0
    for inst in new_top.each_inst():
        if not inside(new_cells[inst.cell_index]):
            continue
        target = base.cell(inst.cell.name)
        if target is None:
            target = base.create_cell(inst.cell.name)
            target.copy_tree(inst.cell)
        array = inst.cell_inst.dup()
        array.cell_index = target.cell_index()
        base_top.insert(array)
        added += 1

    # Cells of 1.4 that nothing places any more
    for cell in list(base.top_cells()):
        if cell.name != TOP:
            cell.prune_cell()

    base.write(options.output)
    print(f"splice: GDS layers {' '.join(str(number) for number in sorted(changed))} from {options.new}, "
          f"{replaced} cell layers replaced, {removed} placements of {options.base_name} taken out, {added} put in, "
          f"{len(base_mixed)} mixed placements the same")


if __name__ == "__main__":
    main()

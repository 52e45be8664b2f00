# Activ and GatPoly fill of the chip, outside every cell, from the kit's fill rules

import sys

import pya

# Set by klayout -rd: input_gds, output_gds

layout = pya.Layout()
layout.read(input_gds)
top = layout.cell("doune_fbc")
if top is None:
    sys.exit(f"{input_gds} has no cell doune_fbc")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def flat(number, datatype):
    return pya.Region(top.begin_shapes_rec(layout.layer(number, datatype)))


def outlines(names):
    found = pya.Region()
    for inst in top.each_inst():
        if any(inst.cell.name.startswith(name) for name in names):
            found.insert(inst.bbox())
    return found.merged()


def make_cell(name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), (x0, y0, x1, y1) in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(pya.Box(um(x0), um(y0), um(x1), um(y1)))
    return cell


def fill(region, cell, width, height, leftover=None):
    # Tiles keep the polygons simple, and each footprint carries its own
    # spacing, so fills of neighbouring tiles never come too close.
    step = um(250.0)
    box = region.bbox()
    for x in range(box.left, box.right, step):
        for y in range(box.bottom, box.top, step):
            part = region & pya.Region(pya.Box(x, y, x + step, y + step))
            if part.is_empty():
                continue
            top.fill_region(part, cell.cell_index(), pya.Box(0, 0, um(width), um(height)),
                            pya.Vector(um(width), 0), pya.Vector(0, um(height)), None, leftover)


# Fill area, inside the seal ring and 2 um clear of it
seal = flat(39, 0).merged()
inside = pya.Region()
for polygon in seal.each():
    for hole in range(polygon.holes()):
        inside.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
if inside.is_empty():
    sys.exit("no seal ring in the layout")
inside.size(-um(2.0))
chip_area = top.bbox().area()
report = []

# Activ and GatPoly
# No device layer may lie over a cell, so these go only where no cell is,
# 1.5 um clear of every outline (AFil.c, AFil.d, AFil.e and AFil.i, GFil.d,
# GFil.e and GFil.f). Each footprint holds a strip of each, 0.6 um apart so
# that GatPoly never crosses Activ (GFil.j), and ends 0.4 um short of its
# neighbours (AFil.b, GFil.c). The strips stay under 5 um wide (AFil.a,
# GFil.a).
cells = pya.Region()
for inst in top.each_inst():
    if not inst.cell.name.startswith("sealring"):
        cells.insert(inst.bbox())
front_free = inside - cells.merged().sized(um(1.5))
front_cells = [
    make_cell("fill_front_tall", [((1, 22), (0.3, 0.4, 4.3, 10.4)), ((5, 22), (4.9, 0.4, 9.7, 10.4))]),
    make_cell("fill_front_short", [((1, 22), (0.3, 0.4, 4.3, 3.4)), ((5, 22), (4.9, 0.4, 9.7, 3.4))]),
]
leftover = pya.Region()
fill(front_free, front_cells[0], 10.2, 10.8, leftover)
fill(leftover, front_cells[1], 10.2, 3.8)
for name, number in (("Activ", 1), ("GatPoly", 5)):
    area = flat(number, 0).merged().area() + flat(number, 22).merged().area()
    report.append(f"{name} {100.0 * area / chip_area:.1f}%")

# Fill shapes go into the top cell itself, as the only extra shapes there.
fill_names = {cell.name for cell in front_cells}
for inst in list(top.each_inst()):
    if inst.cell.name in fill_names:
        inst.flatten()
for name in fill_names:
    cell = layout.cell(name)
    if cell is not None:
        layout.delete_cell(cell.cell_index())

layout.write(output_gds)
print("fill: " + ", ".join(report))

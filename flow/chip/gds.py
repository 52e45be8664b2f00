# Chip GDS from the routed DEF, the kit's cells, pads and SRAMs, and the
# routed lane

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit_sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")


def kit_view(macro, kind):
    for folder in (os.path.join(platform, kind), os.path.join(kit_sram, kind)):
        path = os.path.join(folder, f"{macro}.{kind}")
        if os.path.exists(path):
            return path
    sys.exit(f"no {kind} view of {macro}")


# Set by klayout -rd: def_file, gds_file, lane_name, lane_lef, lane_gds, macro_names
macros = macro_names.split()
lef_names = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef"]
lefs = [os.path.join(platform, "lef", name) for name in lef_names]
lefs += [kit_view(macro, "lef") for macro in macros]
lefs.append(os.path.abspath(lane_lef))
kit_gds = [os.path.join(platform, "gds", name)
           for name in ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
kit_gds += [kit_view(macro, "gds") for macro in macros]

# DEF with wires, vias, pins and fill cells
config = pya.LEFDEFReaderConfiguration()
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_fills = True
options = pya.LoadLayoutOptions()
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell("doune_fbc")
if top_cell is None:
    sys.exit(f"{def_file} has no cell doune_fbc")

# Cells from the LEF hold only pins and outlines. They are emptied so that
# the kit's layouts and the lane's fill them, while the DEF's vias and metal
# fill stay.
abstract = set()
for cell in layout.each_cell():
    if cell.name == "doune_fbc_DEF_FILL":
        continue
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        abstract.add(cell.name)
for path in kit_gds:
    layout.read(path)

# The lane's GDS carries its own copies of the kit's cells and SRAM. Those
# are emptied in a scratch copy before it is read, since reading adds to
# cells of the same name and would draw every kit cell twice.
lane = pya.Layout()
lane.read(lane_gds)
if lane.cell(lane_name) is None:
    sys.exit(f"{lane_gds} has no cell {lane_name}")
for cell in lane.each_cell():
    existing = layout.cell(cell.name)
    if cell.name != lane_name and existing is not None and not existing.is_empty():
        cell.clear()
lane_copy = os.path.join(os.path.dirname(gds_file), "lane_for_chip.gds")
lane.write(lane_copy)
layout.read(lane_copy)
os.remove(lane_copy)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell("doune_fbc")
result_top.copy_tree(top_cell)

empty = sorted(cell.name for cell in result.each_cell()
               if cell.name in abstract and cell.is_empty()
               and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"))
if empty:
    sys.exit(f"no layout for {len(empty)} cells: {' '.join(empty[:10])}")

result.write(gds_file)
print(f"wrote {gds_file}: {result.cells()} cells")

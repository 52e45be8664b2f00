# Lane GDS from the routed DEF and the kit's cell and SRAM layouts

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit_sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")


def fail(message):
    # KLayout ends with status 0 on SystemExit, so the status is set here.
    print(message, file=sys.stderr, flush=True)
    os._exit(1)


def kit_view(macro, kind):
    # The platform's view first and the kit's after, as for the LEF and Liberty
    for folder in (os.path.join(platform, kind), os.path.join(kit_sram, kind)):
        path = os.path.join(folder, f"{macro}.{kind}")
        if os.path.exists(path):
            return path
    fail(f"no {kind} view of {macro}")


# Set by klayout -rd: def_file, gds_file, top_name, macro_names
macros = macro_names.split()
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [kit_view(macro, "lef") for macro in macros]
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += [kit_view(macro, "gds") for macro in macros]

# DEF with its wires, vias and pins
# Pins go on datatype 2 and their names on datatype 25, as the map file says.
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
top_cell = layout.cell(top_name)
if top_cell is None:
    fail(f"{def_file} has no cell {top_name}")

# Cell layouts
# The cells made from the LEF hold only pins and outlines. They are emptied
# so that the kit's GDS fills them, while the vias and the metal fill that
# the DEF made stay.
abstract = set()
for cell in layout.each_cell():
    if cell.name == top_name + "_DEF_FILL":
        continue
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        abstract.add(cell.name)
for path in gds_files:
    layout.read(path)

# Only the design's tree is written, so unused kit cells stay out.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top_cell)

empty = sorted(cell.name for cell in result.each_cell()
               if cell.name in abstract and cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"))
if empty:
    fail(f"no layout for {len(empty)} cells: {' '.join(empty[:10])}")

result.write(gds_file)
print(f"wrote {gds_file}: {result.cells()} cells")

import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
level = os.environ["LEVEL"]
results = os.environ["RESULTS"]
macro_layouts = sys.argv[1:]

# the technology's LEF paths count from the DEF's folder, so they are replaced by absolute
# ones; with a wrong path the DEF's vias are lost with a warning only
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(kit, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)]
lefs += os.environ["MACRO_LEFS"].split()
for lef in lefs:
    if not os.path.isfile(lef):
        sys.exit(f"{lef} is missing")
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]

layout = db.Layout()
layout.read(os.path.join(results, "6_final.def"), options)
top = layout.cell(level)

# cells from their layouts
# the LEF views are emptied and filled from the GDS files, and the DEF's own vias are kept
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
cell_layouts = [os.path.join(kit, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
)]
for path in cell_layouts + macro_layouts:
    layout.read(path, gds_options)

# the design's tree alone
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(level).copy_tree(layout.cell(level))

# the bank and queue macros ship no layout, and the sensor comes from the analog team as a LEF
# only, so they stay black boxes
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not (cell.name.startswith("fakeram") or cell.name == "thermal_sensor"):
        print(f"cell {cell.name} has no layout")
        errors += 1

# the router's vias above M1 must have come through
top = output.cell(level)
for name, number in (("V2", 25), ("V3", 35), ("V4", 45)):
    shapes = 0
    iterator = top.begin_shapes_rec(output.layer(number, 0))
    while not iterator.at_end():
        shapes += 1
        iterator.next()
    print(f"{name} shapes {shapes}")
    if shapes == 0:
        print(f"no {name} shapes, so the DEF's vias were lost")
        errors += 1

if errors:
    sys.exit(f"{errors} errors in the stream")
output.write(os.path.join(results, "6_final.gds"))

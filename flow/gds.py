import re
import sys

import pya

# DESIGN FROM DEF
# LEF paths are given whole, since the technology file's own paths count from the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell master that the DEF places is emptied of its LEF view and filled from the kit's GDS. Via cells stay.
masters = set()
for path in lef_files.split():
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
placed = [index for index in top.called_cells() if layout.cell(index).name in masters]
for index in placed:
    layout.cell(index).clear()
for path in cell_gds.split():
    layout.read(path)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

empty = sorted(layout.cell(index).name for index in placed if layout.cell(index).is_empty())
allowed = re.compile(allow_empty)
missing = [name for name in empty if not allowed.fullmatch(name)]
for name in empty:
    print(f"gds: {name} has no layout" + ("" if name in missing else ", allowed"))
if missing:
    print(f"gds: {len(missing)} placed cells have no layout")
    sys.exit(1)

# PIN SHAPES
# The kit's map puts pins on datatype 251 alone, so the block's pins are copied to the drawn metal (datatype 0).
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    pins = top.shapes(layout.layer(info))
    drawn = top.shapes(layout.layer(info.layer, 0))
    for shape in pins.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            drawn.insert(shape)

layout.write(gds_file)
print(f"gds: {gds_file}, top cell {top.name}, {len(placed)} cell masters")

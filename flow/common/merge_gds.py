import re
import sys

import pya

# ROUTED LEVEL
# tech_file, in_def and the other inputs are set by klayout's -rd options.
technology = pya.Technology()
technology.load(tech_file)
routed = pya.Layout()
routed.read(in_def, technology.load_layout_options)
top_index = routed.cell(design_name).cell_index()

# The DEF reader draws each cell from its LEF. Those shapes are cleared so that the cells take the
# GDS below, but the vias and fill that the DEF itself defines are kept.
for cell in routed.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# CELL AND BLOCK GDS
for gds in in_files.split():
    print(f"reading {gds}")
    routed.read(gds)

# The level's own tree alone, without the cells that the GDS files bring and the level never uses
merged = pya.Layout()
merged.dbu = routed.dbu
merged.create_cell(design_name).copy_tree(routed.cell(design_name))

# CHECKS
failures = 0
allowed_empty = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed_empty and allowed_empty.match(cell.name):
            print(f"empty cell {cell.name}: no layout in the kit, left empty")
        else:
            print(f"error: empty cell {cell.name}: no GDS holds it")
            failures += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        failures += 1

# STREAM OUT
# KLayout writes the time of writing into the library and every structure by default. Without it
# the same DEF and GDS give the same bytes, and a level's GDS changes only when its layout does.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
merged.write(out_file, options)
print(f"{len(list(merged.each_cell()))} cells written to {out_file}, {failures} errors")
sys.exit(1 if failures else 0)

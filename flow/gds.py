# Final GDS: the routed DEF merged with the cells' GDS
# (klayout -zz -r flow/gds.py -rd def_file=... -rd lefs=... -rd gds_files=... -rd tech_file=...
#  -rd design=... -rd allow_empty=REGEX -rd gds_file=...)
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# LEF paths absolute: a technology file's own paths count from the DEF's folder
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cells from the DEF keep their names and lose their LEF shapes, which the GDS replaces
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# Every cell drawn, but the macros that ship with no GDS
errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            print("GDS: %s has no layout, allowed" % cell.name)
        else:
            print("GDS: %s has no layout" % cell.name)
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print("GDS: orphan cell %s" % cell.name)
        errors += 1

merged.write(gds_file)
print("GDS: %s written, %d errors" % (gds_file, errors))
sys.exit(1 if errors else 0)

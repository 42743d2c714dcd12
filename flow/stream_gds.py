# Streams a routed DEF to GDS and merges the cells' layout (klayout -zz -r)
import re
import sys

import pya

lef_files = lefs.split()  # noqa: F821, set by klayout -rd
layout_files = gds.split()  # noqa: F821
empty_allowed = re.compile(allow_empty)  # noqa: F821

# The platform's .lyt names its technology LEF relative to the DEF's folder,
# so every LEF is given here with its absolute path.
technology = pya.Technology()
technology.load(lyt)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821

# The DEF reader fills each cell with its LEF abstract; drop those
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Kit cells first, then any hardened block, whose GDS replaces its abstract
for path in layout_files:
    merge = pya.LoadLayoutOptions()
    if path.endswith("final.gds"):
        merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, merge)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))  # noqa: F821

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            print(f"empty cell {cell.name}: no layout in the kit, left as an abstract")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
result.write(out_file)  # noqa: F821
sys.exit(1 if errors else 0)

# GDS of a routed level: the DEF's wiring with the cells' own layouts merged in
# Run as: klayout -zz -r flow/stream.py, with DEF, GDS_OUT, TOP, LEFS, CELL_GDS and
# ALLOW_EMPTY in the environment.
import os
import re
import sys

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, so every LEF is given
# here by its full path. Without them the signal vias go missing with only a warning.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top_name = os.environ["TOP"]
top_index = layout.cell(top_name).cell_index()

# Cells come from their GDS, so the outlines that the LEF gave are cleared first.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["CELL_GDS"].split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))

allowed = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"empty cell {cell.name} allowed: the kit ships no layout for it")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

merged.write(os.environ["GDS_OUT"])
print(f"SUMMARY {top_name} gds: {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)

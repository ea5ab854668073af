# Stream a routed DEF to GDS with the cells' own layouts, in KLayout (klayout -zz -r)
#
# Variables (-rd): tech_file (.lyt), def_file, design, lefs, gds (cell layouts), empty (regular
# expression of cells that may stay without layout), out.

import re
import sys

import pya

lefs = lefs.split()
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The LEF views of every cell give way to the layouts read below
masters = set()
for lef in lefs:
    with open(lef) as handle:
        masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()

for path in gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

allowed = re.compile(empty) if empty else None
missing = []
for cell in merged.each_cell():
    if cell.name != design and cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            missing.append(cell.name)
if missing:
    print(f"gds: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

merged.write(out)
print(f"gds: wrote {out} with {merged.cells()} cells")

# Lane layout for the top's merge, less the cells that the top brings itself (klayout -zz -r)
#
# Variables (-rd): tech_file (.lyt), def_file, lefs, kit (cell layouts), lane (the lane's GDS),
# design (the lane's cell), out.

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

held = set()
top = pya.Layout()
top.read(def_file, options)
held.update(cell.name for cell in top.each_cell())
for path in kit.split():
    cells = pya.Layout()
    cells.read(path)
    held.update(cell.name for cell in cells.each_cell())

# A GDS read into a layout adds its shapes to any cell of the same name. The
# lane's GDS holds its own copies of the kit's cells and of the router's vias,
# so those are emptied here and the merge fills them once.
layout = pya.Layout()
layout.read(lane)
if layout.cell(design) is None:
    raise SystemExit(f"lane gds: {lane} has no cell {design}")
emptied = 0
for cell in layout.each_cell():
    if cell.name != design and cell.name in held:
        cell.clear_shapes()
        cell.clear_insts()
        emptied += 1
layout.write(out)
print(f"lane gds: wrote {out}, {emptied} of {layout.cells()} cells left to the top's own layouts")

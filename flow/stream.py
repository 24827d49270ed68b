import sys

import pya

# TECHNOLOGY
# The LEF files are given with absolute paths here, because the kit's .lyt names them relative to the DEF's
# folder, and a missing LEF only costs the vias with a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"ERROR: no cell {top} in {def_file}")
    sys.exit(1)

# CELL LAYOUTS
# The abstracts that the DEF reader made are emptied and filled again from the kit's GDS. Vias stay.
placed = {instance.cell.name for instance in top_cell.each_inst() if not instance.cell.name.startswith("VIA_")}
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(layout.cell(top))

# The kit's SRAM layouts hold a few empty cells of their own, so only the placed cells are checked.
errors = 0
for cell in result.each_cell():
    if cell.name in placed and cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

via_cells = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print(f"cells {result.cells()}, via cells {via_cells}")
if via_cells == 0:
    print("ERROR: the layout has no vias")
    errors += 1

# GDS headers carry the time of writing by default, so two streams of one DEF would differ in bytes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out, save_options)
sys.exit(1 if errors else 0)

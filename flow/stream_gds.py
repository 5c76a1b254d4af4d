# ==========================================================================
# stream_gds.py -- GDS of a routed DEF with the kit's cells
# ==========================================================================

import sys

import klayout.db as db

technology_file, def_file, gds_file, lef_list, gds_list = sys.argv[1:]

# The technology's LEF paths count from the DEF's folder, which would drop
# the vias of a DEF streamed from elsewhere, so every LEF is named here.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list.split(",")
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells keep only their outline and pins from LEF until the kit's layouts
# replace them. Vias and fill that the DEF itself draws are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for path in gds_list.split(","):
    layout.read(path)

# The top cell and what it instantiates, without the unused library cells
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        # The SRAMs have no layout in the kit and stay black boxes.
        if cell.name.startswith("fakeram"):
            print(f"[INFO] {cell.name} has no layout in the kit and is left empty")
        else:
            print(f"[ERROR] {cell.name} has no layout")
            errors += 1
    elif cell.name != top.name and cell.parent_cells() == 0:
        print(f"[ERROR] {cell.name} is an orphan cell")
        errors += 1

result.write(gds_file)
print(f"[INFO] wrote {gds_file}: {sum(1 for _ in result.each_cell())} cells")
sys.exit(1 if errors else 0)

# klayout -zz -r flow/top/stream.py -rd def_file=F -rd top=T -rd tech=LYT -rd lefs="..." -rd cells="..." -rd blocks="NAME=GDS ..." -rd allow_empty=RE -rd gds_file=OUT
import os
import re
import sys
import tempfile

import pya

# DEF with the platform's layer map; the LEFs are named by full path,
# because the technology file finds its own relative to the DEF
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Every placed cell keeps its name, and its LEF view gives way to the drawn
# layout. The DEF's own via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# A block's GDS brings its own via cells and kit cells. Its via cells are
# renamed after the block, so that they cannot take the place of the top's
# own vias of the same name, and the kit cells are read again from the kit.
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
staging = tempfile.mkdtemp()
for entry in blocks.split():
    name, path = entry.split("=", 1)
    block = pya.Layout()
    block.read(path)
    if not block.has_cell(name):
        print(f"stream: {path} has no cell {name}")
        sys.exit(1)
    for cell in block.each_cell():
        if cell.name.startswith("VIA") or cell.name.startswith("via"):
            cell.name = f"{name}_{cell.name}"
    renamed = os.path.join(staging, f"{name}.gds")
    block.write(renamed)
    layout.read(renamed, overwrite)
    print(f"stream: {name} from {path}")
for name in cells.split():
    layout.read(name, overwrite)

# only what the design places, as instances
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.name != top and cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)
result.write(gds_file)
print(f"stream: wrote {gds_file}, {result.cells()} cells")

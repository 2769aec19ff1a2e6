import os
import re
import sys

import klayout.db as db

design, def_file, gds_file, template, work_dir = sys.argv[1:6]
lef_files = [os.path.abspath(path) for path in sys.argv[6].split()]
cell_gds_files = sys.argv[7].split()
allow_empty = re.compile(sys.argv[8])

# A run-time copy of the platform's technology file, which carries its layer map, with every
# LEF named by its absolute path. Relative LEF paths count from the DEF's folder, and a DEF
# read with the LEFs missing loses its vias with a warning only.
with open(template) as handle:
    technology_text = handle.read()
technology_text = re.sub(
    r"<lef-files>.*?</lef-files>",
    "".join(f"<lef-files>{path}</lef-files>" for path in lef_files),
    technology_text,
)
os.makedirs(work_dir, exist_ok=True)
technology_file = os.path.join(work_dir, "klayout.lyt")
with open(technology_file, "w") as handle:
    handle.write(technology_text)

technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# The cells' abstracts from the LEFs give way to their layouts. Vias stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds_files:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
merged.write(gds_file)
print(f"gds: {gds_file} written, {errors} errors")
sys.exit(1 if errors else 0)

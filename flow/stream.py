import re

import klayout.db as db

# LEF paths in the platform's .lyt count from the DEF's folder, so the list
# is replaced by absolute paths
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cells from the DEF keep their names but lose the LEF's shapes, then take
# their layouts from the GDS files
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))

errors = []
empty_allowed = re.compile(allow_empty)
for cell in output.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        errors.append("orphan cell " + cell.name)
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            print("empty cell " + cell.name + ", allowed")
        else:
            errors.append("cell " + cell.name + " has no layout")

# Vias whose LEF is not found are left out with only a warning, so every
# via that the DEF uses must come out as a cell with shapes.
used = set()
in_nets = False
with open(def_file) as text:
    for line in text:
        if re.match(r"\s*(SPECIALNETS|NETS)\b", line):
            in_nets = True
        elif re.match(r"\s*END\s+(SPECIALNETS|NETS)\b", line):
            in_nets = False
        elif in_nets:
            used.update(re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)\s*(?=$|;|NEW\b|\()", line))
cells = {cell.name: cell for cell in output.each_cell()}
for name in sorted(used):
    if name in ("NEW", "RECT", "MASK", "VIRTUAL"):
        continue
    cell = cells.get("VIA_" + name, cells.get(name))
    if cell is None or cell.is_empty():
        errors.append("via " + name + " is missing from the layout")

if errors:
    raise RuntimeError("\n".join(errors))
output.write(out_file, db.SaveLayoutOptions())
print("streamed " + top + " to " + out_file)

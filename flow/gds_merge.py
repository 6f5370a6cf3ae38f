import re

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# kit layouts in place of the abstracts
# each master found in a kit GDS is cleared and filled with that layout; a master found in none stops the merge
# unless its name matches the allowed pattern, since the kit ships some memories as empty stubs
sources = []
for path in gds_files.split():
    source = pya.Layout()
    source.read(path)
    sources.append(source)

# the list is taken before the loop, since a partition's layout brings copies of kit cells that are already in place
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    found = None
    for source in sources:
        if source.has_cell(cell.name):
            found = source.cell(cell.name)
            break
    if found is not None:
        cell.clear()
        cell.copy_tree(found)
    elif cell.name.startswith("VIA") or "_VIA" in cell.name or cell.name.startswith("via"):
        continue
    elif re.fullmatch(allow_empty, cell.name):
        print("merge: %s has no layout and is left empty" % cell.name)
        cell.clear()
    else:
        missing.append(cell.name)

if missing:
    raise RuntimeError("merge: no layout for " + " ".join(sorted(missing)))

layout.write(out_file)
print("merge: wrote %s with top cell %s" % (out_file, top.name))

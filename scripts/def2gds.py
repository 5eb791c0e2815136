"""Stream a routed DEF to GDS with the cells' own layouts.

Run as: klayout -zz -r scripts/def2gds.py -rd design=NAME -rd in_def=FILE
  -rd lefs="LEF ..." -rd gds="GDS ..." -rd empty=REGEX -rd out=FILE
"""

import os
import re
import sys

import pya

# klayout -rd sets these as globals
settings = {name: globals().get(name, "") for name in ("design", "in_def", "lefs", "gds", "empty", "out", "tech")}
for name in ("design", "in_def", "lefs", "gds", "out", "tech"):
    if not settings[name]:
        print(f"def2gds: missing setting {name}")
        sys.exit(2)

# reader options from the platform's technology, with the LEFs named here
# because the technology's own paths are relative to the flow's folder
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
# the reader finds relative LEF paths from the DEF's folder, so they are
# made absolute here
lefs = [os.path.abspath(path) for path in settings["lefs"].split()]
missing = [path for path in lefs if not os.path.isfile(path)]
if missing:
    print(f"def2gds: missing LEF {' '.join(missing)}")
    sys.exit(2)
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(settings["in_def"], options)
top = layout.cell(settings["design"])
if top is None:
    print(f"def2gds: no cell {settings['design']} in {settings['in_def']}")
    sys.exit(2)

# the DEF reader builds each cell from its LEF abstract; those are emptied
# and filled again from the GDS files, except the vias it made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in settings["gds"].split():
    layout.read(path)

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(settings["design"])
output_top.copy_tree(layout.cell(settings["design"]))

errors = 0
allowed = re.compile(settings["empty"]) if settings["empty"] else None
for cell in output.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"def2gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"def2gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != output_top.cell_index() and cell.parent_cells() == 0:
        print(f"def2gds: ERROR orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
# library dates are written as zero, so that the file repeats
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
output.write(settings["out"], options)
print(f"def2gds: wrote {settings['out']} with {output.cells()} cells")

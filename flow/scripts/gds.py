# ============================================================================
# gds.py
# GDS merge of the final DEF with the cell layouts
# ============================================================================
#
# klayout -zz -rd tech_tcl=TECH -rd def_file=DEF -rd gds_file=OUT -r gds.py

import os
import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# ---------------------------------------------------------------- arguments
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
tech_tcl = globals()["tech_tcl"]

# tech.tcl holds one "set NAME VALUE" a line, lists in braces.
tech = {}
with open(tech_tcl) as text:
    for line in text:
        match = re.match(r"set\s+(\w+)\s+(.*)$", line.strip())
        if match:
            tech[match.group(1)] = match.group(2).strip("{}").split()

platform_dir = tech["platform_dir"][0]
tech_file = os.path.join(platform_dir, "KLayout", "asap7.lyt")
lef_files = tech["tech_lef"] + tech["cell_lefs"] + tech["macro_lefs"]

# Each cell LEF has a GDS of the same library beside it (lef/NAME_1x_DATE.lef
# and gds/NAME_DATE.gds). The fakeram macros have no layout and stay
# black boxes.
cell_gds = []
for lef in tech["cell_lefs"]:
    name = os.path.basename(lef).replace("_1x_", "_").replace(".lef", ".gds")
    cell_gds.append(os.path.join(platform_dir, "gds", name))
black_boxes = re.compile("|".join(f"^{name}$" for name in tech["macro_names"]))

for path in [tech_file] + lef_files + cell_gds:
    if not os.path.isfile(path):
        fail(f"missing kit file {path}")

# ---------------------------------------------------------------- cell layouts
# Cells come from the kit's GDS through their LEF FOREIGN names, so each
# placed cell stays an instance of its own layout.
cell_layouts = []
cell_names = set()
for path in cell_gds:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
    cell_names.update(cell.name for cell in layout.each_cell())

# ---------------------------------------------------------------- DEF
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layouts = cell_layouts

# The platform's technology file gives the layer map (drawn 0, pins 251,
# labels 2). Its own LEF paths are relative and are replaced above.
main = pya.Layout()
main.read(def_file, options)
top = main.top_cell()

# ---------------------------------------------------------------- masters
missing = []
boxes = []
for index in top.each_child_cell():
    name = main.cell(index).name
    if name.startswith("VIA") or name in cell_names:
        continue
    if black_boxes.match(name):
        boxes.append(name)
    else:
        missing.append(name)
if missing:
    fail(f"no layout for {len(missing)} masters: {' '.join(sorted(missing)[:10])}")

instances = sum(1 for _ in top.each_inst())
print(f"gds: top {top.name}, {instances} instances, {len(boxes)} black-box masters: {' '.join(sorted(boxes))}")

main.write(gds_file)
print(f"gds: wrote {gds_file}")

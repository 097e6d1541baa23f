# GDS of the routed design

import re
import sys

import pya


def fail(message):
    # KLayout ends with status 0 on sys.exit with a message, so print it and exit 1.
    print(f"GDS: {message}")
    sys.exit(1)


platform = globals()["platform"]
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
top_name = "mmse_detector"
memories = ["fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64"]
empty_allowed = re.compile(r"^(fakeram|fakeregfile)")

# technology and its LEF, by full paths
# The technology file names its LEF relative to the DEF's folder, so the paths are given here.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
lefs += [f"{platform}/lef/{memory}.lef" for memory in memories]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# read the DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"{def_file} holds no cell {top_name}")
print(f"GDS: read {def_file}")

# empty the cells that the DEF drew from LEF, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# the cells' own layouts
for vt in ("L", "SL", "R"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# the top and what it uses, alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

missing = []
for cell in result.each_cell():
    if cell.name == top_name or not cell.is_empty():
        continue
    if empty_allowed.match(cell.name):
        print(f"GDS: {cell.name} is kept empty, as a black box")
    else:
        missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

result.write(gds_file)
print(f"GDS: wrote {gds_file}, {result.cells()} cells")

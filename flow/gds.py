import os
import re
import sys

import pya

DESIGN = "bletilla_gts"

# The kit ships no layout for its SRAM macros, so their cells stay empty.
EMPTY_ALLOWED = re.compile(r"fake(ram|regfile)")

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1:3]

# KIT VIEWS
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for tag in ("R", "L", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
for macro in ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"):
    lef_files.append(os.path.join(platform, "lef", f"{macro}.lef"))
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("R", "L", "SL")]

# DEF
# The LEF paths are given whole, because KLayout reads relative ones from the
# folder of the DEF and then drops the vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(DESIGN).cell_index()

# CELL LAYOUTS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

output = pya.Layout()
output.dbu = layout.dbu
top = output.create_cell(DESIGN)
top.copy_tree(layout.cell(DESIGN))

errors = 0
for cell in output.each_cell():
    if cell.name != DESIGN and cell.parent_cells() == 0:
        print(f"GDS: orphan cell {cell.name}")
        errors += 1
    if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
        print(f"GDS: cell {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(1)

output.write(gds_file)
print(f"GDS: wrote {gds_file} with {output.cells()} cells")

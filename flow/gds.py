"""Stream the routed DEF to GDS with the kit's cell layouts merged in."""

import os
import re
import sys

import klayout.db as db

definition, output = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
macros = ["fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64", "fakeram7_128x64", "fakeram7_256x32"]

# The technology's LEF paths are relative to where the flow ran, so the
# list is given in full here. Without it the vias are lost with a warning.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
] + [f"{platform}/lef/{macro}.lef" for macro in macros]

layout = db.Layout()
layout.read(definition, options)
top = layout.cell("acq")

# Cells keep only their names from the LEF, and take their layouts from
# the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell("acq")
merged_top.copy_tree(layout.cell("acq"))

# The kit has no layout for any fakeram, so those are the only cells
# allowed to stay empty.
allowed = re.compile(r"fake.*")
missing = [cell.name for cell in merged.each_cell()
           if cell.is_empty() and not allowed.match(cell.name)]
orphans = [cell.name for cell in merged.each_cell()
           if cell.name != "acq" and cell.parent_cells() == 0]
if missing or orphans:
    sys.exit(f"cells without layout {missing[:10]}, orphan cells {orphans[:10]}")

# Pin shapes are copied onto the drawn metal, since the rule deck reads
# only the drawing datatype.
for layer_index in merged.layer_indexes():
    info = merged.get_info(layer_index)
    if info.datatype != 251:
        continue
    drawn = merged.layer(info.layer, 0)
    for cell in merged.each_cell():
        cell.shapes(drawn).insert(cell.shapes(layer_index))

merged.write(output)
print(f"wrote {output}: {sum(1 for _ in merged.each_cell())} cells")

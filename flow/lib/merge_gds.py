# Layout of a routed level from its DEF, with the kit's cell layouts merged in

import os
import pya

platform = os.environ["PLATFORM_DIR"]
lefs = os.environ["LEF_FILES"].split()
cell_gds = os.environ["CELL_GDS"].split()
def_file = os.environ["DEF_FILE"]
out_file = os.environ["GDS_FILE"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# The technology names its LEF files relative to the DEF, so they are
# given here with full paths.
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}

# Cell layouts replace the LEF outlines of the same name
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in cell_gds:
    layout.read(gds, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

missing = sorted(name for name in used
                 if layout.cell(name) is not None and layout.cell(name).is_empty()
                 and not name.startswith("VIA"))
if missing:
    raise SystemExit("cells without a layout: " + " ".join(missing[:20]))

layout.write(out_file)
print(f"wrote {out_file}: top {top.name}, {len(used)} cells used")

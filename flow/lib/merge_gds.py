# Layout of a routed level from its DEF, with the kit's cell layouts merged in

import os
import sys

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

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}

# Cell layouts replace the LEF outlines of the same name
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for gds in cell_gds:
    library = pya.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(gds, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

# Vias come from the DEF itself
missing = sorted(name for name in used - drawn if not name.startswith("VIA"))
if missing:
    print("cells without a layout: " + " ".join(missing[:20]), file=sys.stderr)
    sys.exit(1)

# The GDS header carries no dates, so that a rebuild gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"wrote {out_file}: top {top.name}, {len(used)} cells used")

"""Stream a routed DEF to GDS with the layouts of its cells and partitions.

Run inside KLayout (klayout -zz -r scripts/merge_gds.py) with TECH, IN_DEF,
IN_LEFS, IN_GDS, OUT_GDS and DESIGN set. Cells that match ALLOW_EMPTY may
stay without layout, and any other cell without one stops the merge.
"""

import os
import re
import sys

import pya


def main():
    design = os.environ["DESIGN"]
    allow_empty = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))

    technology = pya.Technology()
    technology.load(os.environ["TECH"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["IN_LEFS"].split()]
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(os.environ["IN_DEF"], options)
    if not layout.has_cell(design):
        sys.exit("merge: no cell %s in %s" % (design, os.environ["IN_DEF"]))
    top = layout.cell(design)

    # The abstracts from LEF give way to the layouts
    children = [layout.cell(index) for index in top.each_child_cell()]
    for cell in children:
        if not cell.name.startswith("VIA"):
            cell.clear()
    for path in os.environ["IN_GDS"].split():
        layout.read(path)

    missing = []
    for cell in children:
        if cell.name.startswith("VIA") or not cell.is_empty():
            continue
        if allow_empty.match(cell.name):
            print("merge: %s stays empty" % cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit("merge: no layout for %s" % ", ".join(sorted(missing)))

    # Only the design's own tree is written
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)
    # No dates in the header, so that a rebuild gives the same file
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(os.environ["OUT_GDS"], options)
    print("merge: wrote %s with %d cells" % (os.environ["OUT_GDS"], result.cells()))


main()

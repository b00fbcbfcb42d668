#!/usr/bin/env python3
"""Layers whose shapes differ between two GDS files, cell by cell.

Each cell's own shapes are compared layer by layer, and its instances by
cell and placement, so that equal cells need no flattening. With --hold,
any difference on a held layer fails the run.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    if path:
        for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", open(path).read()):
            names[(int(layer), int(datatype))] = name
    return names


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"gds_layers: {path}: {error}")
    return layout


VIA = re.compile(r"^(VIA_)?(VIA|via)\d")


def instances(cell, layout):
    """Placements of each child cell, vias apart from the rest."""
    found = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        found.setdefault(name, []).append((str(instance.cplx_trans), instance.size()))
    return found


def cell_layers(layout, name):
    cell = layout.cell(name)
    return {(layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", help="layer properties file (.lyp) for the layers' names")
    parser.add_argument("--hold", nargs="*", default=[], help="layer names that must not change")
    parser.add_argument("--tsv", help="table of every layer's differences")
    args = parser.parse_args()

    names = layer_names(args.names)
    before = load(args.before)
    after = load(args.after)
    dbu = before.dbu

    layers = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = True

    cells = sorted({cell.name for cell in before.each_cell()} | {cell.name for cell in after.each_cell()})
    only = [name for name in cells if not before.has_cell(name) or not after.has_cell(name)]
    moved = []
    rows = {}
    for name in cells:
        if name in only:
            continue
        old = before.cell(name)
        new = after.cell(name)
        old_children = instances(old, before)
        new_children = instances(new, after)
        for child in sorted(set(old_children) | set(new_children)):
            old_places = sorted(old_children.get(child, []))
            new_places = sorted(new_children.get(child, []))
            if old_places == new_places:
                continue
            if not VIA.match(child):
                moved.append("%s in %s" % (child, name))
                continue
            added = len(set(new_places) - set(old_places))
            removed = len(set(old_places) - set(new_places))
            layout = after if after.has_cell(child) else before
            for key in cell_layers(layout, child):
                row = rows.setdefault(key, {"cells": [], "area": 0.0, "polygons": 0,
                                            "removed": 0.0, "added": 0.0, "vias": {}})
                if name not in row["cells"]:
                    row["cells"].append(name)
                row["vias"][child] = (added, removed)
        for key in layers:
            old_index = before.find_layer(*key)
            new_index = after.find_layer(*key)
            old_region = db.Region(old.shapes(old_index)) if old_index is not None else db.Region()
            new_region = db.Region(new.shapes(new_index)) if new_index is not None else db.Region()
            if old_region.count() == 0 and new_region.count() == 0:
                continue
            difference = (old_region ^ new_region).merged()
            if difference.is_empty():
                continue
            row = rows.setdefault(key, {"cells": [], "area": 0.0, "polygons": 0,
                                        "removed": 0.0, "added": 0.0, "vias": {}})
            if name not in row["cells"]:
                row["cells"].append(name)
            row["area"] += difference.area() * dbu * dbu
            row["polygons"] += difference.count()
            row["removed"] += (old_region - new_region).area() * dbu * dbu
            row["added"] += (new_region - old_region).area() * dbu * dbu

    def label(key):
        return names.get(key, "%d/%d" % key)

    lines = []
    for key in sorted(rows):
        row = rows[key]
        lines.append((label(key), key, row))
    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("layer\tgds\tcells\tpolygons\tadded_um2\tremoved_um2\tvias_added\tvias_removed\n")
            for name, key, row in lines:
                table.write("%s\t%d/%d\t%s\t%d\t%.4f\t%.4f\t%d\t%d\n" % (
                    name, key[0], key[1], " ".join(row["cells"]), row["polygons"], row["added"], row["removed"],
                    sum(a for a, _ in row["vias"].values()), sum(r for _, r in row["vias"].values())))

    print("%d cells compared, %d layers in either file" % (len(cells) - len(only), len(layers)))
    for name, key, row in lines:
        vias = ""
        if row["vias"]:
            vias = ", vias %d placed and %d removed (%s)" % (
                sum(a for a, _ in row["vias"].values()), sum(r for _, r in row["vias"].values()),
                " ".join(sorted(row["vias"])))
        print("changed  %-18s %3d/%-3d %d polygons of difference, %.3f um2 added, %.3f um2 removed%s, in %s"
              % (name, key[0], key[1], row["polygons"], row["added"], row["removed"], vias,
                 " ".join(row["cells"][:4])))
    unchanged = sorted(label(key) for key in layers if key not in rows)
    print("unchanged " + " ".join(unchanged))

    failures = []
    if only:
        failures.append("cells in one file only: " + " ".join(only[:6]))
    if moved:
        failures.append("cells placed differently: " + ", ".join(moved[:6]))
    held = [name for name, key, row in lines if any(name.split()[0] == layer for layer in args.hold)]
    if held:
        failures.append("held layers changed: " + ", ".join(held))
    for failure in failures:
        print("FAIL  " + failure)
    if args.hold and not failures:
        print("pass  no change on " + " ".join(args.hold))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cell figures of a routed partition: utilization, SLVT share and hold-buffer share."""

import argparse
import re
import sys

# Spare cells stand apart from the function's area
SPARE = re.compile(r"spare_\d{3}_\w+$")


def read_masters(lef_files):
    masters = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "area": 0.0}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def read_def(path):
    units = 1000.0
    rows = []
    components = []
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO columns BY rows STEP dx dy
                rows.append((int(words[7]), int(words[9]), int(words[11]), words[2]))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and words[0] == "-":
                components.append((words[1], words[2]))
    return units, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--utilization", type=float, nargs=2, default=[61.0, 63.0],
                        metavar=("LOW", "HIGH"), help="window in percent")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="percent of cells")
    parser.add_argument("--max-hold", type=float, default=8.0, help="percent of cell area")
    parser.add_argument("--hold-prefix", default="hold", help="instance names of hold buffers")
    parser.add_argument("--judge", nargs="+", default=["utilization", "slvt", "hold"],
                        choices=["utilization", "slvt", "hold"], help="figures to judge")
    args = parser.parse_args()

    masters = read_masters(args.lef)
    units, rows, components = read_def(args.def_file)

    site_sizes = {}
    for path in args.lef:
        with open(path) as lef:
            text = lef.read()
        for site, width, height in re.findall(r"SITE (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            site_sizes.setdefault(site, (float(width), float(height)))
    core_area = 0.0
    for columns, count, step, site in rows:
        width, height = site_sizes[site]
        core_area += columns * count * step / units * height

    cell_area = 0.0
    spare_area = 0.0
    hold_area = 0.0
    hold_cells = 0
    cells = 0
    slvt = 0
    unknown = set()
    for name, master in components:
        if master not in masters:
            unknown.add(master)
            continue
        kind = masters[master]["class"]
        if kind.endswith("SPACER"):
            continue
        area = masters[master]["area"]
        if SPARE.match(name):
            spare_area += area
            continue
        cell_area += area
        if kind == "CORE":
            cells += 1
            if master.endswith("_SL"):
                slvt += 1
        if name.startswith(args.hold_prefix):
            hold_area += area
            hold_cells += 1
    if unknown:
        print("FAIL  masters without a LEF: " + " ".join(sorted(unknown)[:10]))
        return 1

    utilization = 100 * cell_area / core_area
    slvt_share = 100 * slvt / cells
    hold_share = 100 * hold_area / cell_area
    low, high = args.utilization
    results = [
        ("utilization", low <= utilization <= high,
         f"utilization {utilization:.1f}% ({cell_area:.1f} of {core_area:.1f} um2), window {low}% to {high}%,"
         f" spares {spare_area:.1f} um2 apart"),
        ("slvt", slvt_share <= args.max_slvt,
         f"SLVT share {slvt_share:.1f}% ({slvt} of {cells} cells), at most {args.max_slvt}%"),
        ("hold", hold_share < args.max_hold,
         f"hold buffers {hold_share:.2f}% of cell area ({hold_cells} cells, {hold_area:.1f} of {cell_area:.1f} um2),"
         f" under {args.max_hold}%"),
    ]
    results = [(passed, text) for figure, passed, text in results if figure in args.judge]
    for passed, text in results:
        print(("PASS  " if passed else "FAIL  ") + text)
    return 0 if all(passed for passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())

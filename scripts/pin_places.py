#!/usr/bin/env python3
"""Signal pin places of a level: written from a DEF, or a DEF checked against them."""

import argparse
import re
import sys

HEADER = "# Written by scripts/pin_places.py from {source}; do not edit.\n"
COLUMNS = "pin\tlayer\tx_um\ty_um\twidth_um\theight_um\n"


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nPINS")
    section = text[start:text.index("END PINS", start)]
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", section, re.M | re.S):
        name, body = match.groups()
        if "+ SPECIAL" in body:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if not shape or not place:
            sys.exit("pin_places: %s: pin %s has no shape or place" % (path, name))
        if place.group(3) != "N":
            sys.exit("pin_places: %s: pin %s is turned %s" % (path, name, place.group(3)))
        layer = shape.group(1)
        x1, y1, x2, y2 = (int(v) for v in shape.groups()[1:])
        x, y = int(place.group(1)), int(place.group(2))
        pins[name.replace("\\", "")] = (layer, (x + (x1 + x2) / 2) / units, (y + (y1 + y2) / 2) / units,
                                        (x2 - x1) / units, (y2 - y1) / units)
    return pins


def row(name, pin):
    layer, x, y, width, height = pin
    return "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\n" % (name, layer, x, y, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--write", metavar="TSV", help="write the pins of the DEF")
    parser.add_argument("--source", help="what the written file comes from, for its header")
    parser.add_argument("--check", metavar="TSV", help="compare the DEF's pins with a written file")
    args = parser.parse_args()
    pins = read_pins(args.def_file)

    if args.write:
        with open(args.write, "w") as out:
            out.write(HEADER.format(source=args.source or args.def_file))
            out.write(COLUMNS)
            for name in sorted(pins):
                out.write(row(name, pins[name]))
        print("pin_places: %d pins written to %s" % (len(pins), args.write))
        return 0

    if args.check:
        wanted = {}
        for line in open(args.check):
            if line.startswith("#") or line == COLUMNS:
                continue
            fields = line.rstrip("\n").split("\t")
            wanted[fields[0]] = fields[1:]
        moved = [name for name in sorted(wanted)
                 if name not in pins or row(name, pins[name]).rstrip("\n").split("\t")[1:] != wanted[name]]
        extra = sorted(set(pins) - set(wanted))
        ok = not moved and not extra
        print("%s  %d pins as in %s%s%s" % ("pass" if ok else "FAIL", len(wanted), args.check,
                                           ": moved " + ", ".join(moved[:6]) if moved else "",
                                           "; not listed " + ", ".join(extra[:6]) if extra else ""))
        return 0 if ok else 1

    parser.error("give --write or --check")


if __name__ == "__main__":
    sys.exit(main())

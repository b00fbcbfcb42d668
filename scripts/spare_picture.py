#!/usr/bin/env python3
"""Picture of a level's spare cells over its placement, from the final DEF."""

import argparse
import re
import struct
import sys
import zlib

from held_nets import layer_widths, nondefault_widths, read_changed, read_sections, wire_shapes

WHITE = (255, 255, 255)
CELL = (200, 200, 200)
BLOCK = (170, 190, 215)
OUTLINE = (60, 60, 60)
SPARE = (215, 40, 40)
SPARE_FLOP = (30, 90, 200)
USED = (20, 150, 40)
WIRES = {"M1": (120, 120, 120), "M2": (0, 160, 200), "M3": (230, 140, 0), "M4": (150, 60, 200), "M5": (0, 0, 0)}


def read_sizes(paths):
    """Size and class of every LEF macro."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                             section, re.M):
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) / units, int(y) / units, orient))
    return die, components


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=600, help="pixels")
    parser.add_argument("--used", help="list of used spares (instance, cell, use), drawn green")
    parser.add_argument("--nets", help="nets whose wires are drawn, one name a line")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="part of the die in um")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_components(args.def_file)
    if args.window:
        die = args.window
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = max(1, int(round((die[3] - die[1]) * scale)))
    used = set()
    if args.used:
        used = {line.split("\t")[0] for line in open(args.used).read().splitlines()[1:] if line}
    pixels = bytearray(WHITE * (width * height))

    def fill(x1, y1, x2, y2, colour, least=1):
        left = int((x1 - die[0]) * scale)
        right = max(left + least, int((x2 - die[0]) * scale))
        top = height - max(int((y2 - die[1]) * scale), int((y1 - die[1]) * scale) + least)
        bottom = height - int((y1 - die[1]) * scale)
        left, right = max(0, left), min(width, right)
        if right <= left:
            return
        for row in range(max(0, top), min(height, bottom)):
            start = (row * width + left) * 3
            stop = (row * width + right) * 3
            pixels[start:stop] = bytes(colour) * (right - left)

    missing = sorted({master for _, master, _, _, _ in components if master not in sizes})
    if missing:
        sys.exit("spare_picture: no LEF size for " + ", ".join(missing[:5]))

    spares = []
    for name, master, x, y, orient in components:
        w, h, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name.startswith("spare_"):
            spares.append((name, x, y, w, h))
        elif master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        elif kind == "BLOCK":
            fill(x, y, x + w, y + h, OUTLINE)
            fill(x + 1, y + 1, x + w - 1, y + h - 1, BLOCK)
        else:
            fill(x, y, x + w, y + h, CELL)
    for name, x, y, w, h in spares:
        colour = USED if name in used else SPARE_FLOP if name.endswith("_flop") else SPARE
        fill(x, y, x + w, y + h, colour, least=2)

    # Wires of the named nets, the lower layers first
    drawn = 0
    if args.nets:
        head, _, nets, _ = read_sections(args.def_file)
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
        widths = {layer: round(width * units) for layer, width in layer_widths(args.lef[0]).items()}
        rules = nondefault_widths(head)
        shapes = []
        for name in read_changed(args.nets):
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", nets[name])
            rects, _ = wire_shapes(nets[name], widths, rules[rule.group(1)] if rule else None)
            shapes.extend(rects)
        for layer, x1, y1, x2, y2 in sorted(shapes, key=lambda shape: shape[0]):
            fill(x1 / units, y1 / units, x2 / units, y2 / units, WIRES.get(layer, OUTLINE), least=2)
            drawn += 1
    write_png(args.png, width, height, pixels)
    print("%s: %d spares (%d used) over %d cells, %d wire shapes, %d x %d pixels" % (
        args.png, len(spares), len(used), len(components), drawn, width, height))


if __name__ == "__main__":
    main()

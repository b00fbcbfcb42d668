#!/usr/bin/env python3
"""Routing of a metal-only change with every other net held in place.

The router moves neighbours of the nets that it routes, so the nets that a
change leaves alone are given to it as special nets, whose shapes it never
touches.

  held_nets.py scratch PATCH.def CHANGED.txt SCRATCH.def --lef TECH.lef
      every routed net not named in CHANGED.txt becomes a special net whose
      wires and vias are kept shape for shape; the changed nets stay
      regular and unrouted
  held_nets.py splice PATCH.def ROUTED.def CHANGED.txt FINAL.def
      the changed nets' routes from ROUTED.def go into PATCH.def, which
      keeps every other net's wiring as it was
"""

import argparse
import re
import sys


def read_sections(path):
    """The DEF as text before NETS, the NETS entries and the text after."""
    text = open(path).read()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"held_nets: {path} has no NETS section")
    body = text[start.end():end.start()]
    entries = re.split(r"(?m)^(?=    - )", body)
    if entries and not entries[0].strip():
        entries = entries[1:]
    nets = {}
    order = []
    for entry in entries:
        name = entry.split()[1]
        nets[name] = entry
        order.append(name)
    if len(order) != int(start.group(1)):
        sys.exit(f"held_nets: {path} lists {start.group(1)} nets and holds {len(order)}")
    return text[:start.start()], order, nets, text[end.end():]


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


def nondefault_widths(head):
    rules = {}
    block = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", head, re.M | re.S)
    if not block:
        return rules
    for rule in re.finditer(r"- (\S+)(.*?);", block.group(1), re.S):
        rules[rule.group(1)] = {layer: int(width) for layer, width in
                                re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule.group(2))}
    return rules


def wire_shapes(entry, widths, rule):
    """Rectangles and vias of a regular net's routing."""
    routing = re.search(r"\+ ROUTED (.*?)(?=\n\s*\+ (?!ROUTED)|;\s*$)", entry, re.S)
    if not routing:
        return [], []
    rects = []
    vias = []
    for statement in re.split(r"\bNEW\b", routing.group(1)):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        taper = False
        if tokens[index:index + 1] == ["TAPER"]:
            taper = True
            index += 1
        width = widths[layer]
        if rule and not taper and layer in rule:
            width = rule[layer]
        half = width // 2
        points = []
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) != 2:
                    raise ValueError(f"unread point {values} in {entry.split()[1]}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif tokens[index] == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                x, y = points[-1]
                rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index = close + 1
            else:
                vias.append((layer, points[-1], tokens[index]))
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            rects.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return rects, vias


def special_entry(entry, widths, rules):
    header = entry.split("+ ROUTED")[0].rstrip()
    if header.endswith(";"):
        header = header[:-1].rstrip()
    rule_name = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
    rule = rules[rule_name.group(1)] if rule_name else None
    header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
    rects, vias = wire_shapes(entry, widths, rule)
    lines = [header]
    for layer, (x, y), via in vias:
        lines.append(f"      + ROUTED {layer} 0 ( {x} {y} ) {via}")
    for layer, x1, y1, x2, y2 in rects:
        lines.append(f"      + ROUTED + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    return "\n".join(lines) + " ;\n", len(rects) + len(vias)


def read_changed(path):
    return [line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")]


def scratch(args):
    head, order, nets, tail = read_sections(args.patch)
    changed = set(read_changed(args.changed))
    missing = changed - set(nets)
    if missing:
        sys.exit(f"held_nets: changed nets not in {args.patch}: {' '.join(sorted(missing))}")
    widths = {layer: round(width * 1000) for layer, width in layer_widths(args.lef).items()}
    rules = nondefault_widths(head)

    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", head, re.M | re.S)
    held = []
    shapes = 0
    for name in order:
        if name in changed:
            continue
        entry, count = special_entry(nets[name], widths, rules)
        held.append(entry)
        shapes += count
    kept = [re.sub(r"\s*\+ ROUTED .*?(?= ;\s*$)", "", nets[name], flags=re.S) for name in order if name in changed]
    specials = special.group(2) + "".join(held)
    head = (head[:special.start()] + f"SPECIALNETS {int(special.group(1)) + len(held)} ;\n" + specials
            + "END SPECIALNETS\n" + head[special.end():])
    with open(args.scratch, "w") as out:
        out.write(head + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + tail)
    print(f"held_nets: {len(held)} nets held with {shapes} shapes, {len(kept)} nets to route")


def splice(args):
    head, order, nets, tail = read_sections(args.patch)
    _, _, routed, _ = read_sections(args.routed)
    changed = read_changed(args.changed)
    unrouted = [name for name in changed if "+ ROUTED" not in routed.get(name, "")]
    single = [name for name in unrouted if nets[name].count("(") - nets[name].count("( PIN") < 2]
    if set(unrouted) - set(single):
        sys.exit(f"held_nets: the router left {' '.join(sorted(set(unrouted) - set(single)))} unrouted")
    for name in changed:
        if "+ ROUTED" in nets[name]:
            sys.exit(f"held_nets: {name} still has its old routing in {args.patch}")
        nets[name] = routed[name]
    with open(args.final, "w") as out:
        out.write(head + f"NETS {len(order)} ;\n" + "".join(nets[name] for name in order) + "END NETS\n" + tail)
    print(f"held_nets: {len(changed) - len(single)} routed nets spliced into {args.final}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("scratch")
    command.add_argument("patch")
    command.add_argument("changed")
    command.add_argument("scratch")
    command.add_argument("--lef", required=True)
    command.set_defaults(run=scratch)
    command = commands.add_parser("splice")
    command.add_argument("patch")
    command.add_argument("routed")
    command.add_argument("changed")
    command.add_argument("final")
    command.set_defaults(run=splice)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()

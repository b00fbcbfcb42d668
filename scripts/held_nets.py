#!/usr/bin/env python3
"""Routing of a metal-only change with every other net held in place.

The router moves neighbours of the nets that it routes, so the nets that a
change leaves alone are given to it as special nets, whose shapes it never
touches. A special net has no routing rule, so the shapes of a net with a
non-default rule are widened by the rule's extra spacing, and the router
keeps the rule's distance from them.

  held_nets.py scratch PATCH.def CHANGED.txt SCRATCH.def --lef TECH.lef
      every routed net not named in CHANGED.txt becomes a special net whose
      wires and vias are kept shape for shape; the changed nets stay
      regular and unrouted
  held_nets.py splice PATCH.def ROUTED.def CHANGED.txt FINAL.def
      the changed nets' routes from ROUTED.def go into PATCH.def, which
      keeps every other net's wiring as it was
  held_nets.py violations DRC.rpt CHANGED.txt
      fails on a violation of the router's last pass that involves a changed
      net; the widened shapes of held nets clash among themselves, which
      says nothing about the routes
  held_nets.py spacing FINAL.def CHANGED.txt --lef TECH.lef
      fails where a changed net comes closer to a net with a non-default
      rule than the rule's spacing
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


def layer_spacings(tech_lef):
    spacings = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["SPACING"] and len(words) == 3 and layer and layer not in spacings:
            spacings[layer] = round(float(words[1]) * 1000)
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return spacings


def via_metals(tech_lef, head):
    """Metal rectangles of every via, from the technology LEF and the DEF's VIAS."""
    vias = {}
    name = layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["VIA"] and len(words) >= 2:
            name, layer = words[1], None
            vias[name] = []
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and layer and layer.startswith("M") and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
            vias[name].append((layer, x1, y1, x2, y2))
        elif name and words[:2] == ["END", name]:
            name = None
    block = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", head, re.M | re.S)
    if block:
        for via in re.finditer(r"- (\S+)(.*?);", block.group(1), re.S):
            vias[via.group(1)] = [(layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in re.findall(
                r"\+ RECT (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", via.group(2))]
    return vias


def nondefault_spacings(head):
    rules = {}
    block = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", head, re.M | re.S)
    if not block:
        return rules
    for rule in re.finditer(r"- (\S+)(.*?);", block.group(1), re.S):
        rules[rule.group(1)] = {layer: int(spacing) for layer, spacing in
                                re.findall(r"\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", rule.group(2))}
    return rules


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


def special_entry(entry, widths, rules, extra, via_shapes):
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
    grown = {}
    if rule_name:
        grown = extra[rule_name.group(1)]
        rects = rects + [(layer, x + x1, y + y1, x + x2, y + y2)
                         for _, (x, y), via in vias for layer, x1, y1, x2, y2 in via_shapes[via]]
    for layer, x1, y1, x2, y2 in rects:
        margin = grown.get(layer, 0)
        lines.append(f"      + ROUTED + RECT {layer} ( {x1 - margin} {y1 - margin} ) ( {x2 + margin} {y2 + margin} )")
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
    spacings = layer_spacings(args.lef)
    extra = {name: {layer: 0 if args.plain else max(0, spacing - spacings.get(layer, spacing))
                    for layer, spacing in rule.items()}
             for name, rule in nondefault_spacings(head).items()}
    via_shapes = via_metals(args.lef, head)

    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", head, re.M | re.S)
    held = []
    shapes = 0
    for name in order:
        if name in changed:
            continue
        entry, count = special_entry(nets[name], widths, rules, extra, via_shapes)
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


def violations(args):
    changed = set(read_changed(args.changed))
    try:
        text = open(args.report).read()
    except OSError as error:
        sys.exit(f"held_nets: {args.report}: {error.strerror}")
    blocks = [block for block in re.split(r"(?m)^(?=violation type:)", text) if block.strip()]
    unread = [block for block in blocks if not re.search(r"srcs:", block)]
    ours = [block for block in blocks if set(re.findall(r"net:(\S+)", block)) & changed]
    for block in ours[:6]:
        print("      " + " | ".join(line.strip() for line in block.strip().splitlines()))
    status = "FAIL" if ours or unread else "pass"
    print(f"{status}  no violation on the {len(changed)} changed nets: {len(ours)} of {len(blocks)} involve them"
          + (f", {len(unread)} unread" if unread else ""))
    return 1 if status == "FAIL" else 0


def spacing(args):
    head, order, nets, _ = read_sections(args.final)
    changed = set(read_changed(args.changed))
    widths = {layer: round(width * 1000) for layer, width in layer_widths(args.lef).items()}
    rules = nondefault_widths(head)
    rule_spacings = nondefault_spacings(head)
    via_shapes = via_metals(args.lef, head)

    def metal(name, rule):
        rects, vias = wire_shapes(nets[name], widths, rule)
        return rects + [(layer, x + x1, y + y1, x + x2, y + y2)
                        for _, (x, y), via in vias for layer, x1, y1, x2, y2 in via_shapes[via]]

    # Shapes of the rule's nets in buckets of 2 um
    bucket = 2000
    held = {}
    ruled = 0
    for name in order:
        rule_name = re.search(r"\+ NONDEFAULTRULE (\S+)", nets[name].split("+ ROUTED")[0])
        if not rule_name or name in changed:
            continue
        ruled += 1
        for layer, x1, y1, x2, y2 in metal(name, rules[rule_name.group(1)]):
            distance = rule_spacings[rule_name.group(1)].get(layer, 0)
            for bx in range((x1 - distance) // bucket, (x2 + distance) // bucket + 1):
                for by in range((y1 - distance) // bucket, (y2 + distance) // bucket + 1):
                    held.setdefault((layer, bx, by), []).append((name, distance, x1, y1, x2, y2))
    nearest = {}
    checked = 0
    for name in sorted(changed):
        for layer, x1, y1, x2, y2 in metal(name, None):
            checked += 1
            for bx in range(x1 // bucket, x2 // bucket + 1):
                for by in range(y1 // bucket, y2 // bucket + 1):
                    for other, distance, ox1, oy1, ox2, oy2 in held.get((layer, bx, by), []):
                        gap_x = max(ox1 - x2, x1 - ox2, 0)
                        gap_y = max(oy1 - y2, y1 - oy2, 0)
                        gap = (gap_x ** 2 + gap_y ** 2) ** 0.5
                        key = (name, other, layer)
                        if gap < distance and gap < nearest.get(key, (distance, 0))[0]:
                            nearest[key] = (gap, distance)
    close = [f"{name} {gap:.0f} from {other} on {layer} (rule {distance})"
             for (name, other, layer), (gap, distance) in sorted(nearest.items())]
    status = "FAIL" if close or not ruled or not checked else "pass"
    print(f"{status}  {len(changed)} changed nets ({checked} shapes) at least the rule's spacing from "
          f"{ruled} nets with a non-default rule" + (": " + ", ".join(close[:6]) if close else ""))
    if len(close) > 6:
        print(f"      and {len(close) - 6} more")
    return 1 if status == "FAIL" else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("scratch")
    command.add_argument("patch")
    command.add_argument("changed")
    command.add_argument("scratch")
    command.add_argument("--lef", required=True)
    command.add_argument("--plain", action="store_true", help="keep the rule's shapes at their own size")
    command.set_defaults(run=scratch)
    command = commands.add_parser("splice")
    command.add_argument("patch")
    command.add_argument("routed")
    command.add_argument("changed")
    command.add_argument("final")
    command.set_defaults(run=splice)
    command = commands.add_parser("violations")
    command.add_argument("report")
    command.add_argument("changed")
    command.set_defaults(run=violations)
    command = commands.add_parser("spacing")
    command.add_argument("final")
    command.add_argument("changed")
    command.add_argument("--lef", required=True)
    command.set_defaults(run=spacing)
    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()

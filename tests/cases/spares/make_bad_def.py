#!/usr/bin/env python3
"""Write a copy of a DEF with one planted spare-cell fault."""

import argparse
import re
import sys


def nets_start(text):
    match = re.search(r"^NETS \d+ ;", text, re.M)
    if not match:
        sys.exit("no NETS section")
    return match.end()


def components_span(text):
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = text.find("\nEND COMPONENTS", start.end()) if start else -1
    if end < 0:
        sys.exit("no COMPONENTS section")
    return start.end(), end


def component(text, name):
    start, end = components_span(text)
    match = re.compile(r"\n\s*- %s (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)[^;]*;"
                       % re.escape(name)).search(text, start, end)
    if not match:
        sys.exit("no placed instance %s" % name)
    return match


def connection(text, instance, pin):
    return re.compile(r" ?\(\s*%s\s+%s\s*\)" % (re.escape(instance), re.escape(pin))).search(text, nets_start(text))


def net_holding(text, position):
    """Name of the net whose statement holds a position of the text."""
    return re.compile(r"- (\S+)").search(text, text.rfind(";", 0, position)).group(1)


def function_net(text):
    """First signal net in the DEF with two or more pins, none of them a port, a spare or a clock pin."""
    for match in re.compile(r"\n\s*- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))+)\s*(\+ USE (\w+))?", re.S).finditer(
            text, nets_start(text)):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        if (len(pins) >= 2 and match.group(4) in (None, "SIGNAL")
                and not any(i == "PIN" or i.startswith("spare_") or p == "CLK" for i, p in pins)):
            return match.group(1)
    sys.exit("no function net")


def add_pin(text, net, instance, pin):
    match = re.compile(r"\n\s*- %s(?=\s)" % re.escape(net)).search(text, nets_start(text))
    if not match:
        sys.exit("no net %s" % net)
    return text[:match.end()] + " ( %s %s )" % (instance, pin) + text[match.end():]


def move_input(text, instance, pin, net):
    found = connection(text, instance, pin)
    if not found:
        sys.exit("%s/%s is on no net" % (instance, pin))
    old = net_holding(text, found.start())
    text = text[:found.start()] + text[found.end():]
    net = net or function_net(text)
    print("%s/%s moved from %s to %s" % (instance, pin, old, net))
    return add_pin(text, net, instance, pin)


def join_output(text, instance, pin, net):
    if connection(text, instance, pin):
        sys.exit("%s/%s is already on a net" % (instance, pin))
    net = net or function_net(text)
    print("%s/%s joined to %s" % (instance, pin, net))
    return add_pin(text, net, instance, pin)


def recount(text, section, change):
    return re.sub(r"^%s (\d+) ;" % section, lambda m: "%s %d ;" % (section, int(m.group(1)) + change),
                  text, count=1, flags=re.M)


def remove_central_group(text):
    """Take out the spare group nearest the centre of the rows."""
    rows = [(int(x), int(y), int(n) * int(step)) for x, y, n, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    centre = ((min(r[0] for r in rows) + max(r[0] + r[2] for r in rows)) / 2,
              (min(r[1] for r in rows) + max(r[1] for r in rows)) / 2)
    start, end = components_span(text)
    origins = {}
    for group, x, y in re.findall(r"\n\s*- spare_(\d{3})_\w+ \S+[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                  text[start:end]):
        origins.setdefault(group, []).append((int(x), int(y)))

    def distance(group):
        xs = [p[0] for p in origins[group]]
        ys = [p[1] for p in origins[group]]
        return abs((min(xs) + max(xs)) / 2 - centre[0]) + abs((min(ys) + max(ys)) / 2 - centre[1])
    group = min(origins, key=distance)

    members = re.compile(r"\n\s*- spare_%s_\w+ [^;]*;" % group)
    head, body = text[:start], text[start:end]
    body, removed = members.subn("", body)
    text = recount(head, "COMPONENTS", -removed) + body + text[end:]
    split = nets_start(text)
    nets, dropped = re.subn(r"\n\s*- spare_%s_(?:hi|lo)\s[^;]*;" % group, "", text[split:])
    nets = re.sub(r" ?\(\s*spare_%s_\w+\s+\S+\s*\)" % group, "", nets)
    print("group %s removed: %d cells, %d nets" % (group, removed, dropped))
    return recount(text[:split], "NETS", -dropped) + nets


def leave_placed(text, instance):
    match = component(text, instance)
    statement = match.group(0).replace("+ FIXED", "+ PLACED", 1)
    return text[:match.start()] + statement + text[match.end():]


def move_to(text, instance, x, y, orient):
    match = component(text, instance)
    statement = re.sub(r"\( -?\d+ -?\d+ \) \S+", "( %d %d ) %s" % (x, y, orient), match.group(0), count=1)
    print("%s moved to (%d, %d) %s" % (instance, x, y, orient))
    return text[:match.start()] + statement + text[match.end():]


def rows_of(text):
    return [(int(x), int(y), o, int(step)) for x, y, o, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO \d+ BY 1 STEP (\d+) 0", text, re.M)]


def on_grid(text, x, y):
    """A site-grid x at or left of x, and the lowest row at or above y with its orientation."""
    rows = sorted((r for r in rows_of(text) if r[1] >= y), key=lambda r: r[1])
    row = rows[0]
    return row[0] + (x - row[0]) // row[3] * row[3], row[1], row[2]


def block_width(lef, master):
    match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY" % re.escape(master), open(lef).read(), re.S)
    if not match:
        sys.exit("no MACRO %s in %s" % (master, lef))
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--input-on-net", nargs=2, metavar=("INSTANCE", "PIN"),
                       help="a spare input moved off its tie onto a function net")
    fault.add_argument("--output-on-net", nargs=2, metavar=("INSTANCE", "PIN"),
                       help="a spare output joined to a function net")
    fault.add_argument("--remove-central-group", action="store_true",
                       help="the group nearest the core's centre taken out with its tie nets")
    fault.add_argument("--placed", metavar="INSTANCE", help="a spare left PLACED")
    fault.add_argument("--off-row", metavar="INSTANCE", help="a spare moved up half a row")
    fault.add_argument("--outside-core", metavar="INSTANCE", help="a spare moved to the die's corner")
    fault.add_argument("--into-halo", nargs=2, metavar=("INSTANCE", "BLOCK"),
                       help="a spare 1 um west of a block, inside its halo")
    fault.add_argument("--into-channel", nargs=3, metavar=("INSTANCE", "WEST", "EAST"),
                       help="a spare in the middle of the channel between two partitions")
    fault.add_argument("--rename", nargs=2, metavar=("INSTANCE", "NAME"), help="a spare renamed, such as to an unknown kind")
    fault.add_argument("--clock-open", metavar="INSTANCE", help="a spare flop's clock pin left open")
    fault.add_argument("--clock-on-tie", metavar="INSTANCE", help="a spare flop's clock pin on its group's low tie")
    fault.add_argument("--truncate", action="store_true", help="the file cut off inside NETS")
    parser.add_argument("--net", help="function net for --input-on-net and --output-on-net")
    parser.add_argument("--lef", help="LEF of the partitions for --into-channel")
    args = parser.parse_args()

    text = open(args.source).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if args.input_on_net:
        text = move_input(text, *args.input_on_net, args.net)
    elif args.output_on_net:
        text = join_output(text, *args.output_on_net, args.net)
    elif args.remove_central_group:
        text = remove_central_group(text)
    elif args.placed:
        text = leave_placed(text, args.placed)
    elif args.off_row:
        match = component(text, args.off_row)
        row_height = sorted({r[1] for r in rows_of(text)})
        text = move_to(text, args.off_row, int(match.group(2)),
                       int(match.group(3)) + (row_height[1] - row_height[0]) // 2, match.group(4))
    elif args.outside_core:
        match = component(text, args.outside_core)
        corner = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \)", text)
        text = move_to(text, args.outside_core, int(corner.group(1)), int(corner.group(2)), match.group(4))
    elif args.into_halo:
        block = component(text, args.into_halo[1])
        x, y, orient = on_grid(text, int(block.group(2)) - dbu, int(block.group(3)) + 2 * dbu)
        text = move_to(text, args.into_halo[0], x, y, orient)
    elif args.into_channel:
        if not args.lef:
            sys.exit("--into-channel needs the partitions' --lef")
        west = component(text, args.into_channel[1])
        east = component(text, args.into_channel[2])
        width = round(block_width(args.lef, west.group(1)) * dbu)
        middle = (int(west.group(2)) + width + int(east.group(2))) // 2
        x, y, orient = on_grid(text, middle, int(west.group(3)) + 10 * dbu)
        text = move_to(text, args.into_channel[0], x, y, orient)
    elif args.rename:
        old, new = args.rename
        component(text, old)
        text = re.sub(r"(- |\(\s*)%s(?=\s)" % re.escape(old), lambda m: m.group(1) + new, text)
    elif args.clock_open:
        found = connection(text, args.clock_open, "CLK")
        if found:
            text = text[:found.start()] + text[found.end():]
        print("%s/CLK %s" % (args.clock_open, "taken off its net" if found else "was already open"))
    elif args.clock_on_tie:
        found = connection(text, args.clock_on_tie, "CLK")
        if found:
            text = text[:found.start()] + text[found.end():]
        tie = re.sub(r"_flop$", "_lo", args.clock_on_tie)
        print("%s/CLK moved to %s" % (args.clock_on_tie, tie))
        text = add_pin(text, tie, args.clock_on_tie, "CLK")
    else:
        start = nets_start(text)
        text = text[:start + (len(text) - start) // 2]
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold a level's spare-cell groups to the plan: count, spread, ties, clocks and placement."""

import argparse
import os
import re
import sys

from check_floorplan import Report

# Members of a group: name suffix, kind, cell and the tie that its inputs take
MEMBERS = {
    "nand20": ("nand2", "NAND2x1_ASAP7_75t_L", "hi"),
    "nand21": ("nand2", "NAND2x1_ASAP7_75t_L", "hi"),
    "and2": ("and2", "AND2x2_ASAP7_75t_L", "hi"),
    "aoi22": ("aoi22", "AOI22x1_ASAP7_75t_L", "hi"),
    "oai21": ("oai21", "OAI21x1_ASAP7_75t_L", "hi"),
    "tiehi": ("tiehi", "TIEHIx1_ASAP7_75t_L", None),
    "tielo": ("tielo", "TIELOx1_ASAP7_75t_L", None),
    "nor20": ("nor2", "NOR2x1_ASAP7_75t_L", "lo"),
    "nor21": ("nor2", "NOR2x1_ASAP7_75t_L", "lo"),
    "or2": ("or2", "OR2x2_ASAP7_75t_L", "lo"),
    "xor2": ("xor2", "XOR2x1_ASAP7_75t_L", "lo"),
    "inv0": ("inv", "INVx2_ASAP7_75t_L", "lo"),
    "inv1": ("inv", "INVx2_ASAP7_75t_L", "lo"),
    "buf": ("buf", "BUFx2_ASAP7_75t_L", "lo"),
    "bufl": ("bufl", "BUFx4f_ASAP7_75t_L", "lo"),
    "flop": ("flop", "SDFHx1_ASAP7_75t_L", "lo"),
}
TIES = {"hi": "tiehi", "lo": "tielo"}
KINDS = list(dict.fromkeys(kind for kind, _, _ in MEMBERS.values()))
PER_GROUP = {kind: sum(1 for k, _, _ in MEMBERS.values() if k == kind) for kind in KINDS}

SPARE = re.compile(r"^spare_(\d{3})_(\w+)$")
GROUP_BOX = (12.0, 3.0)
# A flop's clock pin joins the tree, or its group's low tie as one more load
MAX_TIE_FANOUT = {"tree": 15, "tie": 16}
CLOCK_EXEMPT = {"tree": {"flop": {"CLK"}}, "tie": {}}
ROTATED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def listing(items, limit=6):
    items = list(items)
    text = ", ".join(items[:limit])
    if len(items) > limit:
        text += " and %d more" % (len(items) - limit)
    return text


def read_lefs(paths):
    """Class, size and pins of every macro, and the size of every site."""
    masters = {}
    sites = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError("%s: %s" % (path, error.strerror))
        name = None
        site = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites.setdefault(site, (float(words[1]), float(words[3])))
            elif site and words[:2] == ["END", site]:
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and pin is None and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and pin is None and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return masters, sites


def read_used(path):
    """Spares that a change has joined to the logic, from its committed list."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError("%s: %s" % (path, error.strerror))
    if not lines or lines[0].split("\t")[:3] != ["instance", "cell", "use"]:
        raise InputError("%s: no header instance, cell, use" % path)
    used = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not all(fields):
            raise InputError("%s line %d: %r" % (path, number, line))
        used[fields[0]] = (fields[1], fields[2])
    return used


def unescape(name):
    return name.replace("\\", "")


def section(text, name, required=True):
    """Statements of one DEF section, held to the count in its header."""
    header = re.search(r"^%s (\d+) ;" % name, text, re.M)
    if not header:
        if required:
            raise InputError("no %s section" % name)
        return []
    end = text.find("\nEND %s" % name, header.end())
    if end < 0:
        raise InputError("%s section has no end" % name)
    statements = [s.strip() for s in text[header.end():end].split(";")]
    statements = [s for s in statements if s.startswith("-")]
    if len(statements) != int(header.group(1)):
        raise InputError("%s section declares %s statements and holds %d"
                         % (name, header.group(1), len(statements)))
    return statements


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError("%s: %s" % (path, error.strerror))
    try:
        return parse_def(text)
    except InputError as error:
        raise InputError("%s: %s" % (path, error))


def parse_def(text):
    design = {}
    match = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not (match and units and die):
        raise InputError("no DESIGN, UNITS or DIEAREA line")
    design["name"] = match.group(1)
    dbu = int(units.group(1))
    design["dbu"] = dbu
    design["die"] = tuple(int(v) / dbu for v in die.groups())

    design["rows"] = []
    for site, x, y, orient, count, step in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        design["rows"].append({"site": site, "x": int(x) / dbu, "y": int(y) / dbu, "orient": orient,
                               "count": int(count), "step": int(step) / dbu})
    if not design["rows"]:
        raise InputError("no single-height ROW lines")

    design["components"] = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", statement)
        entry = {"master": words[2], "status": place.group(1) if place else None,
                 "at": None, "orient": None}
        if place and place.group(2) is not None:
            entry["at"] = (int(place.group(2)) / dbu, int(place.group(3)) / dbu)
            entry["orient"] = place.group(4)
        design["components"][unescape(words[1])] = entry

    section(text, "PINS", required=False)

    design["nets"] = {}
    for statement in section(text, "NETS"):
        # Connections come before the first option, since routed points
        # read like connections too
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = unescape(head.split()[1])
        design["nets"][name] = [(unescape(i), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return design


def outline(component, master):
    width, height = master["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["at"]
    return x, y, x + width, y + height


def kind_of(component, master):
    """block, tap, fill or cell, from the cell's LEF class and name."""
    klass = master["class"]
    name = component["master"]
    if klass.startswith("BLOCK"):
        return "block"
    if klass == "CORE WELLTAP" or klass.startswith("ENDCAP") or name.startswith("TAPCELL"):
        return "tap"
    if klass == "CORE SPACER" or name.startswith(("FILLER", "DECAP")):
        return "fill"
    return "cell"


def overlaps(a, b):
    eps = 1e-4
    return a[0] < b[2] - eps and b[0] < a[2] - eps and a[1] < b[3] - eps and b[1] < a[3] - eps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, memory and partition LEFs")
    parser.add_argument("--groups", type=int, required=True, help="complete groups that the plan gives the level")
    parser.add_argument("--distance", type=float, required=True,
                        help="largest x plus y distance in um from a cell to a group's centre")
    parser.add_argument("--halo", type=float, nargs=2, default=[2.0, 1.0], metavar=("X", "Y"),
                        help="keep-out around every block in um")
    parser.add_argument("--flop-clock", choices=["tree", "tie"], required=True,
                        help="spare flops' clock pins on the clock tree, or tied low")
    parser.add_argument("--partition", default="txeq_lane",
                        help="master of the partitions whose channels stay free")
    parser.add_argument("--used", help="list of the spares that a change uses (instance, cell, use)")
    parser.add_argument("--aim", type=float,
                        help="largest distance in um from a cell to a group that no change has touched")
    args = parser.parse_args()

    report = Report()
    missing = [p for p in [args.def_file] + args.lef + ([args.used] if args.used else []) if not os.path.isfile(p)]
    if missing:
        report.check(False, "inputs readable: %s missing" % listing(missing))
        return 1
    try:
        masters, sites = read_lefs(args.lef)
        design = read_def(args.def_file)
        used = read_used(args.used) if args.used else {}
    except InputError as error:
        report.check(False, "inputs readable: %s" % error)
        return 1
    level = design["name"]
    components = design["components"]
    nets = design["nets"]

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    report.check(not unknown, "every cell has a LEF%s" % (": " + listing(unknown) if unknown else ""))
    if unknown:
        print("%s: %d passed, %d failed" % (level, report.passed, len(report.failures)))
        return 1

    # Spares by group, and the rest by kind
    spares = {}
    groups = {}
    strange = []
    kinds = {}
    for name, component in components.items():
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match or match.group(2) not in MEMBERS:
                strange.append(name)
                continue
            spares[name] = (match.group(1), match.group(2))
            groups.setdefault(match.group(1), {})[match.group(2)] = name
        else:
            kinds[name] = kind_of(component, masters[component["master"]])
    report.check(not strange, "every spare named spare_NNN_KIND with a known kind%s"
                 % (": " + listing(sorted(strange)) if strange else ""))

    # Spares of the used list: each one a spare of the listed cell
    if args.used:
        wrong_use = ["%s is no spare" % n for n in sorted(used) if n not in spares]
        wrong_use += ["%s is %s, listed as %s" % (n, components[n]["master"], cell)
                      for n, (cell, _) in sorted(used.items()) if n in spares and components[n]["master"] != cell]
        report.check(not wrong_use, "%d used spares listed in %s%s" % (
            len(used), args.used, ": " + listing(wrong_use, 4) if wrong_use else ""))
    used_groups = sorted({spares[n][0] for n in used if n in spares})

    counts = {kind: 0 for kind in KINDS}
    for group, member in spares.values():
        counts[MEMBERS[member][0]] += 1
    wrong = [k for k in KINDS if counts[k] != args.groups * PER_GROUP[k]]
    report.check(not wrong, "spares by kind for %d groups: %s" % (
        args.groups, ", ".join("%s %d%s" % (k, counts[k], "" if k not in wrong else " (plan %d)"
                                            % (args.groups * PER_GROUP[k])) for k in KINDS)))

    # Complete groups
    complete = {}
    broken = []
    for group, members in sorted(groups.items()):
        lacking = [m for m in MEMBERS if m not in members]
        miscast = ["%s is %s" % (members[m], components[members[m]]["master"])
                   for m in members if components[members[m]]["master"] != MEMBERS[m][1]]
        if lacking or miscast or any(components[n]["at"] is None for n in members.values()):
            broken.append("group %s: %s" % (group, "; ".join(
                (["lacks " + " ".join(lacking)] if lacking else []) + miscast
                + (["unplaced"] if any(components[n]["at"] is None for n in members.values()) else []))))
            continue
        boxes = [outline(components[n], masters[components[n]["master"]]) for n in members.values()]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        if box[2] - box[0] > GROUP_BOX[0] + 1e-4 or box[3] - box[1] > GROUP_BOX[1] + 1e-4:
            broken.append("group %s spans %.2f x %.2f um" % (group, box[2] - box[0], box[3] - box[1]))
            continue
        complete[group] = box
    report.check(len(complete) == args.groups and not broken,
                 "%d complete groups within %.0f x %.0f um, plan %d%s" % (
                     len(complete), GROUP_BOX[0], GROUP_BOX[1], args.groups,
                     ": " + listing(broken, 4) if broken else ""))

    # Distance from every function cell to the nearest complete group
    centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in complete.values()]
    worst = (-1.0, None)
    far = 0
    cells = [n for n, k in kinds.items() if k == "cell"]
    homeless = [n for n in cells if components[n]["at"] is None]
    for name in cells:
        if components[name]["at"] is None or not centres:
            continue
        x1, y1, x2, y2 = outline(components[name], masters[components[name]["master"]])
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if distance > args.distance:
            far += 1
        if distance > worst[0]:
            worst = (distance, name)
    if args.used:
        untouched = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for g, b in complete.items() if g not in used_groups]
        aim = args.aim if args.aim is not None else args.distance
        farthest = (-1.0, None)
        for name in cells:
            if components[name]["at"] is None or not untouched:
                continue
            x1, y1, x2, y2 = outline(components[name], masters[components[name]["master"]])
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in untouched)
            if distance > farthest[0]:
                farthest = (distance, name)
        # A figure for the next change, since the used groups keep most of their cells
        print("note  with the %d used groups left out, the farthest function cell is %.2f um from a group "
              "(%s), %s the aim of %.1f um" % (len(complete) - len(untouched), farthest[0], farthest[1],
                                             "within" if farthest[0] <= aim else "beyond", aim))
    if not centres:
        report.check(False, "every function cell within %.1f um of a complete group: no complete group"
                     % args.distance)
    else:
        report.check(far == 0 and not homeless,
                     "every function cell within %.1f um of a complete group: worst %.2f um at %s%s%s" % (
                         args.distance, worst[0], worst[1],
                         ", %d cells beyond" % far if far else "",
                         ", %d cells unplaced" % len(homeless) if homeless else ""))

    # Pins of every instance, and the direction of each
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        component = components.get(instance)
        if component is None or component["master"] not in masters:
            return ""
        return masters[component["master"]]["pins"].get(pin, {}).get("direction", "")

    # Ties: inputs on their own group's tie net, and nothing else on it
    tie_net = {}
    for group, members in groups.items():
        for tie, member in TIES.items():
            if member in members:
                tie_output = [p for p, d in masters[components[members[member]]["master"]]["pins"].items()
                              if d["direction"] == "OUTPUT"]
                tie_net[(group, tie)] = pin_net.get((members[member], tie_output[0])) if tie_output else None
    loose = []
    for name, (group, member) in sorted(spares.items()):
        tie = MEMBERS[member][2]
        if tie is None or name in used:
            continue
        expected = tie_net.get((group, tie))
        for pin, entry in sorted(masters[components[name]["master"]]["pins"].items()):
            if entry["direction"] != "INPUT" or pin in CLOCK_EXEMPT[args.flop_clock].get(MEMBERS[member][0], ()):
                continue
            net = pin_net.get((name, pin))
            if expected is None or net != expected:
                loose.append("%s/%s on %s" % (name, pin, net or "no net"))
    report.check(not loose, "spare inputs on their own group's tie net%s"
                 % (": " + listing(loose, 4) if loose else ""))

    foreign = []
    fanouts = {}
    for (group, tie), net in sorted(tie_net.items()):
        tie_cell = groups[group][TIES[tie]]
        if net is None:
            foreign.append("%s drives no net" % tie_cell)
            continue
        if net != "spare_%s_%s" % (group, tie):
            foreign.append("%s drives %s" % (tie_cell, net))
        loads = [(i, p) for i, p in nets[net] if i != tie_cell]
        fanouts.setdefault((TIES[tie], len(loads)), []).append(tie_cell)
        for instance, pin in loads:
            owner = spares.get(instance)
            if tie_cell in used and direction(instance, pin) == "INPUT":
                continue
            if (owner is None or owner[0] != group or MEMBERS[owner[1]][2] != tie
                    or direction(instance, pin) != "INPUT"):
                foreign.append("%s/%s on %s" % (instance, pin, net))
    report.check(not foreign, "tie nets carry only their own group's inputs%s"
                 % (": " + listing(foreign, 4) if foreign else ""))
    heavy = [fanout for _, fanout in fanouts if fanout > MAX_TIE_FANOUT[args.flop_clock]]
    report.check(not heavy and bool(fanouts), "tie fanout at most %d: %s" % (MAX_TIE_FANOUT[args.flop_clock], ", ".join(
        "%s %d (%d cells)" % (member, fanout, len(ties)) for (member, fanout), ties in sorted(fanouts.items()))))

    # Outputs left open, and those of the used spares in use
    joined = []
    idle = []
    for name, (group, member) in sorted(spares.items()):
        if name in used:
            output = [p for p, e in masters[components[name]["master"]]["pins"].items() if e["direction"] == "OUTPUT"]
            net = pin_net.get((name, output[0])) if output else None
            if net is None or len(nets[net]) < 2 or (MEMBERS[member][2] is None and not any(
                    spares.get(i, (None, None))[0] != group for i, _ in nets[net] if i != name)):
                idle.append(name)
            continue
        if MEMBERS[member][2] is None:
            continue
        for pin, entry in sorted(masters[components[name]["master"]]["pins"].items()):
            net = pin_net.get((name, pin))
            if entry["direction"] == "OUTPUT" and net is not None and len(nets[net]) > 1:
                joined.append("%s/%s on %s" % (name, pin, net))
    report.check(not joined, "spare outputs open%s" % (": " + listing(joined, 4) if joined else ""))
    if args.used:
        report.check(not idle, "used spares drive logic%s" % (": " + listing(idle, 4) if idle else ""))

    # Clocks of the spare flops
    def on_clock(net):
        if net is None:
            return False
        drivers = [(i, p) for i, p in nets[net] if direction(i, p) == "OUTPUT"]
        if any(i in spares or masters[components[i]["master"]]["class"].startswith("CORE TIE")
               for i, _ in drivers):
            return False
        registers = [i for i, p in nets[net] if kinds.get(i) == "cell"
                     and masters[components[i]["master"]]["pins"].get(p, {}).get("use") == "CLOCK"]
        buffered = [i for i, _ in drivers if kinds.get(i) == "cell"
                    and components[i]["master"].startswith(("BUF", "CLKBUF", "INV", "HB"))]
        return bool(registers or buffered)

    clock_nets = {}
    unclocked = []
    for name, (group, member) in sorted(spares.items()):
        if member != "flop" or name in used:
            continue
        net = pin_net.get((name, "CLK"))
        if args.flop_clock == "tie":
            if net == "spare_%s_lo" % group:
                clock_nets[net] = 1
            else:
                unclocked.append("%s on %s" % (name, net or "no net"))
            continue
        if on_clock(net):
            clock_nets[net] = clock_nets.get(net, 0) + 1
        else:
            unclocked.append("%s on %s" % (name, net or "no net"))
    found = []
    if clock_nets:
        found.append("%d on %d nets (%s)" % (sum(clock_nets.values()), len(clock_nets), listing(
            ("%s %d" % item for item in sorted(clock_nets.items())), 4)))
    if unclocked:
        found.append("%d not: %s" % (len(unclocked), listing(unclocked, 4)))
    if args.flop_clock == "tie":
        report.check(not unclocked and bool(clock_nets), "spare flops' clock pins on their group's low tie: %d%s"
                     % (len(clock_nets), ", %d not: %s" % (len(unclocked), listing(unclocked, 4)) if unclocked else ""))
    else:
        report.check(not unclocked and bool(clock_nets), "spare flops on clock nets: " + (", ".join(found) or "none"))

    # Fixed
    loose_status = ["%s %s" % (n, components[n]["status"] or "unplaced") for n in sorted(spares)
                    if components[n]["status"] != "FIXED"]
    report.check(not loose_status, "every spare FIXED%s" % (": " + listing(loose_status) if loose_status else ""))

    # Rows and the core
    rows = design["rows"]
    row_boxes = []
    for row in rows:
        height = sites.get(row["site"], (0.0, 0.0))[1]
        if height <= 0:
            report.check(False, "rows on known sites: %s has no LEF" % row["site"])
            print("%s: %d passed, %d failed" % (level, report.passed, len(report.failures)))
            return 1
        row_boxes.append((row, (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + height)))
    core = (min(b[0] for _, b in row_boxes), min(b[1] for _, b in row_boxes),
            max(b[2] for _, b in row_boxes), max(b[3] for _, b in row_boxes))
    flip = {"N": ("N", "FN"), "FS": ("FS", "S"), "S": ("S", "FS"), "FN": ("FN", "N")}
    by_y = {}
    for row, box in row_boxes:
        by_y.setdefault(round(row["y"], 4), []).append((row, box))

    outside = []
    off_row = []
    for name in sorted(spares):
        component = components[name]
        if component["at"] is None:
            continue
        box = outline(component, masters[component["master"]])
        if not (core[0] - 1e-4 <= box[0] and core[1] - 1e-4 <= box[1]
                and box[2] <= core[2] + 1e-4 and box[3] <= core[3] + 1e-4):
            outside.append(name)
            continue
        fits = False
        for row, row_box in by_y.get(round(box[1], 4), []):
            steps = (box[0] - row["x"]) / row["step"]
            if (row_box[0] - 1e-4 <= box[0] and box[2] <= row_box[2] + 1e-4
                    and abs(steps - round(steps)) < 1e-3 and component["orient"] in flip.get(row["orient"], ())
                    and box[3] <= row_box[3] + 1e-4):
                fits = True
                break
        if not fits:
            off_row.append("%s at (%.3f, %.3f) %s" % (name, box[0], box[1], component["orient"]))
    report.check(not outside, "spares inside the core (%.3f, %.3f) to (%.3f, %.3f)%s"
                 % (core + ((": " + listing(outside)) if outside else "",)))
    report.check(not off_row, "spares on rows, on the site grid and in the row's orientation%s"
                 % (": " + listing(off_row, 4) if off_row else ""))

    # Blocks, their halos and the channels between partitions
    blocks = {n: outline(components[n], masters[components[n]["master"]])
              for n, k in kinds.items() if k == "block" and components[n]["at"] is not None}
    if blocks:
        halo_x, halo_y = args.halo
        halos = {n: (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for n, b in blocks.items()}
        partitions = sorted((b for n, b in blocks.items() if components[n]["master"] == args.partition),
                            key=lambda b: b[0])
        channels = []
        for left, right in zip(partitions, partitions[1:]):
            low, high = max(left[1], right[1]), min(left[3], right[3])
            if right[0] > left[2] and high > low:
                channels.append((left[2], low, right[0], high))
        in_halo = []
        in_channel = []
        for name in sorted(spares):
            if components[name]["at"] is None:
                continue
            box = outline(components[name], masters[components[name]["master"]])
            hit = [n for n, h in sorted(halos.items()) if overlaps(box, h)]
            if hit:
                in_halo.append("%s by %s" % (name, hit[0]))
            if any(overlaps(box, c) for c in channels):
                in_channel.append(name)
        report.check(not in_halo, "spares clear of %d blocks grown by %.1f x %.1f um%s"
                     % (len(blocks), halo_x, halo_y, ": " + listing(in_halo, 4) if in_halo else ""))
        report.check(bool(partitions) and not in_channel, "spares clear of the %d channels between %d %s partitions%s"
                     % (len(channels), len(partitions), args.partition,
                        ": " + listing(in_channel) if in_channel else ""))

    # Areas
    def area(names):
        return sum(masters[components[n]["master"]]["size"][0] * masters[components[n]["master"]]["size"][1]
                   for n in names)
    function_area = area(cells)
    spare_area = area(spares)
    tap_area = area(n for n, k in kinds.items() if k == "tap")
    row_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in row_boxes)
    print("function  %d cells, %.1f um2" % (len(cells), function_area))
    print("spares    %d cells, %.1f um2, %.2f%% of the function's area"
          % (len(spares), spare_area, 100 * spare_area / function_area if function_area else 0.0))
    print("rows      %.1f um2, utilization with taps %.1f%% with spares, %.1f%% without"
          % (row_area, 100 * (function_area + tap_area + spare_area) / row_area,
             100 * (function_area + tap_area) / row_area))
    print("%s: %d passed, %d failed" % (level, report.passed, len(report.failures)))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

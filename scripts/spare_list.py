#!/usr/bin/env python3
"""Hand-off list of a level's spare cells, with the partitions' spares as the top sees them."""

import argparse
import csv
import os
import sys

from check_spares import SPARE, InputError, read_def, read_lefs, read_used, outline


def spares_of(design, masters):
    """Spare cells of one DEF with their outline and the net on the flop's clock pin."""
    clock_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if pin == "CLK" and instance.startswith("spare_"):
                clock_of[instance] = net
    rows = []
    for name, component in sorted(design["components"].items()):
        if not name.startswith("spare_"):
            continue
        if not SPARE.match(name):
            raise InputError("%s is not named spare_NNN_KIND" % name)
        if component["at"] is None:
            raise InputError("%s is not placed" % name)
        if component["master"] not in masters:
            raise InputError("%s: no LEF for %s" % (name, component["master"]))
        rows.append({"instance": name, "cell": component["master"],
                     "box": outline(component, masters[component["master"]]),
                     "x": component["at"][0], "y": component["at"][1],
                     "flop": name.endswith("_flop"), "clock_net": clock_of.get(name, "")})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and memory LEFs, never a partition's")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("MASTER", "DEF"),
                        help="DEF of a partition whose instances the level holds")
    parser.add_argument("--used", help="list of the level's spares that a change uses (instance, cell, use)")
    args = parser.parse_args()

    try:
        masters, _ = read_lefs(args.lef)
        design = read_def(args.def_file)
        rows = spares_of(design, masters)
        used = read_used(args.used) if args.used else {}
        names = {row["instance"]: row for row in rows}
        for name, (cell, use) in used.items():
            if name not in names or names[name]["cell"] != cell:
                raise InputError("%s lists %s (%s), which %s does not hold" % (args.used, name, cell, args.def_file))
            names[name]["use"] = use
        partitions = {}
        for master, path in args.partition:
            partition = read_def(path)
            if partition["name"] != master:
                raise InputError("%s holds %s, not %s" % (path, partition["name"], master))
            partitions[master] = (partition, spares_of(partition, masters))
    except InputError as error:
        sys.exit("spare_list: %s" % error)

    # Every block must be a memory with its LEF or a partition with its DEF,
    # so that no partition's spares can drop out of the list unseen
    unknown = sorted("%s (%s)" % (n, c["master"]) for n, c in design["components"].items()
                     if c["master"] not in masters and c["master"] not in partitions)
    if unknown:
        sys.exit("spare_list: neither a LEF nor a partition DEF for %s" % ", ".join(unknown[:4]))

    # Each partition's spares moved into the level by its instance's place
    # and orientation, R0 or MY
    for instance, component in sorted(design["components"].items()):
        if component["master"] not in partitions:
            continue
        partition, spares = partitions[component["master"]]
        if component["at"] is None:
            sys.exit("spare_list: %s is not placed" % instance)
        die_x1, die_y1, die_x2, _ = partition["die"]
        origin_x, origin_y = component["at"]
        for spare in spares:
            left, bottom, right, _ = spare["box"]
            if component["orient"] == "N":
                x = origin_x + left - die_x1
            elif component["orient"] == "FN":
                x = origin_x + die_x2 - right
            else:
                sys.exit("spare_list: %s in %s, only R0 or MY are handled" % (instance, component["orient"]))
            rows.append({"instance": "%s/%s" % (instance, spare["instance"]), "cell": spare["cell"],
                         "x": x, "y": origin_y + bottom - die_y1, "flop": spare["flop"],
                         "clock_net": "%s/%s" % (instance, spare["clock_net"]) if spare["clock_net"] else ""})
    placed = {c["master"] for c in design["components"].values()}
    for master in partitions:
        if master not in placed:
            sys.exit("spare_list: %s holds no instance of %s" % (args.def_file, master))

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(["instance", "cell", "x_um", "y_um", "clock_net", "used_by"])
        for row in rows:
            writer.writerow([row["instance"], row["cell"], "%.3f" % row["x"], "%.3f" % row["y"],
                             row["clock_net"], row.get("use", "")])

    # The list is written either way, so that the open clocks can be read in it
    open_clocks = [row["instance"] for row in rows if row["flop"] and not row["clock_net"]]
    print("%s: %d spares, %d of them flops, %d used" % (args.output, len(rows), sum(row["flop"] for row in rows),
                                                      sum(1 for row in rows if row.get("use"))))
    if open_clocks:
        print("spare_list: %d spare flops have no clock net (%s)" % (
            len(open_clocks), ", ".join(open_clocks[:4])), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

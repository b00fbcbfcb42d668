#!/usr/bin/env python3
"""Power of the top by group, from sign-off's power/instances.tsv and the final netlist."""

import argparse
import collections
import json
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk", "core_clk", "dac_clk"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# named instances, first match wins
NAMED = [
    (r"^spare_\d+_", "spares"),
    (r"^u_lane(\d)$", "lane {0}"),
    (r"^u_weight_ram(\d)\.", "weight memory {0}"),
    (r"^u_adapt\.u_accum_ram\.u_macro$", "accumulator memory"),
    (r"^u_adapt\.u_ref_ram\.u_macro$", "reference memory"),
    (r"^u_adapt\.u_loop_ram\.u_macro$", "loopback memory"),
    (r"^u_adapt\.u_(capture)\.", "adaptation: {0}"),
    (r"^u_adapt\.u_(gradient)\.", "adaptation: {0}"),
    (r"^u_adapt\.u_(window)\.", "adaptation: {0}"),
    (r"^u_adapt\.u_(weight_out)\.", "adaptation: {0}"),
    (r"^u_adapt\.u_(acc_pipe)\.", "adaptation: {0}"),
    (r"^u_adapt\.u_(lb_framer|loop_fifo)\.", "adaptation: monitor side and FIFO"),
    (r"^u_adapt\.u_(\w+_gate)\.", "clock gates"),
    (r"^u_adapt\.", "adaptation: sequencer"),
    (r"^u_pkt_dec\.", "packet decoder"),
    (r"^u_regs\.", "registers"),
    (r"^u_status\.", "status"),
    (r"^u_wt_writer\.", "weight writer"),
    (r"^u_smp_rx\.", "sample input"),
    (r"^u_(core|mon)_rst_sync\.", "reset synchronizers"),
    (r"^u_\w+_gate\.", "clock gates"),
    (r"^hold\d+$", "hold cells"),
    (r"^scan_clk_", "scan clock"),
    (r"^(clkbuf|clkload|clkinv)", "clock tree"),
    (r"_port_buffer$", "clock tree"),
]


def named_group(name):
    for pattern, label in NAMED:
        match = re.search(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def read_netlist(path):
    """Instances with their cell and pin-to-net map, from a flat Verilog netlist."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name, body = match.groups()
        name = name.lstrip("\\").replace("\\", "")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body, re.S):
            if net:
                pins[pin] = net.lstrip("\\").replace("\\", "").strip()
        cells[name] = (cell, pins)
    return cells


def attribute(cells, groups):
    """Unnamed cells take the group of the first named cell that their outputs reach."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    result = dict(groups)
    for start in cells:
        if start in result:
            continue
        seen = {start}
        frontier = [start]
        found = None
        clock = False
        while frontier and found is None:
            following = []
            for name in frontier:
                for pin, net in cells[name][1].items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for load, load_pin in loads.get(net, []):
                        if load_pin in CLOCK_PINS:
                            clock = True
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in groups:
                            found = found or groups[load]
                        else:
                            following.append(load)
            frontier = following
        if clock:
            result[start] = "clock tree"
        else:
            result[start] = found or "ports and unattributed"
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", type=pathlib.Path, help="sign-off's output folder of the top (holding power/ and layout/)")
    parser.add_argument("--lane-report", type=pathlib.Path, required=True, help="the lane's sign-off report.json")
    parser.add_argument("--limits", type=pathlib.Path, required=True, help="the top's limits file, for the memories' fixed power")
    parser.add_argument("--title", default="")
    parser.add_argument("--tsv", type=pathlib.Path, help="write the groups as a table")
    args = parser.parse_args()

    report = json.loads((args.power / "report.json").read_text())
    total_mw = report["figures"]["power_mw"]
    lane_mw = json.loads(args.lane_report.read_text())["figures"]["power_mw"]

    # fixed memory power of the limits, added to each memory by sign-off
    fixed = {}
    section = None
    for line in args.limits.read_text().splitlines():
        header = re.match(r"^\[(.*)\]\s*$", line)
        if header:
            section = header.group(1)
            continue
        value = re.match(r"^(\w+)\s*=\s*([\d.]+)", line)
        if section == "power.macro_mw" and value:
            fixed[value.group(1)] = float(value.group(2))

    rows = []
    with open(args.power / "power" / "instances.tsv") as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows.append((name, cell, float(internal), float(switching), float(leakage), float(total)))

    netlist = read_netlist(args.power / "layout" / "final.v")
    named = {}
    for name, (cell, pins) in netlist.items():
        if PHYSICAL.match(cell):
            named[name] = "fill, taps and decaps"
            continue
        group = named_group(name)
        if group:
            named[name] = group
    groups = attribute(netlist, named)

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        group = groups.get(name)
        if group is None:
            group = "fill, taps and decaps" if PHYSICAL.match(cell) else named_group(name)
        if group is None:
            sys.exit(f"power_groups: {name} ({cell}) is in the power table but not in the netlist")
        entry = sums[group]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
        entry[5] += total * 1e3
        if cell in fixed:
            entry[4] += fixed[cell]
            entry[5] += fixed[cell]
        if cell == "txeq_lane":
            entry[4] += lane_mw
            entry[5] += lane_mw

    summed = sum(entry[5] for entry in sums.values())
    if abs(summed - total_mw) > 0.001 * total_mw:
        sys.exit(f"power_groups: groups sum to {summed:.3f} mW, sign-off reports {total_mw:.3f} mW")

    order = sorted(sums.items(), key=lambda item: -item[1][5])
    width = max(len(group) for group in sums) + 2
    print(f"{args.title} {total_mw:.2f} mW (groups sum to {summed:.2f} mW)".strip())
    print(f"{'group':<{width}} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'added':>7} {'total mW':>9}")
    for group, (count, internal, switching, leakage, added, total) in order:
        print(f"{group:<{width}} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {added:7.3f} {total:9.3f}")

    # The lanes' own spares, inside each lane's figure
    lane_table = args.lane_report.parent / "power" / "instances.tsv"
    spare = [0, 0.0, 0.0]
    with open(lane_table) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if re.match(r"^spare_\d+_", fields[0]):
                spare[0] += 1
                spare[1] += float(fields[4]) * 1e3
                spare[2] += float(fields[5]) * 1e3
    print(f"spares of each lane, inside its figure: {spare[0]} cells, {spare[2]:.3f} mW, "
          f"of which leakage {spare[1]:.3f} mW")
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\tadded_mw\ttotal_mw\n")
            for group, (count, internal, switching, leakage, added, total) in order:
                out.write(f"{group}\t{count}\t{internal:.4f}\t{switching:.4f}\t{leakage:.4f}\t{added:.4f}\t{total:.4f}\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Functional patch of a routed top from two synthesized netlists.

No tool computes a functional patch, so we find it by query. Both netlists
are simulated on the same random patterns at their registers, ports and
macro outputs, which keep their names. An endpoint (a register or macro
input, an output port) whose value differs takes the patched netlist's
cone, and so does each point that an equivalence check names (--differ),
for differences too rare to show. Inside a cone, a net that behaves like a
net of the released netlist that the routed database still holds is reused
as it is, so only new gates are copied. The result is a Tcl script of calls
to flow/lib/eco_patch.tcl.
"""

import argparse
import collections
import gzip
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CELL_FUNCTION = re.compile(r"^(.*?)x\d+(p\d+)?[A-Z]*_ASAP7_75t_(R|L|SL)$")


def read_lef_pins(paths):
    """Output pins and the width of every bus pin of each LEF macro"""
    outputs = collections.defaultdict(set)
    widths = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
                bus = re.match(r"^(.*)\[(\d+)\]$", pin)
                if bus:
                    name, bit = bus.group(1), int(bus.group(2))
                    widths[macro][name] = max(widths[macro].get(name, 0), bit + 1)
            elif words[0] == "DIRECTION" and macro and pin:
                if words[1] == "OUTPUT":
                    outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs, widths


def read_liberty_functions(paths):
    """Output functions of the combinational cells, as Python expressions"""
    functions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        for line in opener(path, "rt"):
            match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                expression = match.group(1)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = expression
    return functions


class Netlist:
    """A flat gate-level netlist as synthesis writes it"""

    def __init__(self, path, outputs, widths):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = [int(v) for v in width[1:-1].split(":")]
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        text = re.sub(r"^\s*module\s+\w+\s*\([^;]*\);", "", text, count=1, flags=re.M)
        body = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*(.*?)\n\s*\);", re.M | re.S)
        for master, name, pins in body.findall(text):
            if master in ("module", "input", "output", "wire", "endmodule"):
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
                nets = nets.strip()
                if nets.startswith("{"):
                    items = [item.strip().lstrip("\\") for item in nets[1:-1].split(",")]
                    width = len(items)
                    for position, net in enumerate(items):
                        connections[f"{pin}[{width - 1 - position}]"] = net
                else:
                    connections[pin] = nets.lstrip("\\")
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if pin in outputs[master] or base in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.outputs_of = outputs

    def is_leaf_driver(self, cell):
        master = self.cells[cell][0]
        return SEQUENTIAL.match(master) or not master.endswith(("_R", "_L", "_SL")) or master.startswith("TIE")

    def simulate(self, functions, leaf_values, width):
        """Values of every net on width random patterns, one bit each"""
        mask = (1 << width) - 1
        values = {}
        compiled = {}
        for net in list(self.driver) + self.inputs:
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                if top not in self.driver:
                    values[top] = leaf_values("port:" + top if top in self.inputs else "undriven:" + top)
                    stack.pop()
                    continue
                cell, pin = self.driver[top]
                master, connections = self.cells[cell]
                if master.startswith("TIEHI"):
                    values[top] = mask
                    stack.pop()
                    continue
                if master.startswith("TIELO"):
                    values[top] = 0
                    stack.pop()
                    continue
                if self.is_leaf_driver(cell):
                    values[top] = leaf_values(f"leaf:{cell}:{pin}")
                    stack.pop()
                    continue
                fanin = {p: n for p, n in connections.items() if p not in self.outputs_of[master]}
                pending = [n for n in fanin.values() if n not in values]
                if pending:
                    stack.extend(pending)
                    continue
                key = (master, pin)
                if key not in compiled:
                    if pin not in functions.get(master, {}):
                        sys.exit(f"eco_cones: no function for {master}/{pin}")
                    compiled[key] = compile(functions[master][pin], master, "eval")
                values[top] = eval(compiled[key], {}, {p: values[n] for p, n in fanin.items()}) & mask
                stack.pop()
        return values

    def endpoints(self):
        """Every input of a register, macro or partition, and every output port"""
        points = {}
        for cell, (master, connections) in self.cells.items():
            if master.startswith("TIE"):
                continue
            if SEQUENTIAL.match(master) or not master.endswith(("_R", "_L", "_SL")):
                for pin, net in connections.items():
                    if pin in self.outputs_of[master] or pin.split("[")[0] in self.outputs_of[master]:
                        continue
                    points[(cell, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points


def db_name(name):
    """Instance names as the layout database spells them"""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesized netlist")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--database-nets", required=True,
                        help="nets of the routed database, one 'name | driver pin | pins' line each")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell views with their functions")
    parser.add_argument("--patterns", type=int, default=8192, help="random patterns simulated")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--differ", required=True,
                        help="'register pin' points that an equivalence check found to differ")
    parser.add_argument("--reuse-fanout", type=int, default=8,
                        help="most new gates that may read one reused net")
    parser.add_argument("--prefix", default="eco_", help="prefix of new gates and nets")
    parser.add_argument("--tcl", required=True, help="patch script to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs, widths = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.liberty)
    released = Netlist(args.released, outputs, widths)
    patched = Netlist(args.patched, outputs, widths)

    # Both netlists on the same random values at their registers, ports and
    # macro outputs, which keep their names
    width = args.patterns
    leaves = {}

    def leaf_values(key):
        if key not in leaves:
            leaves[key] = random.Random(f"{args.seed}:{key}").getrandbits(width)
        return leaves[key]

    released_values = released.simulate(functions, leaf_values, width)
    patched_values = patched.simulate(functions, leaf_values, width)

    database = {}
    for line in open(args.database_nets):
        name, driver, _ = [field.strip() for field in line.split("|")]
        database[name] = driver

    # Released nets by value, where the database still has them. A net that
    # is nearly constant on the patterns proves too little to be reused.
    least = width // 64
    reusable = {}
    for net, value in released_values.items():
        ones = bin(value).count("1")
        if ones < least or ones > width - least:
            continue
        if net in released.inputs or (net in database and database[net]):
            reusable.setdefault(value, net)

    # Endpoints whose cone changed, and new ones
    old_points = released.endpoints()
    new_points = patched.endpoints()
    changed = []
    added = []
    shown_by_check = []
    for point, net in sorted(new_points.items()):
        cell, pin = point
        if cell != "port" and SEQUENTIAL.match(patched.cells[cell][0]) and pin in ("CLK", "SE", "SI"):
            continue
        if point not in old_points:
            added.append(point)
        elif released_values[old_points[point]] != patched_values[net]:
            changed.append(point)
    # Points that differ on too few patterns to show, as the equivalence
    # check names them
    for line in open(args.differ):
        point = tuple(line.split())
        if point not in new_points:
            sys.exit(f"eco_cones: {' '.join(point)} is no endpoint of the patched netlist")
        if point not in changed and point not in added:
            changed.append(point)
            shown_by_check.append(point)
    changed.sort()
    removed = sorted(point for point in old_points if point not in new_points)
    new_cells = sorted({cell for cell, _ in added if cell != "port"})
    for cell in new_cells:
        master = patched.cells[cell][0]
        if not SEQUENTIAL.match(master):
            sys.exit(f"eco_cones: new endpoint cell {cell} ({master}) is no register")

    # Gates to copy: each changed or new endpoint's cone, cut at reused nets
    copy = {}
    net_refs = {}

    def new_net(net):
        return args.prefix + net.strip("_")

    # The cones of points that differ on too few patterns are copied whole,
    # since a net there can match a released one on every pattern and still
    # differ
    exact = set()
    stack = [new_points[point] for point in shown_by_check]
    while stack:
        net = stack.pop()
        if net in exact or net not in patched.driver:
            continue
        exact.add(net)
        cell = patched.driver[net][0]
        master, connections = patched.cells[cell]
        if patched.is_leaf_driver(cell) and not master.startswith("TIE"):
            continue
        stack.extend(fanin for pin, fanin in connections.items() if pin not in outputs[master])

    def reference(net):
        if net in net_refs:
            return net_refs[net]
        value = patched_values[net]
        if net in patched.driver:
            cell, pin = patched.driver[net]
            if cell in new_cells:
                ref = ("new", new_net(net))
                net_refs[net] = ref
                return ref
            if patched.is_leaf_driver(cell) and not patched.cells[cell][0].startswith("TIE"):
                ref = ("register", cell, pin)
                net_refs[net] = ref
                return ref
        if value in reusable and net not in exact:
            reused = reusable[value]
            ref = ("port", reused) if reused in released.inputs else ("net", reused)
        elif net in patched.inputs:
            ref = ("port", net)
        elif net not in patched.driver:
            sys.exit(f"eco_cones: net {net} of the patched netlist has no driver")
        else:
            ref = ("new", new_net(net))
            copy[patched.driver[net][0]] = True
        net_refs[net] = ref
        return ref

    # A released net that many new gates would read is copied instead, so
    # that the new gates get drivers of their own, which the repair may size
    # and buffer, and the released net keeps the loads it was built for
    roots = [net for point, net in new_points.items() if point in changed or point in added]
    for cell in new_cells:
        for pin, net in patched.cells[cell][1].items():
            if pin not in ("CLK",) and pin not in outputs[patched.cells[cell][0]]:
                roots.append(net)
    while True:
        copy.clear()
        net_refs.clear()
        readers = collections.Counter()
        work = list(roots)
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            ref = reference(net)
            if ref[0] == "new" and patched.driver[net][0] not in new_cells:
                cell = patched.driver[net][0]
                master, connections = patched.cells[cell]
                for pin, fanin in connections.items():
                    if pin not in outputs[master]:
                        work.append(fanin)
                        readers[fanin] += 1
        crowded = [net for net, count in readers.items()
                   if count > args.reuse_fanout and net_refs[net][0] == "net" and net not in exact]
        if not crowded:
            break
        exact.update(crowded)

    # Clock of each new register: registers of the same clock net that the
    # database has, from the same module first
    clock_siblings = {}
    for cell in new_cells:
        clock_net = patched.cells[cell][1].get("CLK")
        module = cell.split(".")[0]
        siblings = [load for load, pin in patched.loads[clock_net]
                    if pin == "CLK" and load not in new_cells and load in released.cells]
        siblings.sort(key=lambda name: (not name.startswith(module + "."), name))
        if not siblings:
            sys.exit(f"eco_cones: no register of the database shares the clock of {cell}")
        clock_siblings[cell] = siblings[:64]

    def tcl_ref(ref):
        kind = ref[0]
        if kind == "register":
            return f"{kind} {{{db_name(ref[1])}}} {ref[2]}"
        return f"{kind} {{{ref[1]}}}"

    with open(args.tcl, "w") as out:
        out.write("# Written by scripts/eco_cones.py from the released and the patched netlist\n")
        for cell in new_cells:
            master = patched.cells[cell][0]
            out.write(f"eco_register {{{db_name(cell)}}} {master} {{{' '.join(db_name(s) for s in clock_siblings[cell])}}}\n")
        for cell in sorted(copy):
            master = patched.cells[cell][0]
            out.write(f"eco_gate {{{args.prefix}{cell.strip('_')}}} {master}\n")
        for cell in sorted(copy):
            master, connections = patched.cells[cell]
            for pin, net in sorted(connections.items()):
                if pin in outputs[master]:
                    if net in net_refs and net_refs[net][0] == "new":
                        out.write(f"eco_connect {{{args.prefix}{cell.strip('_')}}} {pin} new {{{net_refs[net][1]}}}\n")
                else:
                    out.write(f"eco_connect {{{args.prefix}{cell.strip('_')}}} {pin} {tcl_ref(reference(net))}\n")
        for cell in new_cells:
            master, connections = patched.cells[cell]
            for pin, net in sorted(connections.items()):
                if pin == "CLK" or pin in outputs[master]:
                    continue
                out.write(f"eco_connect {{{db_name(cell)}}} {pin} {tcl_ref(reference(net))}\n")
        for cell in new_cells:
            master, connections = patched.cells[cell]
            for pin in sorted(outputs[master]):
                if pin in connections and connections[pin] in net_refs:
                    out.write(f"eco_register_output {{{db_name(cell)}}} {pin} new {{{new_net(connections[pin])}}}\n")
        for point in changed:
            cell, pin = point
            ref = tcl_ref(reference(new_points[point]))
            if cell == "port":
                out.write(f"eco_rewire_port {{{pin}}} {ref}\n")
            else:
                out.write(f"eco_rewire {{{db_name(cell)}}} {pin} {ref}\n")

    with open(args.report, "w") as out:
        out.write(f"endpoints: {len(new_points)} patched, {len(old_points)} released\n")
        out.write(f"changed endpoints: {len(changed)}, {len(shown_by_check)} of them shown by the equivalence check alone\n")
        for cell, pin in changed:
            out.write(f"  changed {cell} {pin}\n")
        out.write(f"new endpoints: {len(added)} on {len(new_cells)} new registers\n")
        for cell, pin in added:
            out.write(f"  new {cell} {pin}\n")
        out.write(f"removed endpoints: {len(removed)}\n")
        for cell, pin in removed:
            out.write(f"  removed {cell} {pin}\n")
        out.write(f"gates copied: {len(copy)}\n")
        counts = collections.Counter(patched.cells[cell][0] for cell in copy)
        for master, count in sorted(counts.items()):
            out.write(f"  {count:4d} {master}\n")
        out.write(f"nets reused: {sum(1 for ref in net_refs.values() if ref[0] == 'net')}\n")
    if removed:
        sys.exit(f"eco_cones: {len(removed)} endpoints of the released netlist are gone, see {args.report}")
    print(f"eco_cones: {len(changed)} changed and {len(added)} new endpoints, {len(new_cells)} new registers, "
          f"{len(copy)} gates to copy")


if __name__ == "__main__":
    main()

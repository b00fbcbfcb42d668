#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write their lengths and polarity."""

import argparse
import re
import sys
from dataclasses import dataclass, field

CONSTANT = re.compile(r"^\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+$")
PART_SELECT = re.compile(r"^(.+?)\s*\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\]$")
MASTER_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class ChainError(Exception):
    pass


@dataclass
class Instance:
    master: str
    name: str
    pins: dict
    span: tuple


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    aliases: dict = field(default_factory=dict)
    drivers: dict = field(default_factory=dict)

    def canon(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Netlist text

def blank_comments(text):
    def spaces(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    text = re.sub(r"/\*.*?\*/", spaces, text, flags=re.S)
    return re.sub(r"//[^\n]*", spaces, text)


def split_top(text, separator):
    """Split at separators outside braces and parentheses."""
    parts, depth, start, index = [], 0, 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def expand(module, expression):
    """Bits of a connection or assignment expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for item in split_top(expression[1:-1], ","):
            bits += expand(module, item)
        return bits
    if CONSTANT.match(expression):
        return [f"const:{expression}"]
    if expression.startswith("\\"):
        return [identifier(expression)]
    match = PART_SELECT.match(expression)
    if match:
        name, msb, lsb = match.group(1), int(match.group(2)), match.group(3)
        if lsb is None:
            return [f"{name}[{msb}]"]
        lsb = int(lsb)
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return module.bits(expression)


def pin_connections(text):
    pins, index = {}, 0
    while True:
        index = text.find(".", index)
        if index < 0:
            return pins
        open_at = text.find("(", index)
        pin = text[index + 1:open_at].strip()
        depth, cursor = 0, open_at
        while cursor < len(text):
            char = text[cursor]
            if char == "\\":
                while cursor < len(text) and not text[cursor].isspace():
                    cursor += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            cursor += 1
        pins[pin] = text[open_at + 1:cursor]
        index = cursor + 1


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = blank_comments(open(path).read())
        module = None
        for match in re.finditer(r"[^;]*;|[^;]*endmodule", text):
            statement = match.group(0).strip().rstrip(";").strip()
            if not statement:
                continue
            if statement.startswith("endmodule"):
                module = None
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            keyword = statement.split(None, 1)[0]
            if keyword == "module":
                name = re.match(r"module\s+(\\\S+|[\w$]+)", statement).group(1)
                module = Module(identifier(name))
                modules[module.name] = module
            elif module is None:
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                declaration = statement[len(keyword):].strip()
                width = None
                range_match = re.match(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*(.*)", declaration, re.S)
                if range_match:
                    width = (int(range_match.group(1)), int(range_match.group(2)))
                    declaration = range_match.group(3)
                for name in split_top(declaration, ","):
                    name = identifier(name)
                    if width:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.ports[name] = keyword
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(expand(module, left), expand(module, right)):
                    if target != source:
                        module.aliases[target] = source
            else:
                head = re.match(r"(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|[\w$\[\]]+)\s*\((.*)\)$",
                                statement, re.S)
                if not head:
                    continue
                pins = pin_connections(head.group(3))
                module.instances.append(Instance(identifier(head.group(1)), identifier(head.group(2)),
                                                 pins, match.span()))
    return modules


def cell_outputs(path):
    outputs, current = {}, None
    for line in open(path):
        line = line.strip()
        match = re.match(r"module\s+(\w+)", line)
        if match:
            current = outputs.setdefault(match.group(1), set())
            continue
        match = re.match(r"output\s+(.*);", line)
        if match and current is not None:
            current.update(name.strip() for name in match.group(1).split(","))
    return outputs


# Connectivity

def connect(modules, outputs):
    """Drivers of every net bit. A master that is neither a module of the
    netlists nor a cell (a memory) drives nothing that a chain may use."""
    for module in modules.values():
        for instance in module.instances:
            child = modules.get(instance.master)
            bit_pins = {}
            for pin, expression in instance.pins.items():
                bits = [module.canon(bit) for bit in expand(module, expression)]
                if child:
                    names = child.bits(pin)
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                if len(names) != len(bits):
                    raise ChainError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits, "
                                     f"{len(names)} expected")
                for name, bit in zip(names, bits):
                    bit_pins[name] = bit
                    driving = (child.ports.get(pin) == "output") if child else pin in outputs.get(
                        instance.master, ())
                    if driving:
                        module.drivers[bit] = (instance, name)
            instance.pins = bit_pins


def kind(master):
    base = MASTER_SUFFIX.sub("", master)
    if re.match(r"SDF[HL]x", base):
        return "scan"
    if re.match(r"(BUF|HB\d|CKBUF)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if base.startswith("TIE"):
        return "tie"
    return "other"


def trace(modules, module, bit, scan_in, path, memo):
    """Follow a scan output bit back to a scan input port. Returns the input
    index, the flops in shift order and the number of inversions."""
    key = (module.name, bit)
    if key in memo:
        return memo[key]
    flops, inversions = [], 0
    net = module.canon(bit)
    for _ in range(len(module.instances) + 2):
        match = re.match(rf"^{re.escape(scan_in)}\[(\d+)\]$", net)
        if match and module.ports.get(scan_in) == "input":
            result = (int(match.group(1)), list(reversed(flops)), inversions)
            memo[key] = result
            return result
        if net.startswith("const:"):
            raise ChainError(f"{path}: reaches the constant {net[6:]}")
        if net not in module.drivers:
            raise ChainError(f"{path}: {module.name} net {net} has no driver")
        instance, pin = module.drivers[net]
        child = modules.get(instance.master)
        if child is not None:
            match = re.match(r"^scan_out\[(\d+)\]$", pin)
            if not match:
                raise ChainError(f"{path}: passes through {instance.name}.{pin}")
            index, inner, inner_inversions = trace(modules, child, pin, scan_in,
                                                  f"{path} in {instance.name}", memo)
            flops += [f"{instance.name}/{name}" for name in reversed(inner)]
            inversions += inner_inversions
            net = instance.pins.get(f"{scan_in}[{index}]", "")
            continue
        cell_kind = kind(instance.master)
        if cell_kind == "scan" and pin == "QN":
            flops.append(instance.name)
            inversions += 1
            net = instance.pins.get("SI", "")
        elif cell_kind == "buffer":
            net = instance.pins.get("A", "")
        elif cell_kind == "inverter":
            inversions += 1
            net = instance.pins.get("A", "")
        elif cell_kind == "tie":
            raise ChainError(f"{path}: {module.name} net {net} is tied by {instance.master} {instance.name}")
        else:
            raise ChainError(f"{path}: passes through {instance.master} {instance.name}.{pin}")
        if not net:
            raise ChainError(f"{path}: {instance.name} has an open input")
    raise ChainError(f"{path}: loops")


def scan_flops(modules, module, prefix=""):
    names = []
    for instance in module.instances:
        if instance.master in modules:
            names += scan_flops(modules, modules[instance.master], f"{prefix}{instance.name}/")
        elif kind(instance.master) == "scan":
            names.append(prefix + instance.name)
    return names


def trace_chains(modules, top, scan_in="scan_in", scan_out="scan_out"):
    """Chains of the top module in port order, as (length, inverted, flops),
    and the list of faults found."""
    module = modules[top]
    if scan_out not in module.widths or scan_in not in module.widths:
        raise ChainError(f"{top} has no {scan_in} and {scan_out} buses")
    count = len(module.bits(scan_out))
    if len(module.bits(scan_in)) != count:
        raise ChainError(f"{top}: {scan_in} and {scan_out} differ in width")

    chains, faults, memo = [], [], {}
    for chain in range(count):
        try:
            index, flops, inversions = trace(modules, module, f"{scan_out}[{chain}]", scan_in,
                                             f"chain {chain}", memo)
            if index != chain:
                raise ChainError(f"chain {chain}: starts at {scan_in}[{index}]")
            if not flops:
                raise ChainError(f"chain {chain}: holds no flop")
            chains.append((len(flops), inversions % 2, flops))
        except ChainError as fault:
            faults.append(str(fault))
            chains.append(None)

    owner = {}
    for chain, found in enumerate(chains):
        for flop in found[2] if found else []:
            if flop in owner:
                faults.append(f"{flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
    if not faults:
        # Spare flops stay off the chains until a fix puts one there
        missing = [flop for flop in scan_flops(modules, module) if flop not in owner and not is_spare(flop)]
        if missing:
            faults.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    return chains, faults


def is_spare(flop):
    return re.match(r"^(.*/)?spare_\d+_flop$", flop) is not None


def load(netlists, cells):
    modules = read_netlists(netlists)
    connect(modules, cell_outputs(cells))
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="cell models, for the output pins")
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    parser.add_argument("--report", help="flops of every chain in shift order")
    args = parser.parse_args()

    try:
        modules = load(args.netlists, args.cells)
        chains, faults = trace_chains(modules, args.top)
    except ChainError as fault:
        print(f"scan chains: {fault}")
        return 1

    for chain, found in enumerate(chains):
        if found:
            print(f"chain {chain}: {found[0]} flops, {'inverted' if found[1] else 'not inverted'}")
    spares = [flop for flop in scan_flops(modules, modules[args.top]) if is_spare(flop)]
    print(f"spare flops, on no chain: {len(spares)}")
    for fault in faults:
        print(f"scan chains FAIL: {fault}")
    if faults:
        return 1

    with open(args.out, "w") as table:
        for chain, (length, inverted, _) in enumerate(chains):
            table.write(f"{chain} {length} {inverted}\n")
    if args.report:
        with open(args.report, "w") as report:
            for chain, (_, _, flops) in enumerate(chains):
                report.write(f"chain {chain}\n")
                report.writelines(f"  {flop}\n" for flop in flops)
    return 0


if __name__ == "__main__":
    sys.exit(main())

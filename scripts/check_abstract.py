#!/usr/bin/env python3
"""A block's LEF abstract against its netlist."""

import argparse
import re
import sys


def netlist_ports(path, module):
    """Bit names of the module's ports, from its input and output declarations."""
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        return None
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            ports.append(name)
    return ports


def parse_lef(path, macro):
    """Pins of the macro as {name: {"use": USE, "layers": {layer: rectangles}}}, and obstruction layers."""
    pins = {}
    obstructions = set()
    found = False
    size = None
    section = None
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            found = found or words[1] == macro
            section = "macro" if words[1] == macro else None
            continue
        if section is None:
            continue
        if key == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "layers": {}}
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and len(words) > 1 and words[1] == macro:
            section = None
        elif key == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            pin = None
            section = "macro"
        elif key == "END" and section == "obs" and len(words) == 1:
            section = "macro"
        elif key == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
            if section == "obs":
                obstructions.add(layer)
        elif key in ("RECT", "POLYGON") and section == "pin":
            pins[pin]["layers"].setdefault(layer, 0)
            pins[pin]["layers"][layer] += 1
    return found, size, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply-layer", required=True)
    args = parser.parse_args()

    failures = 0

    def report(ok, text):
        nonlocal failures
        print(("pass  " if ok else "FAIL  ") + text)
        failures += not ok

    ports = netlist_ports(args.netlist, args.macro)
    if not ports:
        report(False, f"no ports of module {args.macro} in {args.netlist}")
        return 1
    found, size, pins, obstructions = parse_lef(args.lef, args.macro)
    if not found:
        report(False, f"no MACRO {args.macro} in {args.lef}")
        return 1
    report(size is not None and size[0] > 0 and size[1] > 0,
           f"{args.macro} size {size[0]:.3f} x {size[1]:.3f} um" if size else f"{args.macro} has no SIZE")

    # Signal pins
    unshaped = [port for port in ports if not pins.get(port, {}).get("layers")]
    extra = sorted(set(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")) - set(ports))
    layers = sorted({layer for port in ports for layer in pins.get(port, {}).get("layers", {})})
    report(not unshaped, f"{len(ports) - len(unshaped)} of {len(ports)} ports have pin shapes"
           f" on {', '.join(layers) or 'no layer'}" + (f", none for {', '.join(unshaped[:5])}" if unshaped else ""))
    report(not extra, "no signal pin outside the netlist" + (f": {', '.join(extra[:5])}" if extra else ""))

    # Supply pins
    for use in ("POWER", "GROUND"):
        supplies = {name: pin for name, pin in pins.items() if pin["use"] == use}
        shapes = sum(pin["layers"].get(args.supply_layer, 0) for pin in supplies.values())
        names = ", ".join(sorted(supplies)) or "none"
        report(shapes > 0, f"{use.lower()} pins ({names}): {shapes} shapes on {args.supply_layer}")

    # Obstructions on every layer that carries a pin
    pin_layers = {layer for pin in pins.values() for layer in pin["layers"]}
    open_layers = sorted(pin_layers - obstructions)
    report(not open_layers, f"obstructions on {', '.join(sorted(obstructions, key=str)) or 'no layer'}"
           + (f", none on {', '.join(open_layers)}" if open_layers else ""))

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

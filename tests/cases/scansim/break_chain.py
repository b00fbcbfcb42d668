#!/usr/bin/env python3
"""Write a copy of a stitched netlist with one chain broken at its middle flop."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--fault", choices=["enable-low", "cut"], required=True,
                        help="enable-low ties the flop's SE low, so it captures D while the chain shifts; "
                             "cut ties its SI low, so the chain no longer reaches scan_in")
    args = parser.parse_args()

    modules = scan_chains.load([args.netlist], args.cells)
    chains, faults = scan_chains.trace_chains(modules, args.top)
    found = chains[args.chain]
    if found is None:
        sys.exit(f"chain {args.chain} is already broken: {faults}")

    # Only a flop of the top module itself is edited, because a flop inside
    # a partition is shared by every instance of it.
    own = [flop for flop in found[2] if "/" not in flop]
    if not own:
        sys.exit(f"chain {args.chain} has no flop in {args.top} itself")
    victim = own[len(own) // 2]
    instance = next(item for item in modules[args.top].instances if item.name == victim)

    text = open(args.netlist).read()
    start, end = instance.span
    pin = "SE" if args.fault == "enable-low" else "SI"
    statement, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"{victim}: no single {pin} connection")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:start] + statement + text[end:])
    print(f"chain {args.chain}: {pin} of {victim} tied low")


if __name__ == "__main__":
    main()

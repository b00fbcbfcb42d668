#!/usr/bin/env python3
"""Write the frozen table of the ECO's sign-off configuration from its patch run."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--removed", required=True, help="'name master' of each gate the patch removed")
parser.add_argument("--patch", required=True, help="patch script, whose eco_register lines name the new registers")
parser.add_argument("--start", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

removed = sorted(line.split()[0].replace("\\", "") for line in open(args.removed) if line.strip())
registers = sorted(re.match(r"eco_register \{([^}]*)\}", line).group(1).replace("\\", "")
                   for line in open(args.patch) if line.startswith("eco_register "))
if not removed or not registers:
    raise SystemExit(f"eco_frozen: {len(removed)} removed gates and {len(registers)} new registers")

with open(args.out, "w") as out:
    out.write("# Written by scripts/eco_frozen.py from the patch run (make eco-frozen); do not edit\n")
    out.write("[frozen]\n")
    out.write(f'start = "{args.start}"\n')
    out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
    out.write('reason = "functional ECO: the gates of the cones that the patch replaced are removed, '
              'and the new registers are new sinks of the core tree"\n')
    out.write("except = [\n")
    out.write(f"  # the {len(registers)} new registers, sinks of the core tree\n")
    for name in registers:
        out.write(f'  "{name}",\n')
    out.write(f"  # the {len(removed)} gates that fed only the replaced cones\n")
    for name in removed:
        out.write(f'  "{name}",\n')
    out.write("]\n")
print(f"eco_frozen: {len(registers)} new registers and {len(removed)} removed gates")

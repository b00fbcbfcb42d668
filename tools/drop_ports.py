#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top turned into wires,
and without instances that connect nothing (tap cells)."""
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r'^module\s+' + re.escape(top) + r'\s*\(', text, re.M)
if not header:
    sys.exit(f'{source}: no module {top}')
close = text.index(');', header.end())
names = [name.strip() for name in text[header.end():close].split(',')]
kept = [name for name in names if name not in ports]
if len(kept) != len(names) - len(ports):
    sys.exit(f'{source}: {top} lacks one of {" ".join(ports)}')

# The drivers stay and now drive a plain wire.
end = text.index('endmodule', close)
body = text[close:end]
for port in ports:
    body, count = re.subn(r'^(\s*)output(\s[^;]*\b' + re.escape(port) + r'\s*;)',
                          r'\1wire\2', body, flags=re.M)
    if count != 1:
        sys.exit(f'{source}: no single output declaration of {port}')

# Tap cells have no pins and no timing or logic model.
body = re.sub(r'^\s*\w+\s+\w+\s*\(\s*\);\n', '', body, flags=re.M)

with open(target, 'w') as file:
    file.write(text[:header.end()] + ', '.join(kept) + body + text[end:])

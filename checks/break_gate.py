#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: break_gate.py NETLIST OUT CELL NEW_CELL")
netlist, out, cell, new_cell = sys.argv[1:]

with open(netlist) as source:
    text = source.read()
found = re.search(rf"^(\s*){re.escape(cell)}(\s+(\S+)\s*\()", text, re.M)
if not found:
    sys.exit(f"no {cell} in {netlist}")
with open(out, "w") as target:
    target.write(text[:found.start()] + found.group(1) + new_cell + found.group(2) + text[found.end():])
print(f"{found.group(3)}: {cell} replaced by {new_cell}")

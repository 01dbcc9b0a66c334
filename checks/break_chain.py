#!/usr/bin/env python3
import re
import sys

netlist, report, chain, out = sys.argv[1:]

with open(report) as lines:
    first = None
    for line in lines:
        match = re.match(rf"chain {chain} clock \S+ flops \d+ wire \S+ um first (\S+) last", line)
        if match:
            first = match.group(1)
if first is None:
    sys.exit(f"no chain {chain} in {report}")

# The report escapes brackets the database way, and the netlist writes
# such a name as an escaped identifier. The statement runs from the name to
# the next semicolon.
name = first.replace("\\", "")
with open(netlist) as source:
    text = source.read()
found = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
if not found:
    sys.exit(f"no instance {name} in {netlist}")
start = found.start()
end = text.index(";", start)
statement, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"{first} has {count} SI pins")
with open(out, "w") as target:
    target.write(text[:start] + statement + text[end:])
print(f"chain {chain}: SI of {first} tied low")

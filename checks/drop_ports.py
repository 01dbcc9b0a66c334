#!/usr/bin/env python3
import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: drop_ports.py NETLIST MODULE OUT PORT...")
netlist, module, out, *ports = sys.argv[1:]

with open(netlist) as source:
    text = source.read()

header = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"no module {module} in {netlist}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"{module} has no port {' '.join(missing)}")
kept = [name for name in names if name not in ports]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

# the nets stay declared, because the cells that drove the ports still
# name them
body_start = header.start(1) + len(",\n    ".join(kept))
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]
for port in ports:
    body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", body, flags=re.M)
    if count != 1:
        sys.exit(f"{module}: {count} output declarations of {port}")
text = text[:body_start] + body + text[body_end:]

with open(out, "w") as target:
    target.write(text)
print(f"{module}: {' '.join(ports)} taken off the ports")

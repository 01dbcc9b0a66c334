#!/usr/bin/env python3
"""Move bin map 0 of the slice's DEF west until its pin ends meet an M3 track."""
import os
import re
import sys

MACRO = r"g_map\[0\].u_collar.u_rf.u_macro"

source, target = sys.argv[1], sys.argv[2]
lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/fakeregfile_128x64.lef")
with open(lef) as handle:
    width = float(re.search(r"SIZE\s+([0-9.]+)\s+BY", handle.read()).group(1))

with open(source) as handle:
    text = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
origin, step = (int(value) for value in re.search(r"^TRACKS X (\d+) DO \d+ STEP (\d+) LAYER M3 ;", text, re.M).groups())
pattern = re.compile(r"^(\s*- " + re.escape(MACRO) + r" fakeregfile_128x64 \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+)( -?\d+ \) (\w+) ;)", re.M)
found = pattern.search(text)
if not found or found.group(4) != "FN":
    sys.exit(f"{MACRO} is not placed facing east in {source}")
x = int(found.group(2))
end = x + round(width * units)
shift = (end - origin) % step
if shift == 0:
    sys.exit(f"{MACRO} already has its pin ends on an M3 track")
text = text[:found.start(2)] + str(x - shift) + text[found.end(2):]
with open(target, "w") as handle:
    handle.write(text)
print(f"{MACRO} moved {shift} nm west, pin ends at x = {(end - shift) / units:.3f} um on an M3 track")

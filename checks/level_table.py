#!/usr/bin/env python3
import re
import sys
from pathlib import Path

ITEM = re.compile(r"\{([^}]*)\}|(\S+)")

folder = Path(sys.argv[1])
for mode in sys.argv[2:]:
    rows = {}
    for view in ("top", "slice"):
        for corner in ("slow", "fast"):
            path = folder / f"{mode}_{view}_{corner}.txt"
            if not path.is_file():
                sys.exit(f"FAIL {path}: missing")
            for line in path.read_text().splitlines():
                items = [braced or plain for braced, plain in ITEM.findall(line)]
                if len(items) != 7:
                    sys.exit(f"FAIL {path}: cannot read '{line}'")
                check, corner_name, flat, level, start, end, port = items
                row = rows.setdefault((check, corner_name, start, end), {"flat": flat, "port": port})
                row[view] = level
    print(f"mode {mode}: slack in ps, flat, top on the views, slice alone")
    for (check, corner, start, end), row in rows.items():
        print(f"{check:5} {corner:4} {row['flat']:>8} {row.get('top', '-'):>8} {row.get('slice', '-'):>8}  {start} -> {end}")

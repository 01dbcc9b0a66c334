#!/usr/bin/env python3
import re
import sys
from pathlib import Path

ITEM = re.compile(r"\{([^}]*)\}|(\S+)")
EDGES = ("west", "east")


def line_of(row, check, corner, start, end):
    return f"{check:5} {corner:4} {row['flat']:>8} {row.get('top', '-'):>8} {row.get('slice', '-'):>8}  {start} -> {end}"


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
                if len(items) not in (7, 8) or items[7:] and items[7] not in EDGES:
                    sys.exit(f"FAIL {path}: cannot read '{line}'")
                check, corner_name, flat, level, start, end, port = items[:7]
                edge = items[7] if len(items) == 8 else ""
                row = rows.setdefault((edge, check, corner_name, start, end), {"flat": flat, "port": port})
                row[view] = level
    print(f"mode {mode}: slack in ps, flat, top on the views, slice alone")
    for (edge, check, corner, start, end), row in rows.items():
        if not edge:
            print(line_of(row, check, corner, start, end))
    for edge in EDGES:
        crossing = [(key, row) for key, row in rows.items() if key[0] == edge]
        if crossing:
            print(f"mode {mode}: paths across the slices' {edge} edge")
            for (_, check, corner, start, end), row in crossing:
                print(line_of(row, check, corner, start, end))

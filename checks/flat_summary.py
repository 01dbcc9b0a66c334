#!/usr/bin/env python3
import re
import sys

LINE = re.compile(r"mode (\S+) corner (slow|fast) (setup|hold) wns (-?[0-9.]+) ps tns (-?[0-9.]+) ps$")
MODES = ("func", "mbist", "shift")

report_dir, parasitics = sys.argv[1:]
rows = []
for mode in MODES:
    path = f"{report_dir}/{mode}.txt"
    try:
        lines = [line.strip() for line in open(path) if line.strip()]
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    seen = set()
    for line in lines:
        match = LINE.match(line)
        if not match or match.group(1) != mode:
            sys.exit(f"FAIL {path}: cannot read '{line}'")
        corner, check = match.group(2), match.group(3)
        seen.add((corner, check))
        rows.append((mode, corner, check, float(match.group(4)), float(match.group(5))))
    if len(seen) != 4 or len(lines) != 4:
        sys.exit(f"FAIL {path}: {len(lines)} lines, setup and hold at both corners expected")

print(f"{'mode':6} {'corner':6} {'check':5} {'wns ps':>9} {'tns ps':>11}")
for mode, corner, check, wns, tns in rows:
    print(f"{mode:6} {corner:6} {check:5} {wns:9.1f} {tns:11.1f}")

failing = [row for row in rows if row[3] < 0]
if parasitics != "extracted":
    print(f"NO VERDICT: {parasitics} parasitics, {len(failing)} of {len(rows)} figures negative")
    sys.exit(0)
if failing:
    # a miss stays a failure unless signoff/pending lists it under flat:timing
    listed = []
    try:
        listed = [line for line in open("signoff/pending") if line.split()[:1] == ["flat:timing"]]
    except OSError:
        pass
    if listed:
        print(f"FLAT TIMING OPEN: {len(failing)} of {len(rows)} figures negative, listed as flat:timing in signoff/pending")
        sys.exit(0)
    print(f"FLAT TIMING FAIL: {len(failing)} of {len(rows)} figures negative")
    sys.exit(1)
print("FLAT TIMING PASS")

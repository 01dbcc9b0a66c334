#!/usr/bin/env python3
import fnmatch
import re
import sys

SLACK = re.compile(r"mode (\S+) corner (slow|fast) (setup|hold) wns (-?[0-9.]+) ps tns (-?[0-9.]+) ps$")
LIMIT = re.compile(r"mode (\S+) corner (slow|fast) (slew|capacitance) violators ([0-9]+)$")
MACRO = re.compile(r"mode (\S+) corner (any) (macro_slew) violators ([0-9]+) worst ([0-9.]+) ps$")
MODES = ("func", "mbist", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold", "slew", "capacitance")
ROWS = [(corner, check) for corner in CORNERS for check in CHECKS] + [("any", "macro_slew")]

report_dir, parasitics = sys.argv[1:]
rows = {}
for mode in MODES:
    path = f"{report_dir}/{mode}.txt"
    try:
        lines = [line.strip() for line in open(path) if line.strip()]
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    for line in lines:
        slack = SLACK.match(line)
        limit = LIMIT.match(line) or MACRO.match(line)
        match = slack or limit
        if not match or match.group(1) != mode:
            sys.exit(f"FAIL {path}: cannot read '{line}'")
        key = (mode, match.group(2), match.group(3))
        if key in rows:
            sys.exit(f"FAIL {path}: '{line}' given twice")
        if slack:
            rows[key] = (float(slack.group(4)), float(slack.group(5)))
        else:
            rows[key] = (int(limit.group(4)), None)
    missing = [f"{corner} {check}" for corner, check in ROWS if (mode, corner, check) not in rows]
    if missing:
        sys.exit(f"FAIL {path}: no line for {', '.join(missing)}")

print(f"{'mode':6} {'corner':6} {'check':11} {'result':>24}")
misses = []
for mode in MODES:
    for corner, check in ROWS:
        value, total = rows[(mode, corner, check)]
        if check in ("setup", "hold"):
            text = f"wns {value:.1f} ps, tns {total:.1f} ps"
            missed = value < 0
        else:
            text = f"{value} violators"
            missed = value > 0
        print(f"{mode:6} {corner:6} {check:11} {text:>24}{'  MISS' if missed else ''}")
        if missed:
            misses.append((mode, corner, check))

if parasitics != "extracted":
    print(f"NO VERDICT: {parasitics} parasitics, {len(misses)} of {len(rows)} figures missed")
    sys.exit(0)

# A miss is open only where signoff/pending lists it, as flat:timing for
# every check or flat:timing:CHECK for one (setup, hold, slew, capacitance
# or macro_slew), with * allowed in CHECK.
keys = []
try:
    for line in open("signoff/pending"):
        fields = line.split()
        if fields and fields[0].startswith("flat:timing"):
            keys.append(fields[0])
except OSError:
    pass


def listed(check):
    for key in keys:
        parts = key.split(":")
        if len(parts) == 2 or (len(parts) == 3 and fnmatch.fnmatch(check, parts[2])):
            return key
    return None


unlisted = [miss for miss in misses if not listed(miss[2])]
for key in keys:
    if not any(listed(miss[2]) == key for miss in misses):
        print(f"note: the pending row {key} covers no miss and can go")
if unlisted:
    names = ", ".join(" ".join(miss) for miss in unlisted)
    print(f"FLAT TIMING FAIL: {len(misses)} of {len(rows)} figures missed, not listed in signoff/pending: {names}")
    sys.exit(1)
if misses:
    names = ", ".join(sorted({listed(miss[2]) for miss in misses}))
    print(f"FLAT TIMING OPEN: {len(misses)} of {len(rows)} figures missed, listed as {names} in signoff/pending")
    sys.exit(0)
print("FLAT TIMING PASS")

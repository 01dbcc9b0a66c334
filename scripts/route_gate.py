#!/usr/bin/env python3
import fnmatch
import re
import sys
from pathlib import Path

arguments = sys.argv[1:]
judged = ["setup", "hold", "markers"]
if arguments[:1] == ["--only"] and len(arguments) > 1:
    judged = arguments[1].split(",")
    arguments = arguments[2:]
if len(arguments) != 2 or not set(judged) <= {"setup", "hold", "markers"}:
    sys.exit("usage: route_gate.py [--only setup,hold,markers] LEVEL SUMMARY")
level, summary_path = arguments

summary = Path(summary_path)
if not summary.is_file():
    sys.exit(f"FAIL {level}: no route summary {summary}")
text = summary.read_text()

patterns = {
    "setup": r"^wns (-?[0-9.]+) ps, tns (-?[0-9.]+) ps$",
    "hold": r"^hold wns (-?[0-9.]+) ps, tns (-?[0-9.]+) ps$",
    "markers": r"^router markers ([0-9]+)$",
}
figures = {}
for name, pattern in patterns.items():
    found = re.search(pattern, text, re.M)
    if not found:
        sys.exit(f"FAIL {level}: no '{name}' line in {summary}")
    figures[name] = [float(value) for value in found.groups()]

# pending keys are NAME:CHECK or NAME:CHECK:ITEM, with * allowed
pending = []
pending_file = Path("signoff/pending")
if pending_file.is_file():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.append(line.split()[0])


def listed(check):
    for key in pending:
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatch(level, parts[0]) and fnmatch.fnmatch(check, parts[1]):
            return key
    return None


failures = 0
results = [
    ("setup", figures["setup"][0] >= 0, "slack", f"setup WNS {figures['setup'][0]:.1f} ps, TNS {figures['setup'][1]:.1f} ps"),
    ("hold", figures["hold"][0] >= 0, "slack", f"hold WNS {figures['hold'][0]:.1f} ps, TNS {figures['hold'][1]:.1f} ps"),
    ("markers", figures["markers"][0] == 0, "routing", f"{int(figures['markers'][0])} router markers"),
]
for name, met, check, figure in results:
    if name not in judged:
        continue
    if met:
        print(f"pass {level} {name}: {figure}")
        continue
    key = listed(check)
    if key:
        print(f"open {level} {name}: {figure}, listed as {key}")
    else:
        print(f"FAIL {level} {name}: {figure}, not listed in signoff/pending")
        failures += 1
sys.exit(1 if failures else 0)

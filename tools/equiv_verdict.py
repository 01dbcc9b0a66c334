#!/usr/bin/env python3
import json
import sys

if len(sys.argv) != 4 or sys.argv[2] not in ("EQUIVALENT", "NOT-EQUIVALENT"):
    sys.exit("usage: equiv_verdict.py REPORT EQUIVALENT|NOT-EQUIVALENT NAME")
path, expected, name = sys.argv[1:]

try:
    with open(path) as source:
        report = json.load(source)
    verdict = report["verdict"]
    exit_code = report["exit_code"]
    end = report["end"]
    counted = report["counted"]
    wall = report["resources"]["wall_s"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"{name}: cannot read {path}: {error}")

# an undecided proof (exit 2) or a refused input is never taken as a verdict
wanted_exit = 0 if expected == "EQUIVALENT" else 1
summary = (f"{name}: {verdict} (exit {exit_code}), {counted['outputs_compared']} outputs and "
           f"{counted['box_pins_compared']} macro pins compared, {wall:.0f} s")
print(summary)
if verdict != expected or exit_code != wanted_exit or (expected == "EQUIVALENT" and end != "pass"):
    sys.exit(f"{name}: expected {expected} (exit {wanted_exit})")

#!/usr/bin/env python3
import re
import sys
from pathlib import Path

ITEM = re.compile(r"\{([^}]*)\}|(\S+)")
RUNS = {
    ("slice", "setup"): "slice_slow.txt",
    ("slice", "hold"): "slice_fast.txt",
    ("top", "setup"): "top_slow.txt",
    ("top", "hold"): "top_fast.txt",
    ("flat", "setup"): "flat.txt",
    ("flat", "hold"): "flat.txt",
}
VIEWS = ("slice", "top", "flat")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def items(line):
    return [braced or plain for braced, plain in ITEM.findall(line)]


folder = Path(sys.argv[1])
slack = {}
pins = {}
budgets = {}
untimed = {}
period = None
for name in sorted(set(RUNS.values())):
    path = folder / name
    if not path.is_file():
        fail(f"{path}: missing")
    for line in path.read_text().splitlines():
        fields = items(line)
        if fields[:1] == ["budget"] and len(fields) == 6:
            budgets[(fields[3], fields[4])] = fields[5].split()
        elif fields[:1] == ["untimed"] and len(fields) == 6:
            untimed[(fields[3], fields[4], fields[2])] = fields[5].split()
        elif fields[:1] == ["period"] and len(fields) == 6:
            period = float(fields[5])
        elif len(fields) == 8 and fields[0] in VIEWS and fields[2] in ("setup", "hold"):
            view, corner, check, group, direction, value, pin, basis = fields
            if (view, check) not in RUNS or RUNS[(view, check)] != name:
                fail(f"{path}: {view} {check} in the wrong file")
            if value not in ("none", "clock"):
                try:
                    float(value)
                except ValueError:
                    fail(f"{path}: cannot read slack '{value}'")
            slack[(group, direction, view, check)] = (value, basis)
            pins[(group, direction, view, check)] = pin
        else:
            fail(f"{path}: cannot read '{line}'")

if period is None:
    fail("no clock period in slice_slow.txt")
if not budgets:
    fail("no port budgets in slice_slow.txt")

# every group and direction timed in every view and check
for group, direction in budgets:
    for view, check in RUNS:
        if (group, direction, view, check) not in slack:
            fail(f"{group} {direction}: no {check} figure in the {view} view")
for group, direction, view, check in slack:
    if (group, direction) not in budgets:
        fail(f"{group} {direction}: slack but no budget")


def budget(group, direction):
    values = sorted({entry.split(":")[0] for entry in budgets[(group, direction)]})
    if values == ["-"]:
        return "-", "-"
    if "-" in values:
        fail(f"{group} {direction}: ports without an external delay")
    outside = "/".join(values)
    inside = "/".join(f"{period - float(value):.0f}" for value in values)
    return outside, inside


def figure(group, direction, view, check):
    value, basis = slack[(group, direction, view, check)]
    if value == "none":
        return "no path"
    if value == "clock":
        return "clock"
    return value + ("*" if basis == "estimate" else "")


print(f"func mode, core_clk {period:.0f} ps; setup at the slow corner, hold at the fast one; slack in ps")
print("* rests on the slices' timing views or on a macro's typical-only view (estimate)")
header = f"{'group':6} {'dir':3} {'outside':>8} {'inside':>8}"
header += "".join(f" {'setup ' + view:>12}" for view in VIEWS)
header += "".join(f" {'hold ' + view:>12}" for view in VIEWS)
print(header)
for group, direction in budgets:
    outside, inside = budget(group, direction)
    row = f"{group:6} {direction[:3]:3} {outside:>8} {inside:>8}"
    for check in ("setup", "hold"):
        row += "".join(f" {figure(group, direction, view, check):>12}" for view in VIEWS)
    print(row)

print()
print("slice ports without a timed path in the slice alone (all others have one)")
for group, direction in budgets:
    for check in ("setup", "hold"):
        if group == "clock":
            continue
        if (group, direction, check) not in untimed:
            fail(f"{group} {direction}: no {check} list of untimed ports")
        names = untimed[(group, direction, check)]
        if names:
            print(f"{group:6} {direction[:3]:3} {check:5} {' '.join(names)}")

print()
print("worst pin of each figure")
for group, direction in budgets:
    for check in ("setup", "hold"):
        named = [f"{view} {pins[(group, direction, view, check)]}" for view in VIEWS]
        print(f"{group:6} {direction[:3]:3} {check:5} " + ", ".join(named))

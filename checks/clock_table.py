#!/usr/bin/env python3
import statistics
import sys
from pathlib import Path

SLICES = [f"u_slice{index}" for index in range(6)]
CORNERS = ("slow", "fast")
SIDES = ("west", "east")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def value(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: cannot read '{line}'")


def read_corner(path, corner):
    if not path.is_file():
        fail(f"{path}: missing")
    found = {"means": {}, "slices": {}, "registers": {}, "unmatched": {}}
    named = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "corner":
            named = fields[1]
        elif len(fields) == 4 and fields[0] == "mean" and fields[1] in ("flat", "top"):
            found["means"][fields[1]] = (value(fields[2], path, line), int(value(fields[3], path, line)))
        elif len(fields) == 7 and fields[0] == "slice" and fields[2] == "pin" and fields[4] == "mean":
            found["slices"][fields[1]] = (value(fields[3], path, line), value(fields[5], path, line),
                                          int(value(fields[6], path, line)))
        elif len(fields) == 7 and fields[0] == "register" and fields[2] in SIDES:
            slice_name, side, port, register = fields[1:5]
            found["registers"].setdefault((slice_name, side), []).append(
                (port, register, value(fields[5], path, line)))
        elif len(fields) == 4 and fields[0] == "unmatched" and fields[2] in SIDES:
            found["unmatched"].setdefault((fields[1], fields[2]), []).append(fields[3])
        else:
            fail(f"{path}: cannot read '{line}'")
    if named != corner:
        fail(f"{path}: corner {named}, expected {corner}")
    for which in ("flat", "top"):
        if which not in found["means"]:
            fail(f"{path}: no {which} mean")
    for slice_name in SLICES:
        if slice_name not in found["slices"]:
            fail(f"{path}: no clock pin line of {slice_name}")
        for side in SIDES:
            if not found["registers"].get((slice_name, side)):
                fail(f"{path}: {slice_name} has no {side} port register")
    return found


folder = Path(sys.argv[1])
corners = {corner: read_corner(folder / f"flat_{corner}.txt", corner) for corner in CORNERS}

distance_path = folder / "distances.txt"
if not distance_path.is_file():
    fail(f"{distance_path}: missing")
distances = {}
for line in distance_path.read_text().splitlines():
    fields = line.split()
    if len(fields) != 5 or fields[0] != "distance" or fields[1] not in SIDES:
        fail(f"{distance_path}: cannot read '{line}'")
    distances[(fields[1], fields[2], fields[3])] = value(fields[4], distance_path, line)

print("func mode, core_clk rising edge, arrival midway between early and late, in ps")
for corner, found in corners.items():
    flat_mean, flat_count = found["means"]["flat"]
    top_mean, top_count = found["means"]["top"]
    print()
    print(f"corner {corner}: mean of all {flat_count} registers {flat_mean:.1f}, "
          f"of the top's own {top_count} {top_mean:.1f}")
    print(f"{'slice':8} {'pin':>7} {'mean':>7} {'west min':>9} {'west max':>9} {'east min':>9} {'east max':>9}")
    for slice_name in SLICES:
        pin, mean, count = found["slices"][slice_name]
        row = f"{slice_name:8} {pin:7.1f} {mean:7.1f}"
        for side in SIDES:
            times = [time for _, _, time in found["registers"][(slice_name, side)]]
            row += f" {min(times):9.1f} {max(times):9.1f}"
        print(row)

# port registers of the trace, by their names inside the slice
print()
print("port registers that the trace found in each slice")
sets = {}
for corner, found in corners.items():
    for (slice_name, side), registers in found["registers"].items():
        sets.setdefault(side, set()).add(frozenset((port, register) for port, register, _ in registers))
for side in SIDES:
    pairs = sorted(next(iter(sets[side])))
    agree = "the same in every slice and corner" if len(sets[side]) == 1 else "NOT the same in every slice and corner"
    registers = {register for _, register in pairs}
    print(f"{side}: {len(registers)} registers on {len({port for port, _ in pairs})} ports, {agree}")
    unmatched = sorted({port for found in corners.values() for (_, which), ports in found["unmatched"].items()
                        if which == side for port in ports})
    if unmatched:
        print(f"{side}: ports without one: {' '.join(unmatched)}")

# distances in the slice layout
print()
print("distance from register centre to pin centre in the slice layout, Manhattan, in um")
print(f"{'side':5} {'count':>6} {'min':>7} {'median':>7} {'max':>7}")
for side in SIDES:
    values = []
    for pairs in sets[side]:
        for port, register in pairs:
            if (side, port, register) not in distances:
                fail(f"{distance_path}: no distance of {side} register {register} to {port}")
    for port, register in sorted(next(iter(sets[side]))):
        values.append(distances[(side, port, register)])
    print(f"{side:5} {len(values):6} {min(values):7.1f} {statistics.median(values):7.1f} {max(values):7.1f}")

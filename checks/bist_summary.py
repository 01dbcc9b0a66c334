#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MACROS = 66
MACROS_PER_SLICE = 11
MARCH_OPERATIONS = 2560
LIMIT = 5000

FAULT_LINE = re.compile(r"macro fault: (\S+) read bit (\d+) stuck at (\d+)$")
CYCLES_LINE = re.compile(r"(?:FIGURE mbist_cycles (\d+)|note \S+ at .*: March C- took (\d+) core cycles)$")
FLAGS_LINE = re.compile(r"MBIST FLAGS ([0-9a-fA-FxXzZ]{17}) set:(.*)$")
RUN_FOLDER = re.compile(r"(rtl|netlist)_(\d+(?:\.\d+)?)$")


def read_table(path):
    runs = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            name, index, pattern, bit, value = fields
            if index == "-":
                runs.append((name, None, None, None))
                continue
            if not (0 <= int(index) < MACROS) or int(value) not in (0, 1):
                sys.exit(f"{path}:{number}: index or value out of range")
            runs.append((name, int(index), int(bit), int(value)))
    if not runs:
        sys.exit(f"{path}: no runs")
    return runs


def macro_name(index):
    slice_number, macro = divmod(index, MACROS_PER_SLICE)
    if macro == 0:
        return slice_number, "group table", r"u_group_collar"
    if macro < 3:
        return slice_number, f"bin map {macro - 1}", rf"g_map\[{macro - 1}\]"
    return slice_number, f"counter {macro - 3}", rf"g_counter\[{macro - 3}\]"


def describe(index, bit, value):
    if index is None:
        return "no fault"
    slice_number, name, _ = macro_name(index)
    return f"slice {slice_number} {name} ({index}) bit {bit} stuck-at-{value}"


def judge(folder, name, index, bit, value):
    problems = []
    log_path = folder / f"{name}.log"
    code_path = folder / f"{name}.rc"
    if not log_path.is_file() or not code_path.is_file():
        return None, "-", [f"no log or exit code in {folder}"]
    code = code_path.read_text().strip()
    if code != "0":
        problems.append(f"exit {code}")

    lines = [line.rstrip() for line in log_path.read_text(errors="replace").splitlines()]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        problems.append("no BENCH PASS")
    for line in lines:
        if line.startswith("ERROR run"):
            problems.append(line.split(": ", 1)[-1])
            break

    # the planted fault must sit in exactly the named macro
    planted = [FAULT_LINE.search(line) for line in lines if "macro fault:" in line]
    if any(match is None for match in planted):
        return None, "-", [f"{log_path}: cannot read a macro fault line"]
    if index is None:
        if planted:
            problems.append(f"fault planted in {planted[0].group(1)}")
    else:
        slice_number, _, instance = macro_name(index)
        expected_path = re.compile(rf"\.u_slice{slice_number}\.\\?{instance}\.")
        if len(planted) != 1:
            problems.append(f"{len(planted)} macros planted, expected 1")
        elif not expected_path.search(planted[0].group(1)):
            problems.append(f"fault planted in {planted[0].group(1)}")
        elif (int(planted[0].group(2)), int(planted[0].group(3))) != (bit, value):
            problems.append("planted bit or value differs from the table")

    cycles = None
    for line in lines:
        match = CYCLES_LINE.search(line)
        if match:
            cycles = int(match.group(1) or match.group(2))
            break
    if cycles is None:
        problems.append("no cycle count")
    elif not MARCH_OPERATIONS <= cycles <= LIMIT:
        problems.append(f"{cycles} cycles")

    flags = "-"
    for line in lines:
        match = FLAGS_LINE.search(line)
        if match:
            flags = match.group(2).strip()
            expected = "none" if index is None else str(index)
            if flags != expected:
                problems.append(f"flags {flags}, expected {expected}")
            break
    else:
        problems.append("no MBIST_FAIL read")
    return cycles, flags, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("folders", nargs="+", help="LEVEL_PERIOD folder of logs, such as build/bist/rtl_0.727")
    args = parser.parse_args()

    runs = read_table(args.table)
    passed = failed = 0
    for folder in map(Path, args.folders):
        match = RUN_FOLDER.search(folder.name)
        if not match:
            sys.exit(f"{folder}: the folder name gives no level and period")
        level = f"{match.group(1)} {match.group(2)} ns"
        for name, index, bit, value in runs:
            cycles, flags, problems = judge(folder, name, index, bit, value)
            verdict = "FAIL " + "; ".join(problems) if problems else "PASS"
            cycles_text = "-" if cycles is None else str(cycles)
            print(f"{level:<16} {describe(index, bit, value):<44} cycles {cycles_text:>4} of {LIMIT}  flags {flags:<6} {verdict}")
            if problems:
                failed += 1
            else:
                passed += 1
    print(f"{passed} passed, {failed} failed")
    print("BIST RUNS PASS" if failed == 0 else "BIST RUNS FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

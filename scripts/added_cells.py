#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ("floorplan", "pdn", "scan", "global", "stitch", "place", "cts", "route", "final")
KINDS = ("synthesized", "macros", "remapped", "repair buffers", "hold buffers", "clock tree",
         "port buffers", "tie cells", "other")
MACROS = ("fakeram7_", "fakeregfile_")
REPAIR = ("rebuffer", "load_slew", "split", "wire", "max_cap", "max_length", "fanout")
CLOCK = ("clkbuf", "clkload", "clkinv", "macro_clock_buffer", "delay")

if len(sys.argv) != 4:
    sys.exit("usage: added_cells.py BUILD_DIR LEVEL CHAINS")
build, level, chains_path = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])


def unescape(name):
    return name.replace("\\", "")


def synthesized_names(path):
    names = set()
    instance = re.compile(r"\s*(\S+)\s+(\\\S+ |\S+)\s*\($")
    for line in open(path):
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            names.add(match.group(2).strip().lstrip("\\"))
    if not names:
        sys.exit(f"FAIL {path}: no instance read")
    return names


def components(path):
    cells = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return cells
        elif inside and line.lstrip().startswith("- "):
            fields = line.split()
            cells.append((unescape(fields[1]), fields[2]))
    sys.exit(f"FAIL {path}: no COMPONENTS section")


def kind(name, master, synthesized):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if master.startswith(MACROS):
        return "macros"
    if name in synthesized:
        return "synthesized"
    if master.startswith("TIE"):
        return "tie cells"
    if name.startswith("remap"):
        return "remapped"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(CLOCK):
        return "clock tree"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if name.startswith(REPAIR):
        return "repair buffers"
    return "other"


synthesized = synthesized_names(build / level / "synth" / f"{level}.v")
table = {}
others = Counter()
stage_cells = {}
for stage in STAGES:
    path = build / level / stage / f"{level}.def"
    if not path.is_file():
        sys.exit(f"FAIL {path}: missing")
    cells = components(path)
    stage_cells[stage] = dict(cells)
    counts = Counter()
    for name, master in cells:
        cell_kind = kind(name, master, synthesized)
        counts[cell_kind] += 1
        if cell_kind == "other":
            others[re.sub(r"\d+", "N", name)] += 1
    table[stage] = counts

print(f"cells of {level} by kind and stage, taps and fill apart")
print(f"{'kind':16}" + "".join(f"{stage:>10}" for stage in STAGES))
for name in KINDS + ("total", "physical"):
    row = []
    for stage in STAGES:
        counts = table[stage]
        if name == "total":
            row.append(sum(value for key, value in counts.items() if key != "physical"))
        else:
            row.append(counts[name])
    print(f"{name:16}" + "".join(f"{value:>10,}" for value in row))
print(f"synthesized netlist {len(synthesized):,} instances")
for name, count in others.most_common():
    print(f"other: {count} {name}")

# hold buffers of the routed stage by the pins they lead to
route_def = build / level / "route" / f"{level}.def"
masters = stage_cells["route"]
outputs = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
sinks_of = {}
text = open(route_def).read()
section = text[text.index("\nNETS "):text.index("\nEND NETS")]
for block in section.split("\n    - ")[1:]:
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+", 1)[0])
    driver = None
    sinks = []
    for inst, pin in pins:
        inst = unescape(inst)
        if inst == "PIN":
            continue
        if pin in outputs or pin.startswith(("rd_out", "rdata_out")):
            driver = inst
        else:
            sinks.append((inst, pin))
    if driver:
        sinks_of[driver] = sinks
if not sinks_of:
    sys.exit(f"FAIL {route_def}: no net read")


def ends(inst):
    found = set()
    for sink, pin in sinks_of.get(inst, []):
        master = masters.get(sink, "")
        if sink.startswith("hold"):
            found |= ends(sink)
        elif master.startswith(MACROS):
            found.add(("macro input", sink, pin))
        elif re.match(r"(SDF|DFF)", master):
            found.add(("register " + pin, sink, pin))
        else:
            found.add(("logic", sink, pin))
    return found


holds = [name for name, master in masters.items() if kind(name, master, synthesized) == "hold buffers"]
by_end = Counter()
end_pins = defaultdict(set)
for name in holds:
    found = ends(name)
    kinds = {end[0] for end in found}
    if "macro input" in kinds:
        by_end["macro inputs"] += 1
    elif kinds and all(name.startswith("register") for name in kinds):
        by_end[" and ".join(sorted(kinds))] += 1
    elif not kinds:
        by_end["nothing"] += 1
    else:
        by_end["logic"] += 1
    for end_kind, sink, pin in found:
        end_pins[end_kind].add((sink, pin))

driver_of = {}
for driver, sinks in sinks_of.items():
    for sink, pin in sinks:
        driver_of[sink] = driver
heads = Counter()
for name in holds:
    source = driver_of.get(name)
    if source is None or source.startswith("hold"):
        continue
    master = masters.get(source, "")
    if master.startswith(MACROS):
        heads["macro output"] += 1
    elif re.match(r"(SDF|DFF)", master):
        heads["register output"] += 1
    elif source.startswith("input"):
        heads["input port buffer"] += 1
    else:
        heads["logic"] += 1

print(f"hold buffers at route: {len(holds):,}")
for name, count in heads.most_common():
    print(f"hold buffer chains fed by {name}: {count:,}")
for name, count in by_end.most_common():
    print(f"hold buffers leading to {name}: {count:,}")
for name, pins in sorted(end_pins.items()):
    print(f"pins at the end of hold buffer chains: {name} {len(pins):,}")
macro_pins = Counter()
for inst, pin in end_pins["macro input"]:
    macro_pins[(masters[inst], re.sub(r"\[\d+\]", "", pin))] += 1
for (master, pin), count in sorted(macro_pins.items()):
    print(f"macro pins behind hold buffers: {master} {pin} {count}")

# first cell and end of every chain, for the clock arrivals
with open(chains_path, "w") as chains:
    for name in holds:
        source = driver_of.get(name)
        if source is None or source.startswith("hold"):
            continue
        for end_kind, sink, pin in sorted(ends(name)):
            print(source, masters.get(source, ""), sink, pin, end_kind.split()[0], file=chains)

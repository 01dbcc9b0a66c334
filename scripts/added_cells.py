#!/usr/bin/env python3
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ("floorplan", "pdn", "scan", "global", "stitch", "place", "cts", "route", "final")
TOP_STAGES = ("floorplan", "pdn", "scan", "global", "stitch", "place", "cts", "route", "eco", "final")
ROUTED_STAGES = ("route", "eco", "final")
NET_STAGES = ("cts", "route", "eco", "final")
KINDS = ("synthesized", "macros", "remapped", "repair buffers", "hold buffers", "clock tree",
         "port buffers", "tie cells", "other")
TOP_KINDS = ("synthesized", "remapped", "repair buffers", "hold buffers", "clock tree", "clock feeds and taps",
             "port buffers", "tie cells", "other")
NET_KINDS = ("clock", "scan enable", "slice pins", "behind slice pins", "top ports", "other signal")
CONNECTIONS = ("scan enable", "slice pins", "top ports", "other signal", "clock")
ADDED = ("repair buffers", "hold buffers", "port buffers")
SCAN_ENABLE = "scan_en"
MACROS = ("fakeram7_", "fakeregfile_")
REPAIR = ("rebuffer", "load_slew", "split", "wire", "max_cap", "max_length", "fanout")
CLOCK = ("clkbuf", "clkload", "clkinv", "macro_clock_buffer", "delay", "block_clock_", "clock_split_")
FEEDS = re.compile(r".+_(clock_tap|feed\d*|spine\d*)$")
REPEATERS = re.compile(r"(BUF|HB|INV)")
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]

if len(sys.argv) not in (3, 4):
    sys.exit("usage: added_cells.py BUILD_DIR LEVEL [CHAINS]")
build, level = Path(sys.argv[1]), sys.argv[2]


def setting(name):
    path = Path("flow") / level / "settings.tcl"
    if not path.is_file():
        sys.exit(f"FAIL {path}: missing")
    match = re.search(rf"^set {name} \{{([^}}]*)\}}", path.read_text(), re.M)
    if not match:
        sys.exit(f"FAIL {path}: no {name}")
    return match.group(1).split()


blocks = setting("blocks")
if not blocks and len(sys.argv) != 4:
    sys.exit("usage: added_cells.py BUILD_DIR LEVEL CHAINS")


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
    if master in blocks:
        return "slices"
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
    if FEEDS.match(name):
        return "clock feeds and taps"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if name.startswith(REPAIR):
        return "repair buffers"
    return "other"


def read_lef(path, views):
    if not path.is_file():
        sys.exit(f"FAIL {path}: missing")
    master = pin = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            master = fields[1]
            views[master] = {"size": None, "pins": {}}
        elif master and fields[0] == "SIZE":
            views[master]["size"] = (float(fields[1]), float(fields[3]))
        elif master and fields[0] == "PIN":
            pin = fields[1]
            views[master]["pins"][pin] = "INPUT"
        elif master and pin and fields[0] == "DIRECTION":
            views[master]["pins"][pin] = fields[1]
        elif master and fields[0] == "END" and fields[1:] == [pin]:
            pin = None
        elif master and fields[0] == "END" and fields[1:] == [master]:
            if views[master]["size"] is None:
                sys.exit(f"FAIL {path}: {master} has no SIZE")
            master = None


def cell_area(master):
    width, height = views[master]["size"]
    return width * height


def port_directions(path):
    directions = {}
    inside = False
    for line in open(path):
        if line.startswith("PINS "):
            inside = True
        elif line.startswith("END PINS"):
            return directions
        elif inside:
            match = re.match(r"\s*- (\S+) \+ NET \S+.*\+ DIRECTION (\w+)", line)
            if match:
                directions[unescape(match.group(1))] = match.group(2)
    sys.exit(f"FAIL {path}: no PINS section")


# routed wire as the sign-off counts it, segment centre lines without vias
# and patches
WIRE = re.compile(r"\b(ROUTED|FIXED|COVER|NEW)\b|\bVIRTUAL\b|\bRECT\s*\([^)]*\)|\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def wire_length(text):
    length = 0
    last = None
    drawn = True
    for match in WIRE.finditer(text):
        word = match.group(0)
        if match.group(1):
            last = None
            drawn = True
        elif word == "VIRTUAL":
            drawn = False
        elif match.group(2):
            x, y = match.group(2), match.group(3)
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None and drawn:
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            drawn = True
    return length


def read_nets(path):
    nets = []
    lines = []
    inside = False

    def close():
        text = "".join(lines)
        head = re.split(r"\s\+\s", text, maxsplit=1)[0]
        routed = re.search(r"\+ (ROUTED|FIXED|COVER)\b", text)
        pins = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets.append({"pins": pins, "routed": bool(routed), "length": wire_length(text[routed.start():]) if routed else 0})

    for line in open(path):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            if lines:
                close()
            return nets
        elif inside:
            if line.lstrip().startswith("- ") and lines:
                close()
                lines = []
            lines.append(line)
    sys.exit(f"FAIL {path}: no NETS section")


def print_table(title, rows, stages, number, width=16):
    print(title)
    print(f"{'kind':{width}}" + "".join(f"{stage:>10}" for stage in stages))
    for name, values in rows:
        print(f"{name:{width}}" + "".join(f"{number(value):>10}" for value in values))


synthesized = synthesized_names(build / level / "synth" / f"{level}.v")
stages = TOP_STAGES if blocks else STAGES
table = {}
areas = {}
others = Counter()
stage_cells = {}
views = {}
if blocks:
    if "FLOW_HOME" not in os.environ:
        sys.exit("FAIL FLOW_HOME is not set, so the cell sizes cannot be read")
    for name in CELL_LEFS:
        read_lef(Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef" / name, views)
    for block in blocks:
        read_lef(build / block / "abstract" / f"{block}.lef", views)
for stage in stages:
    path = build / level / stage / f"{level}.def"
    if not path.is_file():
        sys.exit(f"FAIL {path}: missing")
    cells = components(path)
    stage_cells[stage] = dict(cells)
    counts = Counter()
    area = Counter()
    for name, master in cells:
        cell_kind = kind(name, master, synthesized)
        counts[cell_kind] += 1
        if cell_kind == "other":
            others[re.sub(r"\d+", "N", name)] += 1
        if blocks:
            if master not in views:
                sys.exit(f"FAIL {path}: no size for {master} ({name})")
            area[cell_kind] += cell_area(master)
    table[stage] = counts
    areas[stage] = area

# Kinds that the level's list does not name still get a row, so no cell
# drops out of the table unseen.
kinds = TOP_KINDS if blocks else KINDS
apart = ("slices", "physical") if blocks else ("physical",)
kinds += tuple(sorted({name for counts in table.values() for name in counts} - set(kinds) - set(apart)))
width = 22 if blocks else 16
rows = []
for name in kinds + ("total",) + apart:
    row = []
    for stage in stages:
        counts = table[stage]
        if name == "total":
            row.append(sum(value for key, value in counts.items() if key not in apart))
        else:
            row.append(counts[name])
    rows.append((name, row))
print_table(f"cells of {level} by kind and stage, taps and fill apart", rows, stages, lambda value: f"{value:,}", width)
if blocks:
    rows = []
    for name in kinds + ("total",):
        row = []
        for stage in stages:
            area = areas[stage]
            row.append(sum(value for key, value in area.items() if key not in apart) if name == "total" else area[name])
        rows.append((name, row))
    print_table(f"cell area of {level} by kind and stage (um2)", rows, stages, lambda value: f"{value:,.1f}", width)
print(f"synthesized netlist {len(synthesized):,} instances")
for name, count in others.most_common():
    print(f"other: {count} {name}")

# the top's nets
# A clock net lies on the way from a clock port to the clock pins, through
# buffers, inverters and clock gates. A connection is a net of the
# synthesized netlist with the buffers that the layout put into it, and
# takes its kind from the pins at its ends: the scan enable tree, a slice
# pin, a top port or none of these. Its nets that do not touch the slice
# pin itself stand behind the slice pins.
if blocks:
    clock_ports = setting("clock_ports")
    wire = {}
    wire_by_driver = {}
    wire_by_group = {}
    net_counts = {}
    added = {}
    for stage in NET_STAGES:
        path = build / level / stage / f"{level}.def"
        cells = stage_cells[stage]
        ports = port_directions(path)
        nets = read_nets(path)
        if not nets:
            sys.exit(f"FAIL {path}: no net read")
        if stage in ROUTED_STAGES and not any(net["routed"] for net in nets):
            sys.exit(f"FAIL {path}: no routed net")

        def direction(inst, pin):
            if inst == "PIN":
                if pin not in ports:
                    sys.exit(f"FAIL {path}: no direction for port {pin}")
                return "OUTPUT" if ports[pin] == "INPUT" else "INPUT"
            master = cells.get(inst)
            if master not in views or pin not in views[master]["pins"]:
                sys.exit(f"FAIL {path}: no direction for {inst}/{pin} ({master})")
            return views[master]["pins"][pin]

        driver_of = {}
        loads_of = {}
        outputs_of = defaultdict(list)
        for index, net in enumerate(nets):
            drivers = [(inst, pin) for inst, pin in net["pins"] if direction(inst, pin) == "OUTPUT"]
            driver_of[index] = drivers[0] if drivers else None
            loads_of[index] = [(inst, pin) for inst, pin in net["pins"] if (inst, pin) not in drivers]
            for inst, pin in drivers:
                if inst != "PIN":
                    outputs_of[inst].append(index)

        def cell_kind(inst):
            return kind(inst, cells[inst], synthesized)

        def at_slice(inst):
            return inst != "PIN" and cells[inst] in blocks

        def is_added(inst):
            return inst != "PIN" and cell_kind(inst) in ADDED and REPEATERS.match(cells[inst])

        clock = set()
        queue = [index for index, net in enumerate(nets) if any(inst == "PIN" and pin in clock_ports for inst, pin in net["pins"])]
        if not queue:
            sys.exit(f"FAIL {path}: no net of the clock ports {' '.join(clock_ports)}")
        while queue:
            index = queue.pop()
            if index in clock:
                continue
            clock.add(index)
            for inst, pin in loads_of[index]:
                if inst == "PIN" or at_slice(inst):
                    continue
                master = cells[inst]
                if REPEATERS.match(master) or (master.startswith("ICG") and pin == "CLK"):
                    queue.extend(outputs_of[inst])

        connection_of = {}
        group_of = {}
        buffers = Counter()
        buffer_area = Counter()
        for index in range(len(nets)):
            driver = driver_of[index]
            if driver is not None and is_added(driver[0]):
                continue
            members = [index]
            repeaters = []
            ends = []
            queue = [index]
            while queue:
                current = queue.pop()
                for inst, pin in loads_of[current]:
                    if is_added(inst):
                        repeaters.append(inst)
                        queue.extend(outputs_of[inst])
                        members.extend(outputs_of[inst])
                    else:
                        ends.append((inst, pin))
            pins = ends + ([driver] if driver else [])
            groups = {re.sub(r"\[\d+\]$", "", pin) for inst, pin in pins if at_slice(inst)}
            if index in clock:
                connection = "clock"
            elif driver == ("PIN", SCAN_ENABLE):
                connection = "scan enable"
            elif groups:
                connection = "slice pins"
            elif any(inst == "PIN" for inst, pin in pins):
                connection = "top ports"
            else:
                connection = "other signal"
            group = " and ".join(sorted(groups))
            for member in members:
                connection_of[member] = connection
                group_of[member] = group
            for inst in repeaters:
                buffers[(connection, cell_kind(inst))] += 1
                buffer_area[(connection, cell_kind(inst))] += cell_area(cells[inst])
        added[stage] = (buffers, buffer_area)

        by_kind = Counter()
        by_driver = Counter()
        by_group = Counter()
        counts = Counter()
        for index, net in enumerate(nets):
            if index in clock:
                net_kind = "clock"
            else:
                net_kind = connection_of.get(index, "other signal")
            if net_kind == "slice pins":
                by_group[group_of[index]] += net["length"]
                if not any(at_slice(inst) for inst, pin in net["pins"]):
                    net_kind = "behind slice pins"
            counts[net_kind] += 1
            by_kind[net_kind] += net["length"]
            driver = driver_of[index]
            if driver is None:
                by_driver["no driver"] += net["length"]
            elif driver[0] == "PIN":
                by_driver["top ports"] += net["length"]
            else:
                by_driver[cell_kind(driver[0])] += net["length"]
        net_counts[stage] = counts
        if stage in ROUTED_STAGES:
            units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(path).read(4096)).group(1))
            wire[stage] = {name: value / units for name, value in by_kind.items()}
            wire_by_driver[stage] = {name: value / units for name, value in by_driver.items()}
            wire_by_group[stage] = {name: value / units for name, value in by_group.items()}

    rows = [(name, [net_counts[stage][name] for stage in NET_STAGES]) for name in NET_KINDS]
    rows.append(("total", [sum(net_counts[stage].values()) for stage in NET_STAGES]))
    print_table(f"nets of {level} by kind", rows, NET_STAGES, lambda value: f"{value:,}", width)
    rows = [(name, [wire[stage].get(name, 0.0) for stage in ROUTED_STAGES]) for name in NET_KINDS]
    rows.append(("total", [sum(wire[stage].values()) for stage in ROUTED_STAGES]))
    print_table(f"wire of {level} by kind of net (um)", rows, ROUTED_STAGES, lambda value: f"{value:,.0f}", width)
    drivers = kinds + ("slices", "top ports")
    drivers += tuple(sorted({name for stage in ROUTED_STAGES for name in wire_by_driver[stage]} - set(drivers)))
    rows = [(name, [wire_by_driver[stage].get(name, 0.0) for stage in ROUTED_STAGES]) for name in drivers]
    print_table(f"wire of {level} by kind of the net's driver (um)", rows, ROUTED_STAGES, lambda value: f"{value:,.0f}", width)
    groups = sorted({name for stage in ROUTED_STAGES for name in wire_by_group[stage]}, key=lambda name: -wire_by_group["final"].get(name, 0.0))
    rows = [(name, [wire_by_group[stage].get(name, 0.0) for stage in ROUTED_STAGES]) for name in groups]
    print_table(f"wire of {level} at slice pins by pin group (um)", rows, ROUTED_STAGES, lambda value: f"{value:,.0f}", width)
    pairs = [(connection, name) for connection in CONNECTIONS for name in ADDED
             if any(added[stage][0][(connection, name)] for stage in NET_STAGES)]
    rows = [(f"{connection}, {name}", [added[stage][0][(connection, name)] for stage in NET_STAGES]) for connection, name in pairs]
    print_table(f"buffers added to {level} by the connection they serve", rows, NET_STAGES, lambda value: f"{value:,}", 34)
    rows = [(f"{connection}, {name}", [added[stage][1][(connection, name)] for stage in NET_STAGES]) for connection, name in pairs]
    print_table(f"area of the buffers added to {level} by connection (um2)", rows, NET_STAGES, lambda value: f"{value:,.1f}", 34)
    for stage in ("cts", "final"):
        trunk = [name for name in stage_cells[stage] if name.startswith("block_clock_")]
        area = sum(cell_area(stage_cells[stage][name]) for name in trunk)
        print(f"clock tree at {stage}: {len(trunk)} block_clock_ buffers of the slices' trunk and the register line, {area:.1f} um2")
    sys.exit(0)

# hold buffers of the routed stage by the pins they lead to
chains_path = Path(sys.argv[3])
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

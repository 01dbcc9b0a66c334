#!/usr/bin/env python3
import argparse
import os
import re
import sys

import yaml

parser = argparse.ArgumentParser()
parser.add_argument("synth_job", help="equiv.yaml of synthesis, run from the folder above it")
parser.add_argument("out")
parser.add_argument("--base", required=True, help="folder that eqcheck runs in")
parser.add_argument("--reference", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--budget", type=int, required=True, help="budget_wall_s")
parser.add_argument("--constant", action="append", default=[], metavar="PORT=0|1")
args = parser.parse_args()

base = os.path.realpath(args.base)
synth_base = os.path.dirname(os.path.dirname(os.path.realpath(args.synth_job)))


# eqcheck refuses a path through a link and an input in its own folder
def below_base(path, start=None):
    full = os.path.realpath(os.path.join(start, path) if start else path)
    relative = os.path.relpath(full, base)
    if relative.startswith("..") or os.sep not in relative:
        sys.exit(f"{path} is not in a folder below {base}")
    return relative


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


with open(args.synth_job) as source:
    lines = source.read().splitlines()
synth = yaml.safe_load("\n".join(lines))
for key in ("input_paths", "verilog_design1_top", "liberty_files", "clock", "reset"):
    if key not in synth:
        sys.exit(f"{args.synth_job} has no {key}")

constants = dict(synth.get("constants") or {})
for item in args.constant:
    match = re.fullmatch(r"(\w+)=([01])", item)
    if not match:
        sys.exit(f"cannot read constant {item}")
    constants[match.group(1)] = int(match.group(2))

reference = below_base(args.reference)
boxes = below_base(args.reference + ".boxes")
netlist = below_base(args.netlist)

# keys of the synthesis job are kept in their order, paths are moved to
# the new folder and the job's own keys replace those of synthesis
replaced = {
    "hints": quoted(below_base(hint, synth_base) for hint in synth.get("hints", [])),
    "threads": str(args.threads),
    "budget_wall_s": str(args.budget),
    "report_json": f"'{below_base(args.report)}'",
}
job = ["input_paths:", f"  - {quoted([reference, boxes])}", f"  - {quoted([netlist, boxes])}"]
for line in lines:
    match = re.match(r"(\w+):", line)
    if not match or match.group(1) in ("input_paths", "constants", "log_file"):
        continue
    key = match.group(1)
    job.append(f"{key}: {replaced.pop(key)}" if key in replaced else line)
job += [f"{key}: {value}" for key, value in replaced.items()]
if constants:
    job.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}")

text = "\n".join(job) + "\n"
yaml.safe_load(text)
with open(args.out, "w") as target:
    target.write(text)

#!/usr/bin/env python3
import json
import sys

level, rtl_dir, *extra = sys.argv[1:]
with open(f"designs/{level}.json") as design:
    files = json.load(design)["files"]
for path in ["sim/fakeram7_256x32.sv", "sim/fakeregfile_128x64.sv", "sim/ICGx1_ASAP7_75t_R.sv"]:
    print(path)
for path in files:
    print(path.replace("rtl/", f"{rtl_dir}/", 1) if path.startswith("rtl/") else path)
for path in extra:
    print(path)

include = "signoff/ecmp_slice.limits.toml"
design = "designs/ecmp_slice.json"

[files]
synth = "build/ecmp_slice/synth/ecmp_slice.v"
def = "build/ecmp_slice/final/ecmp_slice.def"
gds = "build/ecmp_slice/final/ecmp_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecmp_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ecmp_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecmp_slice.sdc"]

# slice budgets, derived in doc/specification.rst
[[timing.port]]
name = "west*"
modes = ["func", "mbist"]
input_ns = [0.01, 0.465]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "east*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bist_mode"
modes = ["func", "mbist"]
input_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "west*"
modes = ["shift"]
input_ns = [0.01, 4.04]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "east*"
modes = ["shift"]
output_ns = [0.0, 4.04]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.04]
output_ns = [0.0, 4.04]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bist_mode"
modes = ["shift"]
input_ns = [0.0, 4.04]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.436]
output_ns = [0.0, 0.436]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["west_desc[158]", "west_desc[159]", "scan_mode"]
reason = "the descriptor's spare bits are ignored by the specification, and scan_mode is part of the partition's test interface but selects nothing inside the slice, whose clock gates and scan muxes take scan_en"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

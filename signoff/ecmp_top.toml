include = "signoff/ecmp_top.limits.toml"
design = "designs/ecmp_top.json"
patience = 3

[files]
synth = "build/ecmp_top/synth/ecmp_top.v"
def = "build/ecmp_top/final/ecmp_top.def"
gds = "build/ecmp_top/final/ecmp_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecmp_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ecmp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecmp_top.sdc"]

# top ports outside the specification's list
[[timing.port]]
name = "fabric_rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in[53]"
modes = ["func", "mbist"]
input_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out[53]"
modes = ["func", "mbist"]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.436]
output_ns = [0.0, 0.436]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "ecmp_slice"
lef = "build/ecmp_slice/abstract/ecmp_slice.lef"
gds = "build/ecmp_slice/final/ecmp_slice.gds"
lib = { slow = "build/ecmp_slice/abstract/ecmp_slice_slow.lib", typical = "build/ecmp_slice/abstract/ecmp_slice_typical.lib", fast = "build/ecmp_slice/abstract/ecmp_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave starts a transfer on NONSEQ and SEQ alike, which htrans[1] alone tells apart from IDLE and BUSY"

# register bridge between fabric_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.fabric_req", "u_bridge.fabric_flag", "u_bridge.fabric_seen", "u_bridge.core_ack", "u_bridge.core_flag", "u_bridge.core_seen"]
reason = "request and acknowledge of the bridge's four-phase handshake and the two reset flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.fabric_addr", "u_bridge.fabric_write", "u_bridge.fabric_wdata", "u_bridge.core_rdata", "u_bridge.core_error"]
reason = "command and response words are held while the request or acknowledge that enables their capture passes its synchronizer"

# Top level sign-off

include = "signoff/raim_top.limits.toml"
design = "designs/raim_top.json"

[files]
synth = "build/raim_top/synth.v"
def = "build/raim_top/final.def"
gds = "build/raim_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/raim_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raim_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# drive and load of every port
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# scan outputs in functional mode, timed as core outputs
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"

# hardened slice, views written from the placed slice
[[macro]]
name = "raim_slice"
lef = "build/raim_slice/raim_slice.lef"
lib = { slow = "build/raim_slice/raim_slice_SS.lib", typical = "build/raim_slice/raim_slice_TT.lib", fast = "build/raim_slice/raim_slice_FF.lib" }
gds = "build/raim_slice/final.gds"

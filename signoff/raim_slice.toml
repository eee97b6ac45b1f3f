# Slice partition sign-off

include = "signoff/raim_slice.limits.toml"
design = "designs/raim_slice.json"

[files]
synth = "build/raim_slice/synth.v"
def = "build/raim_slice/final.def"
gds = "build/raim_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/raim_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raim_slice.shift.sdc"]

# PHY pins, against the lane and transmit clocks at their pins
[[timing.port]]
name = "phy_rx_*"
modes = ["func"]
input_ns = [0.100, 0.450]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "phy_tx_*"
modes = ["func"]
output_ns = [-0.030, 0.450]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# core-side ports, budgets derived from the top's (doc/constraints.rst)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.400]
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
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"

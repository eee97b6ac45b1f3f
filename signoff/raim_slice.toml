# Slice partition sign-off

include = "signoff/raim_slice.limits.toml"
design = "designs/raim_slice.json"

# The slice is tested where it stands, in the whole top's bench, whose runs took up to 39.8 s of the usual 40 s
# on a loaded machine, so every tool gets twice its usual time.
patience = 2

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

# lockup latches that scan stitching adds where a chain passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that changes clock tree passes a lockup latch, so that shift holds across the two trees"

# clock-domain crossings, as the specification lists them under Clocks and modes
[[crossing]]
scheme = "synchroniser"
from = ["arm_q", "g_channel[*].u_buffer.u_read_gray.gray_q", "g_channel[*].u_buffer.u_write_gray.gray_q", "g_channel[*].u_lane_rx.locked", "g_channel[*].u_lane_rx.started", "g_tx[*].u_tx_fifo.u_read_gray.gray_q", "g_tx[*].u_tx_fifo.u_write_gray.gray_q", "retime_core", "tx_beat", "g_tx[*].u_tx_fifo.slot_mark", "g_channel[*].u_buffer.overrun"]
reason = "Gray pointers of the elastic buffers and transmit FIFOs, and the single-bit arm, lock, start, overrun and transmit re-time flags, the transmit clock beat and the slot-0 mark of the transmit timing, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "rx_rst_n"]
reason = "each reset input is asserted asynchronously and released through a reset synchronizer in every domain that it resets"

[[crossing]]
scheme = "other"
from = ["g_channel[*].u_buffer.storage_word", "g_channel[*].u_buffer.storage_overrun", "g_channel[*].u_buffer.storage_align"]
reason = "elastic buffer words. The read address moves on the top's credit pop, which counts only words that the synchronized write pointers (dsk_wcount) show as written, so the select follows from the synchronizers through the top; a word popped before it was written is flagged by the stale-word check (Scampi-RAIM interface, Credit pop)"

[[crossing]]
scheme = "qualified"
from = ["g_tx[*].u_tx_fifo.storage"]
reason = "transmit FIFO words, read only at addresses that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["g_channel[*].u_buffer.load_address", "start_pointer_q"]
reason = "the start pointer is held while the lane is armed, and the lane loads it only on the start that follows the synchronized arm"

[[crossing]]
scheme = "static"
from = ["target_q"]
reason = "the top holds the target count while the lane is armed, and the lane uses the comparison only while it waits after the synchronized arm (Scampi-RAIM interface, Training)"

[[crossing]]
scheme = "static"
from = ["seed_q"]
reason = "the lane seeds follow from the slice index cfg_slice, a strap that is fixed before the core reset is released"

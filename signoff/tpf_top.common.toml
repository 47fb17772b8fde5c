# PORT BUDGETS IN SHIFT
# The specification's budgets hold in func and bist. Shift keeps them, and every mode
# gives the scan ports a fifth of their clock's period.
[[timing.port]]
name = ["obs_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["pf_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["fb_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["h*"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan_en switches in scan test and is timed there, launched by the tester at the test
# clocks' falling edge.
[[timing.port]]
name = ["scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]

# CAPTURE CLOCKS
[[timing.clock]]
name = ["clk_core", "hclk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/sram/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/sram/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

# HARDENED SLICE
# Views come from the slice's own layout run, one corner a session, and the verdict from
# the slice's own sign-off of the same grade.
[[macro]]
name = "tpf_slice"
lef = "$slice_views/tpf_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/tpf_slice_slow.lib", typical = "$slice_views/tpf_slice_typical.lib", fast = "$slice_views/tpf_slice_fast.lib" }
report = "$slice_report"

# CROSSINGS
# The raw resets also reach a few registers outside the synchronizers on purpose. These
# entries come first, so that they take those crossings.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb/u_early/flag_q*"]
reason = "hresetn clears the early-transfer flag asynchronously; the flag is 0 when hresetn rises and the master drives IDLE in that cycle, so its release cannot disturb it"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_intake/obs_in_valid*", "u_intake/fb_in_valid*"]
reason = "rst_core_n takes obs_ready and fb_ready low at once, and the intake takes a beat only when its ready is high; a beat cut short by the assertion is cleared by the registered core reset within two cycles"

# The synchronizers' outputs assert without a clock, so each register that reads one is
# listed with its own reason. Any other is reported.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["core_rst_n"]
modes = ["func", "bist"]
reason = "the registered core reset: one register takes the synchronizer's output at a clk_core edge and resets all core logic and the slices from it"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_ahb/core_reset_q"]
modes = ["func", "bist"]
reason = "the AHB-Lite slave's copy of the core reset: one register takes the hclk synchronizer's output at an hclk edge, and the address phase and transfer states read only this copy"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_ahb/hrdata_q[1]"]
modes = ["func", "bist"]
reason = "STATUS.CORE_RESET, one bit taken from the hclk synchronizer's output into the read data; in the cycle where the core reset asserts either value is a correct answer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_ahb/access_req_q", "u_ahb/access_addr_q", "u_ahb/access_write_q", "u_ahb/access_wdata_q",
      "u_ahb/cfg_req_q", "u_ahb/cfg_dirty_q", "u_ahb/u_access_ack_sync/*", "u_ahb/u_cfg_ack_sync/*",
      "u_ahb/u_status_sync/*"]
modes = ["func", "bist"]
reason = "the hclk ends of the register crossings, which either reset clears synchronously; the core end is cleared by the same reset, so both ends restart idle, the request is sent again and the status copies read as in reset"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
to = ["u_core_reset_sync/*", "u_ahb_reset_sync/*", "u_core_reset_in_hclk/*", "u_ahb_reset_in_core/*"]
modes = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in both clock domains"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "hresetn"]
modes = ["shift", "capture"]
reason = "in test mode the tester drives both resets straight to the synchronous resets, bypassing the synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb/cfg_req_q", "u_ahb/access_req_q", "u_core_regs/cfg_ack_q", "u_core_regs/access_ack_q", "u_core_regs/status_q"]
reason = "request and acknowledge levels of the register handshakes, and the core's status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb/cfg_data_q", "u_ahb/access_addr_q", "u_ahb/access_write_q", "u_ahb/access_wdata_q", "u_core_regs/access_rdata_q", "u_core_regs/access_error_q"]
reason = "configuration, address and read data held stable from the request until the acknowledge, and sampled only once the synchronized request or acknowledge arrives"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["fb_line[0]", "fb_line[1]", "fb_line[2]", "fb_line[3]", "fb_line[4]", "fb_line[5]"]
reason = "feedback acts on the page of the line (fb_line[39:6]); the offset within the page is not used"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are taken alike and IDLE and BUSY are ignored, so only htrans[1] decides"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[coverage.exclude]]
module = "tpf_history"
text = ["if (flop_free) begin"]
reason = "a slice's fine_ready is low only while it initializes, and a core reset or BIST clears the fine flop first, so no input leaves it full and not free"

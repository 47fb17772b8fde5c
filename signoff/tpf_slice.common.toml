# PORT LOADS
# Outputs load the top's wire to its first repeater.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25.0

# SCAN PORTS IN SCAN TEST
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan_en switches in scan test and is timed there, launched at the test clock's falling
# edge, with a tenth of the period for the top's tree.
[[timing.port]]
name = ["scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]

# CAPTURE CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# MACROS
[[macro]]
name = "fakeram7_256x34"
model = ["tb/sram/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

# The slice is tested inside the top's bench, which also holds the ring banks.
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/sram/fakeram7_2048x39.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["open_ready"]
reason = "the sequencer takes every open in the cycle it is offered, so open_ready is only checked by an assertion"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

include = ["signoff/tpf_top_1ghz.limits.toml", "signoff/tpf_top.common.toml", "signoff/tpf_top.bumps.toml"]
design = "designs/tpf_top_1ghz.json"

# The 1 GHz grade, with clk_core at 1.000 ns in func and bist, on the 1 GHz slice's views.
[vars]
slice_views = "build/1ghz/flow/tpf_slice/abstract"
slice_gds = "build/1ghz/flow/tpf_slice/results/asap7/tpf_slice/base/6_final.gds"
slice_report = "build/signoff/tpf_slice_1ghz/report.json"

[files]
synth = "build/1ghz/synth/tpf_top/synth.v"
def = "build/1ghz/flow/tpf_top/results/asap7/tpf_top/base/6_final.def"
gds = "build/1ghz/flow/tpf_top/results/asap7/tpf_top/base/6_final.gds"

# SCAN PORTS IN FUNC AND BIST
# A fifth of the core period.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "bist"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tpf_top_1ghz_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tpf_top_1ghz_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_top_1ghz_shift.sdc"]

# Scan capture is no mode of the specification. It times the collars' bypass registers
# through their read muxes into the logic behind them, which no other mode reaches.
[[mode]]
name = "capture"
sdc = ["constraints/tpf_top_1ghz_capture.sdc"]

# POWER
# Averaged over the workload's sustained window, as the bench prints it (workload_start_ns
# and workload_end_ns), without reset, the ring sweep and the drain.
[power]
from_ns = 2096
to_ns = 6096

# POWER GOAL
# Release 1.3's figure over the workload window (81.880 mW), with its clock gates, rounded up.
[[goal]]
figure = "power_mw"
max = 82.0

include = ["signoff/tpf_top.limits.toml", "signoff/tpf_top.common.toml", "signoff/tpf_top.modes.toml", "signoff/tpf_top.bumps.toml"]
design = "designs/tpf_top.json"

# The slice's views, as its layout run writes them.
[vars]
slice_views = "build/flow/tpf_slice/abstract"
slice_gds = "build/flow/tpf_slice/results/asap7/tpf_slice/base/6_final.gds"
slice_report = "build/signoff/tpf_slice/report.json"

[files]
synth = "build/synth/tpf_top/synth.v"
def = "build/flow/tpf_top/results/asap7/tpf_top/base/6_final.def"
gds = "build/flow/tpf_top/results/asap7/tpf_top/base/6_final.gds"

# POWER
# Averaged over the workload's sustained window, as the bench prints it (workload_start_ns
# and workload_end_ns), without reset, the ring sweep and the drain.
[power]
from_ns = 2457
to_ns = 7161

# POWER GOAL
# Release 1.3's figure over the workload window (69.083 mW), with its clock gates, rounded up.
[[goal]]
figure = "power_mw"
max = 69.2

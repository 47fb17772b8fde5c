include = ["signoff/tpf_top_rect.limits.toml", "signoff/tpf_top.common.toml", "signoff/tpf_top.modes.toml", "signoff/tpf_top_rect.bumps.toml"]
design = "designs/tpf_top.json"

# The rectangular derivative of the top at 850 MHz, on the 850 MHz grade's slice.
[vars]
slice_views = "build/flow/tpf_slice/abstract"
slice_gds = "build/flow/tpf_slice/results/asap7/tpf_slice/base/6_final.gds"
slice_report = "build/signoff/tpf_slice/report.json"

[files]
synth = "build/rect/synth/tpf_top/synth.v"
def = "build/rect/flow/tpf_top/results/asap7/tpf_top/base/6_final.def"
gds = "build/rect/flow/tpf_top/results/asap7/tpf_top/base/6_final.gds"

# POWER
# Averaged over the workload's sustained window, as the bench prints it (workload_start_ns
# and workload_end_ns), without reset, the ring sweep and the drain.
[power]
from_ns = 2457
to_ns = 7161

# POWER GOAL
# The L's goal at 850 MHz. The RTL, the slices and the ring banks are the same, and only
# the top's wiring and clock tree differ.
[[goal]]
figure = "power_mw"
max = 69.2

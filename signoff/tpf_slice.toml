include = ["signoff/tpf_slice.limits.toml", "signoff/tpf_slice.common.toml"]
design = "designs/tpf_slice.json"

[files]
synth = "build/synth/tpf_slice/synth.v"
def = "build/flow/tpf_slice/results/asap7/tpf_slice/base/6_final.def"
gds = "build/flow/tpf_slice/results/asap7/tpf_slice/base/6_final.gds"

# PORT BUDGETS
# Derived from the top's wire lengths, as tabled in the slice's constraints.
[[timing.port]]
name = ["obs_valid", "obs_page", "obs_offset", "obs_set", "obs_tag", "obs_miss", "fb_valid", "fb_set",
        "fb_tag", "fb_kind", "pos_valid", "pos_entry", "pos_position", "pos_count", "cfg_own_replay",
        "bist_start"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["rst_n", "open_ready", "close_ready", "close_forced_ready", "trig_ready", "rpl_ready", "fine_valid", "fine_page",
        "fine_set", "fine_tag", "fine_depth"]
input_ns = [0.0, 0.37]

[[timing.port]]
name = ["obs_ready", "fb_ready", "open_valid", "open_entry", "pos_ready", "close_valid",
        "close_page", "close_position", "close_count", "close_forced", "trig_valid", "trig_page", "trig_position",
        "fine_ready", "rpl_valid", "rpl_line", "rpl_confidence", "rpl_depth", "bist_done",
        "bist_fail", "bist_fail_addr", "stat_drops", "init_done"]
output_ns = [0.0, 0.63]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "bist"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.235]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tpf_slice_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tpf_slice_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_slice_shift.sdc"]

# Scan capture is no mode of the specification. It times the collars' bypass registers
# through their read muxes into the logic behind them, which no other mode reaches.
[[mode]]
name = "capture"
sdc = ["constraints/tpf_slice_capture.sdc"]

# POWER
# Averaged over the workload's sustained window, as the bench prints it (workload_start_ns
# and workload_end_ns), without reset, the ring sweep and the drain.
[power]
from_ns = 2457
to_ns = 7161

# POWER GOAL
# Release 1.3's figure over the workload window (13.628 mW), with its clock gates, rounded up.
[[goal]]
figure = "power_mw"
max = 13.7

# SCAN PORTS IN FUNC AND BIST
# A fifth of the core period.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "bist"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.235]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tpf_top_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tpf_top_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_top_shift.sdc"]

# Scan capture is no mode of the specification. It times the collars' bypass registers
# through their read muxes into the logic behind them, which no other mode reaches.
[[mode]]
name = "capture"
sdc = ["constraints/tpf_top_capture.sdc"]

include = ["signoff/tpf_top.limits.toml", "signoff/tpf_top.common.toml", "signoff/tpf_top.modes.toml"]
design = "build/eco/src/designs/tpf_top.json"

# Release 1.1: release 1.0's routed top with the ECO of flow/scripts/eco_top.tcl, against
# the RTL, bench and model of the patched copy that make eco-src writes.
[vars]
slice_views = "build/flow/tpf_slice/abstract"
slice_gds = "build/flow/tpf_slice/results/asap7/tpf_slice/base/6_final.gds"
slice_report = "build/signoff/tpf_slice/report.json"

[files]
synth = "build/eco/synth/synth.v"
def = "build/flow/tpf_top/results/asap7/tpf_top/eco/6_final.def"
gds = "build/flow/tpf_top/results/asap7/tpf_top/eco/6_final.gds"

# FROZEN LAYOUT
# The ECO moves two pins of one gate to other nets. No cell is added, removed, resized or
# moved, so nothing is excepted.
[frozen]
start = "build/flow/tpf_top/results/asap7/tpf_top/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 changes only the reset value of CTRL, by rewiring the next-state gate of u_ahb/ctrl_q[0] on release 1.0's routed top"

# ECO GOALS
# Four nets change pins: the gate's old A1 and A2 nets lose a pin, hwdata[0]'s buffered net
# and the hclk domain's synchronized reset gain one. Up to eight more nets may be rerouted
# where the router has to destroy wires to reach the new pins.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

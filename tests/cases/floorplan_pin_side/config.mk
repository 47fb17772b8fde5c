export DESIGN_NAME       = tpf_slice
export MACRO_HALO        = 2.0
export SCAN_CELL         = SDFHx1
export SCAN_CHAINS       = 12
export SCAN_MAX_LENGTH   = 500
export MAX_ROUTING_LAYER = M6
export PIN_EDGES         = *:east

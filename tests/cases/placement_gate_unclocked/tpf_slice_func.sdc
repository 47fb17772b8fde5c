# Bad case for the placement gate: the func mode with clk_core deleted, so that every
# register is unclocked, behind a clock gate or not.
source [file join [file dirname [info script]] ../../../constraints/tpf_slice_func.sdc]
delete_clock [get_clocks clk_core]

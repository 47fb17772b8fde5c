set sdc_mode func
source constraints/tpf_slice.sdc

# Setup uncertainty of 400 ps in place of 35 ps, which no path of the slice can meet.
set_clock_uncertainty -setup 400 [get_clocks clk_core]

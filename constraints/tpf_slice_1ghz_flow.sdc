set sdc_mode flow
set functional_period 1000
set scan_enable_bound 1000
set sram_margin 60
source [file join [file dirname [info script]] tpf_slice.sdc]

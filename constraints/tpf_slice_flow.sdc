set sdc_mode flow
set scan_enable_bound 1000
source [file join [file dirname [info script]] tpf_slice.sdc]

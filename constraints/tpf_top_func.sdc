set sdc_mode func
source [file join [file dirname [info script]] tpf_top.sdc]

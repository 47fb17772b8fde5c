set sdc_mode capture
source [file join [file dirname [info script]] tpf_top.sdc]

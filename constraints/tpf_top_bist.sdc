set sdc_mode bist
source [file join [file dirname [info script]] tpf_top.sdc]

set sdc_mode bist
set functional_period 1000
source [file join [file dirname [info script]] tpf_top.sdc]

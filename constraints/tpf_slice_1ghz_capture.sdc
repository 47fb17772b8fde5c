set sdc_mode capture
set functional_period 1000
source [file join [file dirname [info script]] tpf_slice.sdc]

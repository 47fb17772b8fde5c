set sdc_mode flow
source [file join [file dirname [info script]] tpf_slice.sdc]

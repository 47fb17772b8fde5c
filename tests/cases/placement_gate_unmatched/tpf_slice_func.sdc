# The slice's func constraints plus one exception on a register that does not exist.
source [file join [file dirname [info script]] ../../../constraints/tpf_slice_func.sdc]
set_false_path -to [get_pins u_index/no_such_register/D]

# Bad case for the scan_en insertion bound: the shift mode of the 850 MHz slice with 2 pF
# on the net behind scan_en's input buffer, as if the tree below it were one net.
source [file join [file dirname [info script]] ../../../constraints/tpf_slice_shift.sdc]
set port_net [get_nets -of_objects [get_ports scan_en]]
set first_cell [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == input"]]
set_load 2000 [get_nets -of_objects [get_pins -of_objects $first_cell -filter "direction == output"]]

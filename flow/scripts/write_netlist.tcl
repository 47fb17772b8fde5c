# NETLIST OF ONE STAGE
# Written for the equivalence check, so taps, fillers and other cells with no
# function are left out.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb

set physical_only [find_physical_only_masters]
write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)
puts "NETLIST $::env(NETLIST_STAGE) written without [llength $physical_only] physical-only masters"

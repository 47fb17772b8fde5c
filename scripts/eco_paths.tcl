# TIMING THROUGH THE ECO'S GATE
# The worst setup and hold path into u_ahb/ctrl_q[0] and through each rewired pin, on one
# routed database with its sign-off parasitics, at one corner.
proc need { path } {
  if { ![file readable $path] } {
    puts "FAIL eco_paths: no file $path"
    exit 1
  }
  return $path
}

read_db [need $::env(ECO_DB)]
foreach lib $::env(ECO_LIBS) {
  read_liberty [need $lib]
}
read_spef [need $::env(ECO_SPEF)]

# Port budgets follow the built tree, as in sign-off
set ::clock_tree_built 1
read_sdc [need $::env(ECO_SDC)]
set_propagated_clock [all_clocks]

set flop [get_cells -quiet {u_ahb\/ctrl_q\[0\]*}]
if { [llength $flop] != 1 } {
  puts "FAIL eco_paths: u_ahb/ctrl_q\[0\] not found"
  exit 1
}
set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $flop -filter "lib_pin_name == D"]] -filter "direction == output"]]

foreach pin {A1 A2 A3} {
  set through [get_pins -of_objects $gate -filter "lib_pin_name == $pin"]
  foreach delay {max min} {
    set paths [find_timing_paths -through $through -path_delay $delay -group_path_count 1]
    if { [llength $paths] == 0 } {
      puts "ECOPATH $::env(ECO_CORNER) $pin $delay none"
      continue
    }
    set path [lindex $paths 0]
    puts [format "ECOPATH %s %s %s slack %.1f ps from %s" $::env(ECO_CORNER) $pin $delay \
      [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path startpoint]]]
  }
}
foreach delay {max min} {
  report_checks -to [get_pins -of_objects $flop -filter "lib_pin_name == D"] -path_delay $delay \
    -fields {slew cap} -digits 1
}

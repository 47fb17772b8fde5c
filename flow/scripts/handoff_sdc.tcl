set mode $::env(HANDOFF_MODE)

proc need { path } {
  if { ![file readable $path] } {
    puts "FAIL handoff sdc $::mode: no file $path"
    exit 1
  }
  return $path
}

# ROUTED TOP
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty [need $lib]
}
read_db [need $::env(HANDOFF_DB)]
read_spef [need $::env(HANDOFF_SPEF)]

# CONSTRAINTS
# The port budgets refer to the register nearest the mean clock arrival of the built
# tree, which the sign-off helper finds. The written file keeps that register as the
# reference pin of each port delay, with the delays as numbers.
set ::clock_tree_built 1
read_sdc [need $::env(HANDOFF_SDC)]
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(HANDOFF_OUT)
puts "HANDOFF sdc $mode: $::env(HANDOFF_OUT)"

set corner $::env(HANDOFF_CORNER)

proc need { path } {
  if { ![file readable $path] } {
    puts "FAIL handoff model: no file $path"
    exit 1
  }
  return $path
}

# ROUTED TOP
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty [need $lib]
}
read_db [need $::env(HANDOFF_DB)]

# CONSTRAINTS
# The mode's SDC is copied without its driving cells, which would add the port
# driver's delay to every arc. The mode's file sources the common one from its own
# folder, so both are copied.
set work $::env(HANDOFF_WORK)
file mkdir $work
set sdc [need $::env(HANDOFF_SDC)]
foreach source [list $sdc [file join [file dirname $sdc] tpf_top.sdc]] {
  set input [open [need $source]]
  set output [open [file join $work [file tail $source]] w]
  foreach line [split [read $input] "\n"] {
    if { ![string match "set_driving_cell*" [string trim $line]] } {
      puts $output $line
    }
  }
  close $input
  close $output
}

read_spef [need $::env(HANDOFF_SPEF)]
set ::clock_tree_built 1
read_sdc [file join $work [file tail $sdc]]
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# MODEL
write_timing_model -library_name tpf_top_$corner -cell_name tpf_top $::env(HANDOFF_OUT)
puts "HANDOFF model $corner: $::env(HANDOFF_OUT)"

# PARTITION VIEWS
# One corner a session, so that each view keeps its own corner's delays. With
# several corners loaded, every view gets the slow clock-to-output. The SDC
# has no driving cells, which would add the port driver's delay to every arc,
# and no false path from the test ports, so that the top can time scan_en into
# the partition in its scan modes.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set ::env(CORNERS) $corner

set source_sdc [open $::env(RESULTS_DIR)/$stage.sdc]
set view_sdc [open $::env(RESULTS_DIR)/${stage}_views.sdc w]
set statement ""
foreach line [split [read $source_sdc] "\n"] {
  append statement $line "\n"
  if { [string index $line end] eq "\\" } {
    continue
  }
  set test_ports [regexp {get_ports \{(scan_en|test_mode)\}} $statement]
  if { [string match "set_false_path*" $statement] && $test_ports } {
    puts "VIEWS dropped [string map {"\\\n" ""} [string trim $statement]]"
  } elseif { ![string match "set_driving_cell*" $statement] } {
    puts -nonewline $view_sdc $statement
  }
  set statement ""
}
close $source_sdc
close $view_sdc

load_design $stage.odb ${stage}_views.sdc
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if { [string index $stage 0] >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set views $::env(WORK_HOME)/abstract
file mkdir $views
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
puts "VIEWS $corner from $stage: $views/$::env(DESIGN_NAME)_$corner.lib"

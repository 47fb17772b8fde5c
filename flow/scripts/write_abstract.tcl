# PARTITION VIEWS
# One corner a session, so that each view keeps its own corner's delays. With
# several corners loaded, every view gets the slow clock-to-output. The SDC
# has no driving cells, which would add the port driver's delay to every arc.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set ::env(CORNERS) $corner

set source_sdc [open $::env(RESULTS_DIR)/$stage.sdc]
set view_sdc [open $::env(RESULTS_DIR)/${stage}_views.sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if { ![string match "set_driving_cell*" $line] } {
    puts $view_sdc $line
  }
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

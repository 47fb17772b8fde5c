# PARTITION VIEWS
# One corner a session, so that each view keeps its own corner's delays, and
# from an SDC without driving cells, which would add the port driver's delay
# to every arc.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(FLOW_CORNER)
set ::env(CORNERS) $corner

set source_sdc [open $::env(RESULTS_DIR)/3_place.sdc]
set view_sdc [open $::env(RESULTS_DIR)/3_place_views.sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if { ![string match "set_driving_cell*" $line] } {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc

load_design 3_place.odb 3_place_views.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set views $::env(WORK_HOME)/abstract
file mkdir $views
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if { $corner == [lindex $::env(FLOW_CORNERS) 0] } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

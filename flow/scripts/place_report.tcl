# TIMING AT PLACEMENT
estimate_parasitics -placement
set timing_report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_worst_slack -max -digits 1
report_tns -digits 1

# SRAM PATHS
# Functional paths into and out of every SRAM keep a margin of their own.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
if { [llength $srams] > 0 } {
  set sram_report $::env(REPORTS_DIR)/3_place_sram_paths.rpt
  report_checks -path_delay max -to $srams -group_path_count 4 -endpoint_path_count 1 -digits 1 > $sram_report
  report_checks -path_delay max -from $srams -group_path_count 4 -endpoint_path_count 1 -digits 1 >> $sram_report
  foreach direction {-to -from} {
    set path [find_timing_paths -path_delay max $direction $srams]
    puts "PLACE worst SRAM path [string trimleft $direction -] an SRAM: slack [format %.1f [get_property $path slack]]"
  }
}

# UTILIZATION
# Counted as sign-off counts it: cells, taps and macros over the core.
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
puts [format "PLACE utilization %.2f%% (%.1f um2 over %.1f um2)" [expr { 100 * $area / $core_area }] $area $core_area]

write_def $::env(RESULTS_DIR)/3_5_place_dp.def

# STAGE SUMMARY
# Slack at each corner, clock latency and skew, cell area and utilization of
# one stage, in REPORTS_DIR/STAGE_summary.rpt and the log.
if { [info commands mean_clock_arrival] == "" } {
  source /opt/signoff/sdc.tcl
}

proc report_stage_timing { stage } {
  set ::clock_tree_built 1
  set file $::env(REPORTS_DIR)/${stage}_summary.rpt
  set channel [open $file w]
  foreach corner $::env(CORNERS) {
    set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -corner $corner] { get_property $path slack }]]
    set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -corner $corner] { get_property $path slack }]]
    set arrival [mean_clock_arrival clk_core $corner]
    puts $channel [format "%s %-5s worst setup slack %7.1f  worst hold slack %6.1f  mean register clock arrival %6.1f" \
      $stage $corner $setup $hold $arrival]
  }

  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set all_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
      continue
    } elseif { ![string match TAPCELL* [$master getName]] } {
      set cell_area [expr { $cell_area + $area }]
      incr cells
    }
    set all_area [expr { $all_area + $area }]
  }
  set core [$block getCoreArea]
  set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
  puts $channel [format "%s cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.2f%% (cells, taps and macros over %.1f um2)" \
    $stage $cells $cell_area $macro_area [expr { 100 * $all_area / $core_area }] $core_area]
  close $channel

  report_tns -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  foreach corner $::env(CORNERS) {
    set channel [open $file a]
    puts $channel "corner $corner"
    close $channel
    report_clock_latency -corner $corner -digits 1 >> $file
    report_clock_skew -corner $corner -digits 1 >> $file
    report_clock_skew -hold -corner $corner -digits 1 >> $file
  }

  set channel [open $file]
  puts [read $channel]
  close $channel
}

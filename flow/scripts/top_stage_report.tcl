# STAGE SUMMARY
# Slack at each corner and the clock arrival at the top's registers and at
# the slices' clock pins after one stage, in REPORTS_DIR/STAGE_summary.rpt and
# the log.
if { [info commands mean_clock_arrival] == "" } {
  source /opt/signoff/sdc.tcl
}

proc worst_slack_at { side corner } {
  set slacks [lmap path [find_timing_paths -path_delay $side -corner $corner] { get_property $path slack }]
  return [tcl::mathfunc::min {*}$slacks]
}

# Midway between early and late arrival of the rising clock edge at a pin.
proc clock_pin_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { ![regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $text -> early late] } {
    utl::error FLW 763 "No clk_core arrival at $pin."
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc report_top_stage { stage } {
  set ::clock_tree_built 1
  set file $::env(REPORTS_DIR)/${stage}_summary.rpt
  set channel [open $file w]
  foreach corner $::env(CORNERS) {
    puts $channel [format "%s %-5s worst setup slack %7.1f  worst hold slack %6.1f  mean register clock arrival %6.1f" \
      $stage $corner [worst_slack_at max $corner] [worst_slack_at min $corner] [mean_clock_arrival clk_core $corner]]
  }

  # The slices' registers see their clock pin's arrival plus the insertion
  # delay inside the slice, which report_clock_latency adds from the view.
  foreach corner $::env(CORNERS) {
    set arrivals [lmap index {0 1 2 3} { format %.1f [clock_pin_arrival u_slice$index/clk_core $corner] }]
    puts $channel [format "%s %-5s slice clock pin arrival %s" $stage $corner [join $arrivals " "]]
  }
  close $channel
  report_tns -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  foreach corner $::env(CORNERS) {
    report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $file
  }
  set channel [open $file]
  puts [read $channel]
  close $channel
}

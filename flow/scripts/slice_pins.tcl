# EAST EDGE
# All pins are on the east edge, facing the top column or, for the mirrored
# slices, the corridor. Interfaces follow the data flow from north to south,
# each in a span of the edge in proportion to its pin count. Clock, reset and
# test pins close the edge at the south end.
set groups {
  {obs_*}
  {fb_*}
  {open_* pos_*}
  {close_*}
  {trig_*}
  {fine_*}
  {rpl_*}
  {cfg_*}
  {bist_*}
  {stat_*}
  {init_done}
  {clk_core rst_n test_mode scan_en scan_in* scan_out*}
}

set planned {}
set sizes {}
foreach group $groups {
  set ports [get_ports -quiet $group]
  lappend sizes [llength $ports]
  foreach port $ports {
    lappend planned [get_name $port]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $planned [$bterm getName]] < 0 } {
    utl::error FLW 721 "Port [$bterm getName] belongs to no interface of the pin plan."
  }
}

set die [[ord::get_db_block] getDieArea]
set corner 2.0
set top [expr { [ord::dbu_to_microns [$die yMax]] - $corner }]
set length [expr { $top - [ord::dbu_to_microns [$die yMin]] - $corner }]
set total [llength $planned]
foreach group $groups size $sizes {
  if { $size == 0 } {
    continue
  }
  set bottom [expr { $top - $length * $size / $total }]
  puts [format "PINS %-50s %3d pins, east edge y %.2f to %.2f" $group $size $bottom $top]
  set_io_pin_constraint -pin_names $group -region [format "right:%.3f-%.3f" $bottom $top]
  set top $bottom
}

# TOP PINS
# Observation pins line the notch's east-facing edge beside the intake, and
# prefetch pins its north-facing edge from the corner, where the issue stage
# stands. These pins are placed one by one, on tracks, and so is the core
# clock, which enters under the spine between the ring banks. Feedback enters
# on the west edge at the mouth of the channel between slices 0 and 1, and
# AHB-Lite, the core reset and the test pins on the south edge under the top
# column.
source $::env(TOP_PLAN)

# A grade that must fit another grade's place on the chip takes that grade's pin shapes
# as given (TOP_PIN_SHAPES), fixed, so that its LEF equals the other's. An outline of its
# own places the ports that TOP_PIN_SHAPES_EXCEPT names itself.
set except_patterns [expr { [info exists ::env(TOP_PIN_SHAPES_EXCEPT)] ? $::env(TOP_PIN_SHAPES_EXCEPT) : {} }]
if { [info exists ::env(TOP_PIN_SHAPES)] } {
  source $::env(TOP_PIN_SHAPES)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set count 0
  foreach { name layer x1 y1 x2 y2 } $pin_shapes {
    set excepted 0
    foreach pattern $except_patterns {
      if { [string match $pattern $name] } {
        set excepted 1
      }
    }
    if { $excepted } {
      continue
    }
    set bterm [$block findBTerm $name]
    if { $bterm == "NULL" } {
      utl::error FLW 767 "No port $name for its pin shape."
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    $bpin setPlacementStatus FIRM
    incr count
  }
  puts "PINS $count pins placed as in $::env(TOP_PIN_SHAPES)"
  if { $except_patterns == {} } {
    return
  }
}

proc on_track { value offset pitch } {
  return [expr { $offset + $pitch * round(($value - $offset) / $pitch) }]
}

proc pin_line { pattern layer start end fixed } {
  set ports [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  set count [llength $ports]
  set step [expr { ($end - $start) / max(1, $count - 1) }]
  set position $start
  foreach port $ports {
    if { $layer == "M4" } {
      set y [on_track $position 0.012 0.048]
      place_pin -pin_name $port -layer M4 -location [list [expr { $fixed - 0.042 }] $y] -pin_size {0.084 0.024}
    } else {
      set x [on_track $position 0.012 0.048]
      place_pin -pin_name $port -layer M5 -location [list $x [expr { $fixed - 0.042 }]] -pin_size {0.024 0.084}
    }
    set position [expr { $position + $step }]
  }
  puts [format "PINS %-8s %3d pins on %s from %.2f to %.2f" $pattern $count $layer $start $end]
}

# NORTH PINS
# Where the plan puts the observation and prefetch pins on the north edge, they
# are placed one by one on M5 tracks, each interface in bit order.
if { [info exists north_pins] } {
  foreach line $north_pins {
    lassign $line pattern start end
    pin_line $pattern M5 $start $end $die_height
  }
  return
}

pin_line obs_* M4 [expr { $notch_y + 2.0 }] [expr { $die_height - 2.0 }] $notch_x
pin_line pf_* M5 [expr { $notch_x + 1.0 }] [expr { $notch_x + 1.0 + 0.384 * [llength [get_ports pf_*]] }] $notch_y

set clock_x [on_track $spine_x 0.012 0.048]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x 0.042] -pin_size {0.024 0.084}
puts [format "PINS clk_core on M5 at x %.3f" $clock_x]

set fb_bottom [expr { $slice_y(1) + $slice_height }]
set_io_pin_constraint -pin_names {fb_*} -region [format "left:%.3f-%.3f" $fb_bottom [expr { $fb_bottom + $gap }]]
set south [get_ports {rst_core_n h* test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $column_x $notch_x]

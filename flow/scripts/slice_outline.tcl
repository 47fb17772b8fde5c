# STARTING AREA
# Every flop is counted as its scan replacement, because the swap follows the
# floorplan and the outline must hold the scanned netlist.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set other_count 0
set lib_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    continue
  }
  set name [$master getName]
  if { [string match $::env(SCAN_FLOP_CELLS) $name] } {
    regsub {^[^_]+} $name $::env(SCAN_CELL) name
    incr flop_count
  } else {
    incr other_count
  }
  if { ![dict exists $lib_area $name] } {
    dict set lib_area $name [get_property [lindex [get_lib_cells */$name] 0] area]
  }
  set cell_area [expr { $cell_area + [dict get $lib_area $name] }]
}

# CORE AND DIE
# Height snaps to pairs of rows, so that the M1/M2 rails close at both edges,
# and width to sites.
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set target_area [expr { ($cell_area + $macro_area) / $utilization }]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set row_pair [expr { 2 * [ord::dbu_to_microns [$site getHeight]] }]
set site_width [ord::dbu_to_microns [$site getWidth]]
set core_height [expr { $row_pair * round(sqrt($target_area * $::env(CORE_ASPECT_RATIO)) / $row_pair) }]
set core_width [expr { $site_width * round($target_area / $core_height / $site_width) }]

# The top's outline is frozen around the released slice rectangle, so a core that the
# rule makes larger is held to it.
puts [format "OUTLINE rule gives a core of %.3f x %.3f um" $core_width $core_height]
if { [info exists ::env(SLICE_CORE_LIMIT)] } {
  lassign $::env(SLICE_CORE_LIMIT) limit_width limit_height
  if { $core_width * $core_height > $limit_width * $limit_height + 1e-6 } {
    set core_width $limit_width
    set core_height $limit_height
    puts [format "OUTLINE core held to the released %.3f x %.3f um" $core_width $core_height]
  }
}
set margin $::env(CORE_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set core_utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]

puts "OUTLINE flops $flop_count as $::env(SCAN_CELL), other cells $other_count"
puts [format "OUTLINE cell area %.1f um2 + macro area %.1f um2 = %.1f um2" $cell_area $macro_area [expr { $cell_area + $macro_area }]]
puts [format "OUTLINE at %.0f%% the core needs %.1f um2, aspect %.2f" $::env(CORE_UTILIZATION) $target_area $::env(CORE_ASPECT_RATIO)]
puts [format "OUTLINE core %.3f x %.3f um, starting utilization %.2f%%" $core_width $core_height $core_utilization]
puts [format "OUTLINE die %.3f x %.3f um with %.2f um margin" $die_width $die_height $margin]

# The stock step takes an explicit die and core in place of the utilization.
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]"
unset ::env(CORE_UTILIZATION)

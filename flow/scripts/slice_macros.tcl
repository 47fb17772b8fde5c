# SRAM PAIRS
# Each pair stands against the west edge: the west bank mirrored (FN) and the
# east bank upright (N), so that both pin edges face the channel between them,
# where the tag compare or the record load logic is placed. The index pair
# takes the north half, near the observation and fine lookup pins, and the
# record pair the south half, near the replay pins.
proc place_sram_pair { pattern side } {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend insts [list [$inst getName] $inst]
    }
  }
  if { [llength $insts] != 2 } {
    utl::error FLW 711 "Expected two $pattern banks, found [llength $insts]."
  }
  set insts [lsort -index 0 $insts]
  set west [lindex $insts 0 1]
  set east [lindex $insts 1 1]

  set core [$block getCoreArea]
  set master [$west getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set x [ord::dbu_to_microns [$core xMin]]
  if { $side == "north" } {
    set y [expr { [ord::dbu_to_microns [$core yMax]] - $height }]
  } else {
    set y [ord::dbu_to_microns [$core yMin]]
  }

  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr { $x + $width + $::env(SRAM_CHANNEL) }] $y] -orientation R0

  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  foreach inst [list $west $east] {
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    puts [format "SRAM %-40s %-16s %s at (%.3f %.3f)" [$inst getName] [$master getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  return $height
}

set index_height [place_sram_pair fakeram7_256x34 north]
set record_height [place_sram_pair fakeram_256x64 south]

# ROWS BETWEEN THE PAIRS
# The index to record path runs through the rows between the pairs.
set core [[ord::get_db_block] getCoreArea]
set gap [expr { [ord::dbu_to_microns [$core dy]] - $index_height - $record_height - 2 * $::env(MACRO_HALO) }]
puts [format "SRAM rows between the pairs: %.2f um" $gap]
if { $gap < 2.0 } {
  utl::error FLW 712 "The core is too low for two SRAM pairs."
}

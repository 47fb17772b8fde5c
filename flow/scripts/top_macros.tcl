# SLICES
# Slices 0 and 1 keep N, so their pins face the top column. Slices 2 and 3
# are mirrored (FN), so their pins face west, towards the column.
source $::env(FLOW_SCRIPTS)/top_plan.tcl
set block [ord::get_db_block]
set halo_dbu [ord::microns_to_dbu $halo]

foreach index {0 1 2 3} orient {R0 R0 MY MY} {
  set inst [$block findInst u_slice$index]
  if { $inst == "NULL" || [[$inst getMaster] getName] != "tpf_slice" } {
    utl::error FLW 741 "No slice instance u_slice$index."
  }
  place_macro -macro_name u_slice$index -location [list $slice_x($index) $slice_y($index)] -orientation $orient
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# RING BANKS
set rings {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == [$ring_master getName] } {
    lappend rings [list [$inst getName] $inst]
  }
}
if { [llength $rings] != 2 } {
  utl::error FLW 742 "Expected two ring banks, found [llength $rings]."
}
set rings [lsort -index 0 $rings]
foreach ring $rings side {west east} orient {MY R0} {
  set inst [lindex $ring 1]
  place_macro -macro_name [$inst getName] -location [list $ring_x($side) $ring_y] -orientation $orient
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts [format "MACRO %-45s %-16s %-4s at (%.3f %.3f)" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}

# NOTCH
# The die stays a rectangle. Hard placement and routing blockages on every
# layer keep the northeast quarter free for the cache's tag pipeline, and the
# rows there are cut back to the notch's east-facing edge.
set die [$block getDieArea]
set x0 [ord::microns_to_dbu $notch_x]
set y0 [ord::microns_to_dbu $notch_y]
set x1 [$die xMax]
set y1 [$die yMax]
create_blockage -region [list $notch_x $notch_y [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $y0 || [$box xMax] <= $x0 } {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set spacing [$row getSpacing]
  set sites [expr { ($x0 - [lindex $origin 0]) / $spacing }]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}
puts [format "NOTCH blocked from (%.3f %.3f) to (%.3f %.3f)" $notch_x $notch_y \
  [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]

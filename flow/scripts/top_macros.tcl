# SLICES
# Slices 0 and 1 keep N, so their pins face the top column. Slices 2 and 3
# are mirrored (FN), so their pins face west, towards the column. Their
# keep-out is as wide as the gap to the column, so no top cell stands between
# a slice's pin edge and the column and the top's wires can step up there.
source $::env(TOP_PLAN)
set block [ord::get_db_block]
set halo_dbu [ord::microns_to_dbu $halo]
set keepout_dbu [ord::microns_to_dbu $keepout]

foreach index {0 1 2 3} orient {R0 R0 MY MY} {
  set inst [$block findInst u_slice$index]
  if { $inst == "NULL" || [[$inst getMaster] getName] != "tpf_slice" } {
    utl::error FLW 741 "No slice instance u_slice$index."
  }
  place_macro -macro_name u_slice$index -location [list $slice_x($index) $slice_y($index)] -orientation $orient
  odb::dbBox_create $inst $keepout_dbu $keepout_dbu $keepout_dbu $keepout_dbu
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

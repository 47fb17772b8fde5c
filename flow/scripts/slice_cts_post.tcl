# SRAM CLOCK BUFFERS
# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# input of the nearest leaf buffer of the register tree and of the same size,
# so that the SRAM is clocked at about the registers' time. The clock pin
# loads about 25 fF, as much as a whole leaf cluster, so it is not simply
# added to a leaf net.
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_leaves.tcl]
set leaves [::free_leaf_buffers $block]
if { [dict size $leaves] == 0 } {
  utl::error FLW 752 "No leaf buffers of the register tree."
}

set halo [ord::microns_to_dbu [expr { $::env(MACRO_HALO) + 1.0 }]]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry sram_name clock_name
  set sram [$block findInst $sram_name]
  set clock_pin [$sram findITerm $::env(SRAM_CLOCK_PIN)]
  set pin_box [$clock_pin getBBox]
  set sram_box [$sram getBBox]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  if { [$pin_box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xMax] } {
    set x [expr { [$sram_box xMin] - $halo }]
  } else {
    set x [expr { [$sram_box xMax] + $halo }]
  }

  set nearest "NULL"
  set nearest_distance -1
  dict for {name leaf} $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $pin_y) }]
    if { $nearest_distance < 0 || $distance < $nearest_distance } {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$index"]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  foreach iterm [$nearest getITerms] {
    if { [$iterm isInputSignal] } {
      [$buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  puts [format "CTS %s clocked by %s beside leaf %s (%.1f um away)" $sram_name [$buffer getName] \
    [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
  incr index
}
global_connect
detailed_placement

# CONSTRAINTS AGAIN
# Port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "CTS before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Setup and hold at both corners. The hold margin leaves room for what the
# flat timing of the top loses inside the slice.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/clock_report.tcl
report_stage_timing 4_cts

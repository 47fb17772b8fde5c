# RING BANK CLOCK BUFFERS
# Each ring bank gets a buffer of its own beside its clock pin, driven from
# the input of the nearest leaf buffer of the register tree and of the same
# size, so that the bank is clocked at about the registers' time.
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_leaves.tcl]
set leaves [::free_leaf_buffers $block]
if { [dict size $leaves] == 0 } {
  utl::error FLW 762 "No leaf buffers of the register tree."
}

set offset [ord::microns_to_dbu [expr { $::env(MACRO_HALO) + 1.0 }]]
set index 0
foreach ring_name $::ring_clock_pins {
  set ring [$block findInst $ring_name]
  set clock_pin [$ring findITerm $::env(SRAM_CLOCK_PIN)]
  set pin_box [$clock_pin getBBox]
  set ring_box [$ring getBBox]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  if { [$pin_box xMin] - [$ring_box xMin] < [$ring_box xMax] - [$pin_box xMax] } {
    set x [expr { [$ring_box xMin] - $offset }]
  } else {
    set x [expr { [$ring_box xMax] + $offset }]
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

  # Useful skew: RING_CLOCK_EARLY_LEVELS moves the bank's buffer up the tree by that many
  # buffer stages, so that the bank is clocked ahead of the registers where the paths out
  # of the banks are tighter than those into them.
  set source $nearest
  set levels [expr { [info exists ::env(RING_CLOCK_EARLY_LEVELS)] ? $::env(RING_CLOCK_EARLY_LEVELS) : 0 }]
  for { set level 0 } { $level < $levels } { incr level } {
    set driver "NULL"
    foreach iterm [$source getITerms] {
      if { [$iterm isInputSignal] } {
        set driver [[$iterm getNet] getFirstOutput]
      }
    }
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      utl::error FLW 764 "No buffer stage $level levels above [$nearest getName]."
    }
    set source [$driver getInst]
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "ring_clock_buffer_$index"]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "ring_clock_$index"]
  $net setSigType CLOCK
  foreach iterm [$source getITerms] {
    if { [$iterm isInputSignal] } {
      [$buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  puts [format "CTS %s clocked by %s beside leaf %s (%.1f um away), from the input of %s" $ring_name \
    [$buffer getName] [$nearest getName] [ord::dbu_to_microns $nearest_distance] [$source getName]]
  incr index
}
global_connect
detailed_placement

# EARLY REGISTERS
# Useful skew: a register that EARLY_CLOCK_REGISTERS names is moved from its leaf buffer to
# that buffer's input, one stage up the tree, where its paths out are tighter than its
# paths in.
if { [info exists ::env(EARLY_CLOCK_REGISTERS)] } {
  foreach pattern $::env(EARLY_CLOCK_REGISTERS) {
    set moved 0
    foreach inst [$block getInsts] {
      if { ![string match $pattern [$inst getName]] } {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
        continue
      }
      set driver [[$clock_pin getNet] getFirstOutput]
      if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        utl::error FLW 765 "[$inst getName] is not clocked by a buffer."
      }
      set leaf [$driver getInst]
      foreach iterm [$leaf getITerms] {
        if { [$iterm isInputSignal] } {
          set parent_net [$iterm getNet]
        }
      }
      $clock_pin disconnect
      $clock_pin connect $parent_net
      puts "CTS [$inst getName] clocked from the input of [$leaf getName]"
      incr moved
    }
    if { $moved == 0 } {
      utl::error FLW 766 "No register matches $pattern."
    }
  }
}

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
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/top_stage_report.tcl
report_top_stage 4_cts

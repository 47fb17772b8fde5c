set level $::env(TARGET_LEVEL)
set checks $::env(TARGET_CHECKS)
set failures {}

proc fail { message } {
  puts "FAIL targets $::level: $message"
  exit 1
}

proc need { path } {
  if { ![file readable $path] } {
    fail "no file $path"
  }
  return $path
}

proc judge { name figure value passed limit } {
  puts [format "FIGURE %s %.2f" $figure $value]
  if { $passed } {
    puts "PASS $name: $limit"
  } else {
    puts "FAIL $name: $limit"
    lappend ::failures $name
  }
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

# DESIGN
if { [info exists ::env(TARGET_DB)] } {
  read_db [need $::env(TARGET_DB)]
} else {
  foreach lef $::env(TARGET_LEFS) {
    read_lef [need $lef]
  }
}
if { "sram_slack" in $checks } {
  foreach lib $::env(TARGET_LIBS) {
    read_liberty [need $lib]
  }
}
if { [info exists ::env(TARGET_DEF)] } {
  read_def [need $::env(TARGET_DEF)]
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  fail "no design was read"
}
if { [$block getName] != $level } {
  fail "the design is [$block getName], not $level"
}

# SLVT SHARE
# Logic cells only: taps, fillers and decaps carry no function.
if { "slvt" in $checks } {
  set cells 0
  set slvt 0
  set lvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
         || [string match {DECAP*} [$master getName]] } {
      continue
    }
    incr cells
    if { [string match {*_SL} [$master getName]] } {
      incr slvt
    } elseif { [string match {*_L} [$master getName]] } {
      incr lvt
    }
  }
  if { $cells == 0 } {
    fail "no logic cells"
  }
  set share [expr { 100.0 * $slvt / $cells }]
  puts [format "slvt: %d of %d logic cells, and %d LVT (%.1f%%)" $slvt $cells $lvt [expr { 100.0 * $lvt / $cells }]]
  judge "SLVT share" slvt_share_pct_$level $share [expr { $share <= 25.0 }] "at most 25% of the cells"
}

# STARTING UTILIZATION
# Standard cells, scan flops included, and macros over the core, on the database of the
# floorplan step, before taps.
if { "utilization" in $checks } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  set core [$block getCoreArea]
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  if { $core_area <= 0 } {
    fail "the core has no area"
  }
  set utilization [expr { 100.0 * $area / $core_area }]
  puts [format "utilization: %.1f um2 of cells and macros over %.1f um2 of core" $area $core_area]
  judge "starting utilization" start_utilization_pct_$level $utilization \
    [expr { abs($utilization - 54.0) <= 0.5 }] "54% within 0.5 points"
}

# CHANNELS
# Two partitions that face each other across a gap with no macro in it form a channel. A
# gap that holds a macro is top-level area, such as the column with the ring banks.
if { "channels" in $checks } {
  set partitions {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if { [$master getName] == $::env(TARGET_PARTITION) } {
      lappend partitions [list [$inst getName] {*}$corners]
    } else {
      lappend macros $corners
    }
  }
  if { [llength $partitions] < 2 } {
    fail "[llength $partitions] partitions of $::env(TARGET_PARTITION) in the design"
  }
  set widest -1.0
  foreach first $partitions {
    foreach second [lrange $partitions [expr { [lsearch -exact $partitions $first] + 1 }] end] {
      lassign $first name_a ax0 ay0 ax1 ay1
      lassign $second name_b bx0 by0 bx1 by1
      set gap {}
      if { min($ay1, $by1) > max($ay0, $by0) } {
        set left [expr { min($ax1, $bx1) }]
        set right [expr { max($ax0, $bx0) }]
        set gap [list $left [expr { max($ay0, $by0) }] $right [expr { min($ay1, $by1) }]]
        set width [expr { $right - $left }]
      } elseif { min($ax1, $bx1) > max($ax0, $bx0) } {
        set bottom [expr { min($ay1, $by1) }]
        set top [expr { max($ay0, $by0) }]
        set gap [list [expr { max($ax0, $bx0) }] $bottom [expr { min($ax1, $bx1) }] $top]
        set width [expr { $top - $bottom }]
      }
      if { $gap == {} } {
        continue
      }
      lassign $gap gx0 gy0 gx1 gy1
      set crossed 0
      foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if { $mx0 < $gx1 && $mx1 > $gx0 && $my0 < $gy1 && $my1 > $gy0 } {
          set crossed 1
        }
      }
      if { $crossed } {
        puts [format "channels: %s to %s, %.2f um with macros between, not a channel" $name_a $name_b $width]
        continue
      }
      puts [format "channels: %s to %s, %.2f um" $name_a $name_b $width]
      set widest [expr { max($widest, $width) }]
    }
  }
  if { $widest < 0 } {
    fail "no two partitions face each other"
  }
  judge "channel width" widest_channel_um $widest [expr { $widest <= 12.0 }] "at most 12 um"
}

# SRAM SLACK
# Setup slack of the paths into and out of every SRAM, in the functional mode at the slow
# corner.
if { "sram_slack" in $checks } {
  # Parasitics are read again after the SDC, whose port loads the timer otherwise misses.
  proc read_parasitics {} {
    if { [info exists ::env(TARGET_SPEF)] } {
      read_spef [need $::env(TARGET_SPEF)]
    } else {
      source [need $::env(TARGET_ESTIMATE)]
      estimate_parasitics -placement
    }
  }
  read_parasitics
  set ::clock_tree_built [expr { [info exists ::env(TARGET_IDEAL_CLOCKS)] ? 0 : 1 }]
  read_sdc [need $::env(TARGET_SDC)]
  if { $::clock_tree_built } {
    set_propagated_clock [all_clocks]
  }
  read_parasitics
  set srams [get_cells -quiet -hierarchical -filter "ref_name =~ $::env(TARGET_SRAMS)"]
  if { [llength $srams] == 0 } {
    fail "no SRAM matches $::env(TARGET_SRAMS)"
  }
  set worst 1e30
  foreach sram $srams {
    set into [find_timing_paths -to [get_pins -of_objects $sram -filter "direction == input"] -path_delay max]
    set out [find_timing_paths -from $sram -path_delay max]
    if { [llength $into] == 0 || [llength $out] == 0 } {
      fail "[get_full_name $sram] has no timed path in or out"
    }
    set slack_in [get_property [lindex $into 0] slack]
    set slack_out [get_property [lindex $out 0] slack]
    puts [format "sram: %s in %.1f ps, out %.1f ps" [get_full_name $sram] $slack_in $slack_out]
    set worst [expr { min($worst, $slack_in, $slack_out) }]
  }
  judge "SRAM path slack" sram_setup_slack_${level}_ps $worst [expr { $worst >= 60.0 }] "at least 60 ps"
}

# VERDICT
if { [llength $failures] > 0 } {
  puts "FAIL targets $level: [join $failures {, }]"
  exit 1
}
puts "PASS targets $level: $checks"

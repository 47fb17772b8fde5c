set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

proc fail { message } {
  puts "FAIL flat_timing $::mode $::corner: $message"
  exit 1
}

proc need { path } {
  if { ![file readable $path] } {
    fail "no file $path"
  }
  return $path
}

# LIBRARIES
foreach lef $::env(FLAT_LEFS) {
  read_lef [need $lef]
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty [need $lib]
}

# NETLISTS
# Every level's netlist is read and the top is linked, so the partitions are timed
# through their own cells. A single placed level can be read from its DEF instead.
if { [info exists ::env(FLAT_DEF)] } {
  read_def [need $::env(FLAT_DEF)]
} else {
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog [need $netlist]
  }
  link_design -hier $::env(FLAT_TOP)
}

# PARASITICS
# FLAT_SPEFS holds pairs of an instance and its level's SPEF, with "." for the top. They
# are read again after the SDC, whose port loads are otherwise not seen by the timer.
proc read_parasitics {} {
  if { [info exists ::env(FLAT_SPEFS)] } {
    foreach { instance spef } $::env(FLAT_SPEFS) {
      if { $instance == "." } {
        read_spef [need $spef]
      } else {
        read_spef -path $instance [need $spef]
      }
    }
  } elseif { [info exists ::env(FLAT_ESTIMATE)] } {
    source [need $::env(FLAT_ESTIMATE)]
    estimate_parasitics -placement
  } else {
    fail "neither FLAT_SPEFS nor FLAT_ESTIMATE is given"
  }
}
read_parasitics

# CONSTRAINTS
# Port budgets follow the built tree, as in sign-off, unless the level is still placed
# only and its clocks are ideal.
set ::clock_tree_built [expr { [info exists ::env(FLAT_IDEAL_CLOCKS)] ? 0 : 1 }]
read_sdc [need $::env(FLAT_SDC)]
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
read_parasitics

# ANNOTATION
# A driver without parasitics from the SPEF fails the run, unless its net has no load.
# Estimates leave out nets whose pins touch, so they are only counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) partially unannotated} $annotation -> partial] } {
  fail "unread parasitic annotation report: $annotation"
}
set unannotated {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if { $name == "" || [string match "Found *" $name] } {
    continue
  }
  # A port's net has the port's name.
  set driver [get_pins -quiet $name]
  if { $driver != "" } {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if { $net == "" } {
    continue
  }
  set loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if { [string first "/" [get_full_name $pin]] >= 0 } {
      incr loads
    }
  }
  if { $loads > 0 } {
    lappend unannotated $name
  }
}
puts "flat_timing $mode $corner: [llength $unannotated] loaded drivers without parasitics\
  ([join [lrange $unannotated 0 4] {, }]), $partial with only a part"
if { [info exists ::env(FLAT_SPEFS)] && ([llength $unannotated] > 0 || $partial > 0) } {
  fail "the SPEF files leave drivers without parasitics"
}

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
if { abs($setup) > 1e6 || abs($hold) > 1e6 } {
  fail "nothing is timed (setup $setup, hold $hold)"
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# CLOCK ARRIVAL
# The earliest and latest rising clock arrival over every register of both levels, with
# their spread, for each clock that reaches a register in this mode.
if { $::clock_tree_built } {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    with_output_to_variable latency { report_clock_latency -clock $clock -digits 1 }
    if { [regexp {Clock \S+\s+rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\s*\n\s*([-0-9.]+) skew} \
            $latency -> early late spread] } {
      puts [format "FIGURE flat_clock_arrival_%s_%s_%s_ps %.1f to %.1f, spread %.1f" \
        $name $mode $corner $early $late $spread]
    } elseif { [string trim $latency] == "" } {
      puts "flat_timing $mode $corner: clock $name reaches no register"
    } else {
      fail "unread clock latency report for $name: $latency"
    }
  }
}

# SCAN ENABLE
# scan_en switches with the clocks running in scan test, so its worst paths from the port
# are given on their own.
if { $mode in {shift capture} } {
  foreach { delay check } { max setup min hold } {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay]
    if { [llength $paths] == 0 } {
      fail "scan_en reaches no timing check"
    }
    report_checks -from [get_ports scan_en] -path_delay $delay -fields {slew cap fanout}
    puts [format "FIGURE flat_scan_en_%s_%s_%s_ps %.1f" $check $mode $corner \
      [get_property [lindex $paths 0] slack]]
  }
}

# SCAN ENABLE TREE
# In shift at the slow corner: the delay from the port to the latest SE pin of a scan flop
# over both levels, and the cells on that path. FLAT_SCAN_EN_MAX_PS bounds it.
if { $mode eq "shift" && $corner eq "slow" } {
  set latest ""
  set latest_arrival -1e30
  set scan_pins [lsearch -all -inline -glob [lmap pin [get_pins -hierarchical */SE] {
    list [get_property [get_cells -of_objects $pin] ref_name] $pin }] "SDF*"]
  foreach pin [lmap entry $scan_pins { lindex $entry 1 }] {
    foreach edge { rise fall } {
      set arrival [get_property $pin arrival_max_$edge]
      if { $arrival ne "" && $arrival > $latest_arrival } {
        set latest $pin
        set latest_arrival $arrival
      }
    }
  }
  if { $latest eq "" } {
    fail "scan_en reaches no SE pin"
  }
  set path [lindex [find_timing_paths -from [get_ports scan_en] -to $latest -path_delay max] 0]
  if { $path eq "" } {
    fail "no path from scan_en to [get_full_name $latest]"
  }
  set points [get_property $path points]
  set insertion [expr { [get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival] }]
  set depth 0
  foreach point $points {
    set pin [get_property $point pin]
    if { [string first "/" [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output" } {
      incr depth
    }
  }
  puts [format "FIGURE flat_scan_en_insertion_ps %.1f, %d cells deep, to %s (%d scan flops)" \
    $insertion $depth [get_full_name $latest] [llength $scan_pins]]
  if { [info exists ::env(FLAT_SCAN_EN_MAX_PS)] && $insertion > $::env(FLAT_SCAN_EN_MAX_PS) } {
    fail [format "scan_en insertion delay %.1f ps is over %s ps" $insertion $::env(FLAT_SCAN_EN_MAX_PS)]
  }
}

puts [format "FIGURE flat_setup_wns_%s_%s_ps %.1f" $mode $corner $setup]
puts [format "FIGURE flat_hold_wns_%s_%s_ps %.1f" $mode $corner $hold]
if { $setup < 0 || $hold < 0 } {
  fail [format "setup %.1f ps, hold %.1f ps" $setup $hold]
}
puts "PASS flat_timing $mode $corner"

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
file mkdir $work

proc fail { message } {
  puts "FAIL handoff arcs $::corner: $message"
  exit 1
}

proc need { path } {
  if { ![file readable $path] } {
    fail "no file $path"
  }
  return $path
}

# LIBRARIES
foreach lef $::env(CHECK_LEFS) {
  read_lef [need $lef]
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty [need $lib]
}

# DESIGN
# The flat side links both routed netlists and times the slices through their own
# cells. The model side wraps the top's Liberty cell in a module with the top's ports.
if { $side == "flat" } {
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog [need $netlist]
  }
  link_design -hier tpf_top
  foreach { instance spef } $::env(CHECK_SPEFS) {
    if { $instance == "." } {
      read_spef [need $spef]
    } else {
      read_spef -path $instance [need $spef]
    }
  }
} else {
  set netlist [open [need $::env(CHECK_TOP_NETLIST)]]
  set declarations {}
  set names {}
  while { [gets $netlist line] >= 0 } {
    if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name] } {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif { [regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line] && [llength $names] > 0 } {
      break
    }
  }
  close $netlist
  set wrapper [open $work/tpf_top_model.v w]
  puts $wrapper "module tpf_top_model ([join $names {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper "  tpf_top u_model ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/tpf_top_model.v
  link_design tpf_top_model
}

# CONSTRAINTS
# The flat side keeps the func mode's clocks, case analysis, exceptions, loads and
# derates, with which the model was written. The model side takes the clocks, port
# loads, case analysis on ports and global derates of the same file. Its delay arcs
# are written without derates, which the timer applies as to any cell, and its clock
# pins carry the tree's delay, which only a propagated clock adds. Both sides drop
# clock uncertainty and time each port from or to its clock edge with no delay, so
# that the slack gives the arc itself.
set ports $::env(CHECK_PORTS)
set source [open [need $::env(CHECK_SDC)]]
set text [regsub -all {\\\n\s*} [read $source] " "]
close $source
set kept [open $work/${side}_$corner.sdc w]
foreach line [split $text "\n"] {
  if { [regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_clock_uncertainty)\s} $line] } {
    continue
  }
  if { $side == "flat" || [regexp {^\s*(create_clock|set_propagated_clock|set_load)\s} $line]
       || [regexp {^\s*set_case_analysis\s.*get_ports} $line] || [regexp {^\s*set_timing_derate\s[^\[]*$} $line] } {
    puts $kept $line
  }
}
close $kept
read_sdc $work/${side}_$corner.sdc
foreach { port clock } $ports {
  if { [get_ports -quiet $port] == "" } {
    fail "no port $port"
  }
  if { [get_property [get_ports $port] direction] == "input" } {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}
if { $side == "flat" } {
  foreach { instance spef } $::env(CHECK_SPEFS) {
    if { $instance == "." } {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
  with_output_to_variable annotation { report_parasitic_annotation }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
       || ![regexp {Found (\d+) partially unannotated} $annotation -> partial] } {
    fail "unread parasitic annotation report: $annotation"
  }
  puts "handoff arcs $corner: flat design, $unannotated drivers without parasitics, $partial with a part"
}

# ARCS
# Setup and clock-to-output late, hold and clock-to-output early, in ps.
proc arc { port clock delay } {
  set input [expr { [get_property [get_ports $port] direction] == "input" }]
  set period [get_property [get_clocks $clock] period]
  set paths [find_timing_paths {*}[expr { $input ? "-from" : "-to" }] [get_ports $port] -path_delay $delay]
  if { [llength $paths] == 0 } {
    fail "no $delay path [expr { $input ? "from" : "to" }] $port"
  }
  set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
  if { $delay == "max" } {
    return [list [expr { $input ? "setup" : "clock to output, late" }] [expr { $period - $slack }]]
  }
  return [list [expr { $input ? "hold" : "clock to output, early" }] [expr { $input ? -$slack : $slack }]]
}

set figures {}
foreach { port clock } $ports {
  foreach delay { max min } {
    lassign [arc $port $clock $delay] check value
    lappend figures $port $check $value
  }
}

if { $side == "flat" } {
  set output [open $::env(CHECK_FLAT) w]
  puts $output $figures
  close $output
  puts "handoff arcs $corner: flat figures written to $::env(CHECK_FLAT)"
  exit 0
}

# COMPARISON
set flat_file [open [need $::env(CHECK_FLAT)]]
set flat [read $flat_file]
close $flat_file
set tolerance $::env(CHECK_TOLERANCE)
set worst 0.0
set misses {}
puts [format "  %-12s %-24s %-8s %10s %10s %10s" port check corner Liberty flat difference]
foreach { port check value } $figures { flat_port flat_check flat_value } $flat {
  if { $port != $flat_port || $check != $flat_check } {
    fail "the flat figures list $flat_port $flat_check where the model has $port $check"
  }
  set difference [expr { $value - $flat_value }]
  puts [format "  %-12s %-24s %-8s %10.1f %10.1f %10.1f" $port $check $corner $value $flat_value $difference]
  if { abs($difference) > abs($worst) } {
    set worst $difference
  }
  if { abs($difference) > $tolerance } {
    lappend misses "$port $check [format %.1f $difference] ps"
  }
}
puts [format "FIGURE handoff_arc_difference_%s_ps %.1f" $corner $worst]
if { [llength $misses] > 0 } {
  fail "Liberty arcs differ from flat timing by more than $tolerance ps: [join $misses {, }]"
}
puts "PASS handoff arcs $corner"

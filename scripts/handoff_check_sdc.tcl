set mode $::env(CHECK_MODE)
set side $::env(CHECK_SIDE)

proc fail { message } {
  puts "FAIL handoff sdc $::mode: $message"
  exit 1
}

proc need { path } {
  if { ![file readable $path] } {
    fail "no file $path"
  }
  return $path
}

# SELF-CONTAINED
# The hand-off's file may source nothing, call none of the sign-off helpers and use no
# variable, and every port delay must be a number.
set sdc [need $::env(CHECK_SDC)]
if { $side == "handoff" } {
  set file [open $sdc]
  set text [regsub -all {\\\n\s*} [read $file] " "]
  close $file
  set depth 0
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if { [regexp {^\s*#} $line] } {
      continue
    }
    if { [regexp {^\s*source\s} $line] } {
      fail "line $number sources a file: $line"
    }
    if { [regexp {mean_clock_arrival|at_mean_arrival|clock_tree_built} $line] } {
      fail "line $number calls a sign-off helper: $line"
    }
    foreach character [split $line ""] {
      switch -- $character {
        "\{" { incr depth }
        "\}" { incr depth -1 }
        "\$" {
          if { $depth == 0 } {
            fail "line $number uses a variable: $line"
          }
        }
      }
    }
    if { [regexp {^\s*(set_input_delay|set_output_delay)\s+(\S+)} $line -> command value]
         && ![string is double -strict $value] } {
      fail "line $number gives its delay as $value: $line"
    }
  }
}

# ROUTED TOP
foreach lef $::env(CHECK_LEFS) {
  read_lef [need $lef]
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty [need $lib]
}
read_verilog [need $::env(CHECK_NETLIST)]
link_design tpf_top
read_spef [need $::env(CHECK_SPEF)]

# The project's own constraints need the built tree to place their port budgets.
if { $side == "source" } {
  set ::clock_tree_built 1
}
read_sdc $sdc
if { $side == "source" } {
  set_propagated_clock [all_clocks]
}
read_spef $::env(CHECK_SPEF)

# FIGURES
set clocks [lmap clock [all_clocks] { format "%s %.0f ps" [get_name $clock] [get_property $clock period] }]
set setup [worst_slack -max]
set hold [worst_slack -min]
if { abs($setup) > 1e6 || abs($hold) > 1e6 } {
  fail "nothing is timed (setup $setup, hold $hold)"
}

# The worst slack of the paths from the inputs and to the outputs, late and early,
# which the port delays set.
proc port_slack { direction delay } {
  set paths [find_timing_paths $direction [expr { $direction == "-from" ? [all_inputs] : [all_outputs] }] \
               -path_delay $delay]
  if { [llength $paths] == 0 } {
    fail "no $delay path $direction the ports"
  }
  return [format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
}
set ports [list [port_slack -from max] [port_slack -from min] [port_slack -to max] [port_slack -to min]]
set figures [list [join $clocks {, }] [format %.1f $setup] [format %.1f $hold] $ports]
puts "handoff sdc $mode $side: clocks [lindex $figures 0], worst slack setup [lindex $figures 1] ps,\
  hold [lindex $figures 2] ps; from inputs [lindex $ports 0] and [lindex $ports 1] ps,\
  to outputs [lindex $ports 2] and [lindex $ports 3] ps"

# COMPARISON
# The hand-off's file must time the top as the mode's own constraints do.
if { $side == "source" } {
  set output [open $::env(CHECK_FIGURES) w]
  puts $output $figures
  close $output
  exit 0
}
set file [open [need $::env(CHECK_FIGURES)]]
set expected [string trim [read $file]]
close $file
if { $figures != $expected } {
  fail "the top times as {$figures} with it and as {$expected} with the mode's own constraints"
}
puts "PASS handoff sdc $mode"

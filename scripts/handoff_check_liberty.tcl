proc fail { message } {
  puts "FAIL handoff liberty: $message"
  exit 1
}

proc need { path } {
  if { ![file readable $path] } {
    fail "no file $path"
  }
  return $path
}

# ABSTRACTS
# Each model's cell must be a macro of the LEFs, with the same signal pins.
read_lef [need $::env(CHECK_TECH_LEF)]
foreach lef $::env(CHECK_LEFS) {
  read_lef [need $lef]
}
set macros [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set pins [dict create]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni { POWER GROUND } } {
        dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
      }
    }
    dict set macros [$master getName] $pins
  }
}

# MODEL
# One model a session, since a timer that has read a cell before takes its pins from
# that first library.
set before [lmap library [get_libs -quiet *] { get_name $library }]
set path [need $::env(CHECK_LIB)]
read_liberty $path
set added {}
foreach library [get_libs -quiet *] {
  if { [get_name $library] ni $before } {
    lappend added [get_name $library]
  }
}
if { [llength $added] != 1 } {
  fail "[file tail $path] adds [llength $added] libraries"
}
set library [lindex $added 0]
set cells [get_lib_cells -quiet $library/*]
if { [llength $cells] != 1 } {
  fail "$library holds [llength $cells] cells, not one"
}
set cell [lindex $cells 0]
set name [get_name $cell]
if { ![dict exists $macros $name] } {
  fail "$library describes $name, which no LEF holds"
}

set pins [dict create]
set clocks 0
foreach pin [get_lib_pins -of_objects $cell] {
  set direction [get_property $pin direction]
  dict set pins [get_name $pin] [expr { $direction == "bidirect" ? "inout" : $direction }]
  if { [get_property $pin is_clock] } {
    incr clocks
  }
}
set lef_pins [dict get $macros $name]
foreach pin [lsort [concat [dict keys $pins] [dict keys $lef_pins]]] {
  if { ![dict exists $pins $pin] } {
    fail "$library lacks pin $pin of the LEF's $name"
  }
  if { ![dict exists $lef_pins $pin] } {
    fail "$library has pin $pin, which the LEF's $name lacks"
  }
  if { [dict get $pins $pin] != [dict get $lef_pins $pin] } {
    fail "pin $pin of $name is [dict get $pins $pin] in $library and [dict get $lef_pins $pin] in the LEF"
  }
}
set inputs [llength [lsearch -all [dict values $pins] input]]
set outputs [llength [lsearch -all [dict values $pins] output]]
set arcs [llength [$cell timing_arc_sets]]
if { $arcs == 0 } {
  fail "$library has no timing arcs"
}
puts "handoff liberty $library: cell $name, [dict size $pins] pins ($inputs in, $outputs out,\
  clock pins $clocks), $arcs arc sets, pins as in the LEF"

puts "PASS handoff liberty [file tail $::env(CHECK_LIB)]"

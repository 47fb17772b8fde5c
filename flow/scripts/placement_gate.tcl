# PLACEMENT GATE
# Run once for each mode's SDC on the globally placed slice. Every endpoint must be
# constrained, every macro legal and every supply pin on a supply net. Names in the SDC
# that match nothing show up as STA warnings, which the make rule counts in this log.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
puts "GATE mode $::env(GATE_MODE)"
read_sdc $::env(GATE_SDC)

set block [ord::get_db_block]
set failures 0

# UNCONSTRAINED ENDPOINTS
# A register behind a clock gate that the mode's case analysis holds shut has no clock:
# the collars' bypass registers outside scan test. Its own pins, and the scan inputs and
# ports that it drives, are listed as stopped. Every other unconstrained endpoint fails.
proc stopped_register { inst } {
  set clock_pins [get_pins -quiet -of_objects $inst -filter "is_clock == 1"]
  if { [llength $clock_pins] != 1 || [llength [get_property $clock_pins clocks]] > 0 } {
    return 0
  }
  # The clock must stop at a gate whose own clock pin still has it.
  set pin $clock_pins
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      return 0
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    if { [string match ICG* [get_property $cell ref_name]] } {
      set gate_clock [get_pins -of_objects $cell -filter "is_clock == 1"]
      return [expr { [llength [get_property $gate_clock clocks]] > 0 }]
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if { [llength $inputs] != 1 } {
      return 0
    }
    set pin $inputs
  }
  return 0
}

proc stopped_driver { pin } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      return 0
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      return 0
    }
    set inst [get_cells -of_objects $driver]
    if { [stopped_register $inst] } {
      return 1
    }
    set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
    if { [llength $inputs] != 1 } {
      return 0
    }
    set pin $inputs
  }
  return 0
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set stopped 0
set unconstrained 0
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if { $name == "" || [string match "Warning:*" $name] || [string match {\[*} $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin != "" } {
    set held [expr { [stopped_register [get_cells -of_objects $pin]] || [stopped_driver $pin] }]
  } else {
    set port [get_ports -quiet $name]
    set held [expr { $port != "" && [stopped_driver $port] }]
  }
  if { $held } {
    incr stopped
  } else {
    if { $unconstrained < 20 } {
      puts "GATE FAIL unconstrained endpoint $name"
    }
    incr unconstrained
  }
}
puts "GATE $stopped endpoints behind clock gates held shut in this mode, $unconstrained other unconstrained"
if { $unconstrained > 0 } {
  incr failures
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "GATE FAIL macro $name is not placed"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    puts "GATE FAIL macro $name is turned ([$inst getOrient])"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "GATE FAIL macro $name lies outside the die"
    incr failures
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "GATE FAIL macros [$first getName] and [$second getName] overlap"
      incr failures
    }
  }
}

# SUPPLY PINS
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || ![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      if {$loose < 10} {
        puts "GATE FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr loose
    }
  }
}
if {$loose > 0} {
  puts "GATE FAIL $loose supply pins are not on a supply net"
  incr failures
}

puts "GATE macros [llength $macros] failures $failures"
if {$failures > 0} {
  exit 1
}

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
check_setup -verbose -unconstrained_endpoints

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

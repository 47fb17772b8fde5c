# SLICE LINK LENGTHS
# Routed wire length of every net on a slice pin, by slice and interface, and of the
# top's port nets by interface, from the routed top.
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

proc wire_length { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0.0
  }
  return [ord::dbu_to_microns [$wire getLength]]
}

proc report_group { label lengths } {
  if { [llength $lengths] == 0 } {
    return
  }
  set total 0.0
  foreach length $lengths {
    set total [expr { $total + $length }]
  }
  puts [format "LINKS %-22s %4d nets  mean %6.1f um  longest %6.1f um" $label [llength $lengths] \
    [expr { $total / [llength $lengths] }] [tcl::mathfunc::max {*}$lengths]]
}

foreach index {0 1 2 3} {
  set slice [$block findInst u_slice$index]
  array unset groups
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL} } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set prefix [lindex [split $pin _] 0]
    lappend groups($prefix) [wire_length $net]
  }
  foreach prefix [lsort [array names groups]] {
    report_group "u_slice$index $prefix" $groups($prefix)
  }
}

array unset groups
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] ni {SIGNAL} } {
    continue
  }
  set prefix [lindex [split [$bterm getName] _] 0]
  if { $prefix in {obs pf fb} } {
    lappend groups($prefix) [wire_length $net]
  }
}
foreach prefix [lsort [array names groups]] {
  report_group "port $prefix" $groups($prefix)
}

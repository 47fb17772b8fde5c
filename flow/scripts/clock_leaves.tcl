# LEAF BUFFERS OF THE FREE-RUNNING TREE
# Buffers that drive scan flops' clock pins, leaving out those behind a clock gate: a
# macro hung beside one of those would stop with the gate.
proc ::behind_clock_gate { inst } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
        break
      }
    }
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return 0
    }
    set driver "NULL"
    foreach iterm [[$input getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return 1
    }
  }
  utl::error FLW 753 "Clock path above [$inst getName] is deeper than 64 cells."
}

proc ::free_leaf_buffers { block } {
  set leaves {}
  set gated {}
  foreach inst [$block getInsts] {
    if { ![string match $::env(SCAN_CELL)_* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set leaf [$iterm getInst]
      if { ![$iterm isOutputSignal] || ![string match BUF* [[$leaf getMaster] getName]]
           || [dict exists $leaves [$leaf getName]] || [dict exists $gated [$leaf getName]] } {
        continue
      }
      if { [::behind_clock_gate $leaf] } {
        dict set gated [$leaf getName] 1
        continue
      }
      dict set leaves [$leaf getName] $leaf
    }
  }
  puts "CTS [dict size $leaves] leaf buffers on the free-running tree, [dict size $gated] behind clock gates left out"
  return $leaves
}

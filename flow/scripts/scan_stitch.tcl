# SCAN CHAINS
# Chains take the scan inputs that drive nothing and the scan outputs still
# tied low. No chain mixes clocks: each clock gets chains in proportion to its
# flops, cut into bands from south to north, one band a chain. The scan flop
# has QN only, so every stage inverts.
set block [ord::get_db_block]

proc port_index { name } {
  regexp {\[([0-9]+)\]} $name -> index
  return $index
}

proc flop_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# FREE CHAIN PORTS
set chain_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match {scan_in\[*} $name] } {
    continue
  }
  if { [llength [[$bterm getNet] getITerms]] > 0 } {
    continue
  }
  set index [port_index $name]
  set out [$block findBTerm "scan_out\[$index\]"]
  set driver "NULL"
  foreach iterm [[$out getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver != "NULL" && ![string match TIELO* [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 731 "scan_out\[$index\] is driven by [[$driver getInst] getName], not by a tie cell."
  }
  lappend chain_ports [list $index $bterm $out]
}
set chain_ports [lsort -integer -index 0 $chain_ports]
if { [llength $chain_ports] != $::env(SCAN_CHAINS) } {
  utl::error FLW 732 "Found [llength $chain_ports] free chain ports, expected $::env(SCAN_CHAINS)."
}

# FLOPS BY CLOCK DOMAIN
set domains {}
set flop_total 0
foreach clock [all_clocks] {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match "$::env(SCAN_CELL)_*" [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  if { [llength $flops] > 0 } {
    lappend domains [list [get_name $clock] $flops]
    incr flop_total [llength $flops]
  }
}

# CHAINS PER DOMAIN
set remaining_chains $::env(SCAN_CHAINS)
set remaining_flops $flop_total
set allocation {}
foreach domain $domains {
  lassign $domain clock flops
  set count [llength $flops]
  set chains [expr { max(1, round(double($remaining_chains) * $count / $remaining_flops)) }]
  if { $domain == [lindex $domains end] } {
    set chains $remaining_chains
  }
  incr remaining_chains -$chains
  incr remaining_flops -$count
  lappend allocation [list $clock $flops $chains]
}

# STITCH
set chain 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach entry $allocation {
  lassign $entry clock flops chains
  set by_height {}
  foreach inst $flops {
    lappend by_height [list [lindex [flop_center $inst] 1] $inst]
  }
  set by_height [lsort -integer -index 0 $by_height]
  set count [llength $by_height]
  for { set band 0 } { $band < $chains } { incr band } {
    set first [expr { $band * $count / $chains }]
    set last [expr { ($band + 1) * $count / $chains - 1 }]
    set members {}
    foreach item [lrange $by_height $first $last] {
      set inst [lindex $item 1]
      lappend members [list $inst {*}[flop_center $inst]]
    }
    lassign [lindex $chain_ports $chain] index scan_in scan_out
    if { [llength $members] > $::env(SCAN_MAX_LENGTH) } {
      utl::error FLW 733 "Chain $index would hold [llength $members] flops."
    }

    # The chain runs out along the lower half of its band and back along the
    # upper half, so that it ends near its scan output again.
    set members [lsort -integer -index 2 $members]
    set half [expr { [llength $members] / 2 }]
    set pin_box [$scan_in getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set order {}
    foreach part [list [lrange $members 0 [expr { $half - 1 }]] [lrange $members $half end]] {
      while { [llength $part] > 0 } {
        set best 0
        set best_distance -1
        set position 0
        foreach member $part {
          set distance [expr { abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) }]
          if { $best_distance < 0 || $distance < $best_distance } {
            set best $position
            set best_distance $distance
          }
          incr position
        }
        set member [lindex $part $best]
        set part [lreplace $part $best $best]
        lappend order [lindex $member 0]
        set x [lindex $member 1]
        set y [lindex $member 2]
      }
    }

    # A chain must not end on the first stage of a synchronizer.
    if { [info exists ::env(SCAN_SYNC_FIRST_STAGE)] && [string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $order end] getName]] } {
      for { set position [expr { [llength $order] - 2 }] } { $position >= 0 } { incr position -1 } {
        set inst [lindex $order $position]
        if { ![string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]] } {
          set order [linsert [lreplace $order $position $position] end $inst]
          break
        }
      }
    }

    set previous [$scan_in getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
        $output connect $previous
      }
    }

    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if { [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0 } {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }

    puts [format "SCAN chain %2d on %-10s %4d flops, %s" $index $clock [llength $order] \
      [expr { [llength $order] % 2 ? "inverting" : "non-inverting" }]]
    puts $report "chain $index clock $clock flops [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    incr chain
  }
}
close $report

write_def $::env(RESULTS_DIR)/3_3_place_gp.def

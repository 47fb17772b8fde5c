source [file join [file dirname [info script]] flow_settings.tcl]

set failures {}
set passes 0
proc verdict { name problems } {
  global failures passes
  if { [llength $problems] == 0 } {
    puts "PASS $name"
    incr passes
    return
  }
  foreach problem [lrange $problems 0 9] {
    puts "FAIL $name: $problem"
  }
  if { [llength $problems] > 10 } {
    puts "FAIL $name: ... [expr { [llength $problems] - 10 }] more"
  }
  lappend failures $name
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

set settings [read_settings $::env(CHECK_CONFIG)]
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set design [$block getName]
set die [$block getDieArea]

# PLAN
# Routing layers, outline and pin edges are the level's flow settings.
foreach name {MAX_ROUTING_LAYER PIN_EDGES} {
  if { ![dict exists $settings $name] } {
    puts "FAIL settings: $::env(CHECK_CONFIG) sets no $name"
    exit 1
  }
}
if { [catch { pin_edge_rules [dict get $settings PIN_EDGES] } pin_rules] } {
  puts "FAIL settings: $pin_rules"
  exit 1
}
set outline [expr { [dict exists $settings TOP_OUTLINE] ? [dict get $settings TOP_OUTLINE] : "" }]
if { $outline ni {"" L rect} } {
  puts "FAIL settings: TOP_OUTLINE is $outline, not L or rect"
  exit 1
}

# ROUTING LAYERS
set problems {}
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set tech [ord::get_db_tech]
if { [$tech findLayer $max_layer] == "NULL" } {
  puts "FAIL settings: MAX_ROUTING_LAYER $max_layer is no layer"
  exit 1
}
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend problems "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict "routing layers" $problems

# OUTLINE
# The die must fit the top's slot on the chip.
if { [dict exists $settings TOP_SLOT] } {
  set slot [dict get $settings TOP_SLOT]
  if { [llength $slot] != 2 || ![string is double -strict [lindex $slot 0]] || ![string is double -strict [lindex $slot 1]] } {
    puts "FAIL settings: TOP_SLOT is \"$slot\", not a width and a height in um"
    exit 1
  }
  lassign $slot slot_width slot_height
  set problems {}
  if { [$die dx] > [ord::microns_to_dbu $slot_width] || [$die dy] > [ord::microns_to_dbu $slot_height] } {
    lappend problems [format "die %.3f x %.3f um is outside the slot %.3f x %.3f um" \
      [um [$die dx]] [um [$die dy]] $slot_width $slot_height]
  }
  verdict "outline" $problems
}

# UTILIZATION
# Cells, taps and macros over the core, which is the extent of the rows.
if { [dict exists $settings CORE_UTILIZATION] } {
  set problems {}
  set core_x0 {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $core_x0 == {} } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] core_x0 core_y0 core_x1 core_y1
    }
    set core_x0 [expr { min($core_x0, [$box xMin]) }]
    set core_y0 [expr { min($core_y0, [$box yMin]) }]
    set core_x1 [expr { max($core_x1, [$box xMax]) }]
    set core_y1 [expr { max($core_y1, [$box yMax]) }]
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  set core_area [expr { [um [expr { $core_x1 - $core_x0 }]] * [um [expr { $core_y1 - $core_y0 }]] }]
  set utilization [expr { 100.0 * $area / $core_area }]
  set target [dict get $settings CORE_UTILIZATION]
  puts [format "utilization %.2f%% against %s%% at the start (%.1f um2 over %.1f um2)" $utilization $target $area $core_area]
  # Placement repair adds a little area after the start.
  if { $utilization < $target - 1.0 || $utilization > $target + 3.0 } {
    lappend problems [format "%.2f%% is outside %s%% -1/+3" $utilization $target]
  }
  verdict "utilization" $problems
}

# MACROS
set problems {}
set halo [dict get $settings MACRO_HALO]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  incr macros
  set orient [$inst getOrient]
  if { [string match tpf_* [$master getName]] } {
    set allowed {R0 MY}
  } else {
    set allowed {R0 MY MX R180}
  }
  if { $orient ni $allowed } {
    lappend problems "[$inst getName] ([$master getName]) is $orient, allowed $allowed"
  }
  set box [$inst getHalo]
  if { $box == "NULL" } {
    lappend problems "[$inst getName] has no keep-out"
  } elseif { min([um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]) < $halo } {
    lappend problems "[$inst getName] keep-out is under $halo um"
  }
}
if { $macros == 0 } {
  lappend problems "no macros"
}
verdict "macro orientation and keep-outs" $problems

# NOTCH
# The L is a rectangle with hard placement and routing blockages over its
# northeast quarter. Notch pins sit on the blockages' inner edges.
set notch {}
if { $outline == "L" } {
  set problems {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && ![$blockage isSoft] } {
      set notch [list [$box xMin] [$box yMin]]
    }
  }
  if { $notch == {} } {
    lappend problems "no hard placement blockage in the northeast corner"
  } else {
    set routed {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [$box xMin] <= [lindex $notch 0] && [$box yMin] <= [lindex $notch 1] \
             && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
        lappend routed [[$box getTechLayer] getName]
      }
    }
    for { set routing_level 1 } { $routing_level <= $top_level } { incr routing_level } {
      set layer [[$tech findRoutingLayer $routing_level] getName]
      if { $layer ni $routed } {
        lappend problems "no routing blockage on $layer over the notch"
      }
    }
  }
  verdict "notch keep-out" $problems
}

# NO NOTCH
# The rectangle has no hard blockage over its northeast quarter, where the L has its notch.
if { $outline == "rect" } {
  set problems {}
  set middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      lappend boxes "hard placement blockage" [$blockage getBBox]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend boxes "obstruction on [[$box getTechLayer] getName]" $box
  }
  foreach { kind box } $boxes {
    if { [$box xMax] > $middle_x && [$box yMax] > $middle_y } {
      lappend problems "$kind from ([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])"
    }
  }
  verdict "no notch" $problems
}

# PIN EDGES
set problems {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set edge [planned_edge $pin_rules $name]
  set box [$bterm getBBox]
  set sides {}
  if { [$box xMax] == [$die xMax] } { lappend sides east }
  if { [$box xMin] == [$die xMin] } { lappend sides west }
  if { [$box yMax] == [$die yMax] } { lappend sides north }
  if { [$box yMin] == [$die yMin] } { lappend sides south }
  if { $notch != {} } {
    lassign $notch notch_x notch_y
    if { [$box xMax] == $notch_x && [$box yMin] >= $notch_y } { lappend sides notch_east }
    if { [$box yMax] == $notch_y && [$box xMin] >= $notch_x } { lappend sides notch_north }
  }
  if { $edge == "" } {
    lappend problems "$name matches no pattern of PIN_EDGES"
  } elseif { [$bterm getBPins] == {} } {
    lappend problems "$name is not placed"
  } elseif { $edge ni $sides } {
    lappend problems "$name is on [expr { $sides == {} ? {no edge} : $sides }], PIN_EDGES has $edge"
  }
}
verdict "pin edges" $problems

# SCAN CHAINS
# Each chain is traced from a scan input through SI and QN of its flops to a
# scan output, across any buffers or inverters that repair put on the way.
# Chains that enter a partition are that partition's own.
set problems {}
set scan_cell [dict get $settings SCAN_CELL]

proc single_input { master } {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } { incr inputs }
    if { [$mterm getIoType] == "OUTPUT" } { incr outputs }
  }
  return [expr { $inputs == 1 && $outputs == 1 && ![$master isBlock] }]
}

proc next_link { net depth } {
  global scan_cell
  # A register copied by timing repair shares its original's SI net, so of
  # several flops on one net the one whose QN leads on is the chain's.
  set flops {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" && [string match "${scan_cell}_*" [[[$iterm getInst] getMaster] getName]] } {
      lappend flops [$iterm getInst]
    }
  }
  if { [llength $flops] > 1 } {
    foreach flop $flops {
      set output [[$flop findITerm QN] getNet]
      if { $output != "NULL" && [next_link $output 2] != {} } {
        return [list flop $flop]
      }
    }
  }
  if { [llength $flops] > 0 } {
    return [list flop [lindex $flops 0]]
  }
  foreach bterm [$net getBTerms] {
    if { [string match {scan_out\[*} [$bterm getName]] } {
      return [list port $bterm]
    }
  }
  if { $depth == 0 } {
    return {}
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [single_input [[$iterm getInst] getMaster]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          set link [next_link [$output getNet] [expr { $depth - 1 }]]
          if { $link != {} } {
            return $link
          }
        }
      }
    }
  }
  return {}
}

set chains {}
set chain_inputs {}
foreach bterm [$block getBTerms] {
  if { ![string match {scan_in\[*} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  set last ""
  while { $net != "NULL" && $length <= 100000 } {
    set link [next_link $net 12]
    set net "NULL"
    if { [lindex $link 0] == "flop" } {
      set last [lindex $link 1]
      lappend chain_inputs [[$last findITerm SI] getNet]
      set net [[$last findITerm QN] getNet]
      incr length
    } elseif { [lindex $link 0] == "port" } {
      set end [[lindex $link 1] getName]
    }
  }
  if { $length == 0 } {
    continue
  }
  lappend chains [list [$bterm getName] $end $length $last]
}
set on_chain [dict create]
foreach net $chain_inputs {
  dict set on_chain $net 1
}
set flops 0
set covered 0
foreach inst [$block getInsts] {
  if { [string match "${scan_cell}_*" [[$inst getMaster] getName]] } {
    incr flops
    set input [[$inst findITerm SI] getNet]
    if { $input != "NULL" && [dict exists $on_chain $input] } {
      incr covered
    }
  }
}
set stitched 0
foreach chain $chains {
  lassign $chain start end length last
  incr stitched $length
  if { $end == "" } {
    lappend problems "chain from $start does not reach a scan output"
  }
  if { $length > [dict get $settings SCAN_MAX_LENGTH] } {
    lappend problems "chain from $start holds $length flops"
  }
  if { [dict exists $settings SCAN_SYNC_FIRST_STAGE] && [string match [dict get $settings SCAN_SYNC_FIRST_STAGE] [$last getName]] } {
    lappend problems "chain from $start ends on synchronizer stage [$last getName]"
  }
}
if { [llength $chains] != [dict get $settings SCAN_CHAINS] } {
  lappend problems "[llength $chains] chains, the plan has [dict get $settings SCAN_CHAINS]"
}
if { $covered != $flops } {
  lappend problems "[expr { $flops - $covered }] of $flops scan flops are on no chain"
}
puts "scan chains [llength $chains], $stitched flops, [expr { $covered - $stitched }] register copies beside them, longest [tcl::mathfunc::max 0 {*}[lmap chain $chains { lindex $chain 2 }]]"
verdict "scan chains" $problems

# VERDICT
if { [llength $failures] > 0 } {
  puts "check_floorplan $design: FAIL ([llength $failures] of [expr { $passes + [llength $failures] }] checks)"
  exit 1
}
puts "check_floorplan $design: PASS ($passes checks)"

source [file join [file dirname [info script]] flow_settings.tcl]

set macro_name $::env(CHECK_MACRO)
set supply_layer $::env(CHECK_SUPPLY_LAYER)

proc fail { message } {
  puts "FAIL handoff lef: $message"
  exit 1
}

proc need { path } {
  if { ![file readable $path] } {
    fail "no file $path"
  }
  return $path
}

# OUTLINE SETTINGS
# The outline, its slot and the pin edges come from the top's flow configuration.
set settings [read_settings [need $::env(CHECK_CONFIG)]]
foreach name {TOP_OUTLINE TOP_SLOT PIN_EDGES} {
  if { ![dict exists $settings $name] } {
    fail "$::env(CHECK_CONFIG) sets no $name"
  }
}
set outline_kind [dict get $settings TOP_OUTLINE]
if { $outline_kind ni {L rect} } {
  fail "TOP_OUTLINE is $outline_kind, not L or rect"
}
set slot [dict get $settings TOP_SLOT]
if { [llength $slot] != 2 || ![string is double -strict [lindex $slot 0]] || ![string is double -strict [lindex $slot 1]] } {
  fail "TOP_SLOT is \"$slot\", not a width and a height in um"
}
if { [catch { pin_edge_rules [dict get $settings PIN_EDGES] } pin_rules] } {
  fail $pin_rules
}
set shape_name [expr { $outline_kind == "L" ? "the L" : "the rectangle" }]

# An edge inside the bounding box belongs to the notch.
proc edge_text { edge } {
  return [regsub {^notch_(.*)$} $edge {notch \1-facing}]
}

proc um { value } {
  return [format %.3f [expr { $value / double($::units) }]]
}

proc box_text { box } {
  lassign $box x0 y0 x1 y1
  return "([um $x0], [um $y0]) to ([um $x1], [um $y1])"
}

# Area that a box shares with another, 0 where they only touch.
proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
  set dy [expr { min($ay1, $by1) - max($ay0, $by0) }]
  return [expr { $dx > 0 && $dy > 0 ? wide($dx) * $dy : 0 }]
}

# Area of the union of boxes, over a grid of their own edges.
proc union_area { boxes } {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
  set area 0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      foreach box $boxes {
        if { [overlap $box [list $x0 $y0 $x1 $y1]] > 0 } {
          incr area [expr { wide($x1 - $x0) * ($y1 - $y0) }]
          break
        }
      }
    }
  }
  return $area
}

# LEF AND ROUTED DEF
# The technology and the top's LEF first, then what the DEF's cells need.
read_lef [need $::env(CHECK_TECH_LEF)]
read_lef [need $::env(CHECK_LEF)]
set db [ord::get_db]
set macro [$db findMaster $macro_name]
if { $macro == "NULL" } {
  fail "no macro $macro_name in $::env(CHECK_LEF)"
}
foreach lef $::env(CHECK_CELL_LEFS) {
  read_lef [need $lef]
}
read_def [need $::env(CHECK_DEF)]
set block [ord::get_db_block]
set units [[$db getTech] getDbUnitsPerMicron]

# OUTLINE
# The L's notch lies between the outline's one inner corner and the corner of the
# bounding box that the outline lacks. The rectangle has none.
set outline [[$block getDieAreaPolygon] getPoints]
if { [llength $outline] > 1 && [lindex $outline 0] == [lindex $outline end] } {
  set outline [lrange $outline 0 end-1]
}
set xs [lmap point $outline { lindex $point 0 }]
set ys [lmap point $outline { lindex $point 1 }]
set xmin [tcl::mathfunc::min {*}$xs]
set xmax [tcl::mathfunc::max {*}$xs]
set ymin [tcl::mathfunc::min {*}$ys]
set ymax [tcl::mathfunc::max {*}$ys]
set inner {}
foreach point $outline {
  lassign $point x y
  if { $x != $xmin && $x != $xmax && $y != $ymin && $y != $ymax } {
    lappend inner $point
  }
}
set missing {}
foreach corner [list [list $xmin $ymin] [list $xmin $ymax] [list $xmax $ymin] [list $xmax $ymax]] {
  if { [lsearch -exact $outline $corner] < 0 } {
    lappend missing $corner
  }
}
set bounds [list $xmin $ymin $xmax $ymax]
if { $outline_kind == "rect" } {
  if { [llength $outline] != 4 || [llength $missing] != 0 } {
    fail "the DEF's outline is no rectangle: $outline"
  }
  set notch {}
  set outline_area [expr { wide($xmax - $xmin) * ($ymax - $ymin) }]
} else {
  if { [llength $outline] != 6 || [llength $inner] != 1 || [llength $missing] != 1 } {
    fail "the DEF's outline is no L: $outline"
  }
  lassign [lindex $inner 0] inner_x inner_y
  lassign [lindex $missing 0] corner_x corner_y
  set notch [list [expr { min($inner_x, $corner_x) }] [expr { min($inner_y, $corner_y) }] \
               [expr { max($inner_x, $corner_x) }] [expr { max($inner_y, $corner_y) }]]
  set outline_area [expr { wide($xmax - $xmin) * ($ymax - $ymin) - [overlap $bounds $notch] }]
}

# SIZE
if { [$macro getType] != "BLOCK" } {
  fail "$macro_name is of class [$macro getType], not BLOCK"
}
set width [$macro getWidth]
set height [$macro getHeight]
puts "handoff lef $macro_name: class BLOCK, size [um $width] x [um $height] um,\
  DEF bounding box [um [expr { $xmax - $xmin }]] x [um [expr { $ymax - $ymin }]] um"
lassign $slot slot_width slot_height
if { $width > round($slot_width * $units) || $height > round($slot_height * $units) } {
  fail [format "die %s x %s um is outside the slot %.3f x %.3f um" [um $width] [um $height] $slot_width $slot_height]
}
if { $xmin != 0 || $ymin != 0 || $width != $xmax || $height != $ymax } {
  fail "size [um $width] x [um $height] um differs from the DEF's bounding box [box_text $bounds]"
}

# OBSTRUCTIONS
# None may cover any part of the L's notch, and together they must cover the outline on
# every routing layer up to the supply pins' layer.
set by_layer [dict create]
foreach obstruction [$macro getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  set box [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  if { $notch != {} && [overlap $box $notch] > 0 } {
    fail "obstruction on $layer over the notch: [box_text $box]"
  }
  if { [overlap $box $bounds] != wide([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1]) } {
    fail "obstruction on $layer outside the bounding box: [box_text $box]"
  }
  dict lappend by_layer $layer $box
}
set top_level [[[$db getTech] findLayer $supply_layer] getRoutingLevel]
set routing {}
foreach layer [[$db getTech] getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] <= $top_level } {
    lappend routing [$layer getName]
  }
}
foreach layer $routing {
  if { ![dict exists $by_layer $layer] } {
    fail "no obstruction on $layer"
  }
  set covered [union_area [dict get $by_layer $layer]]
  if { $covered != $outline_area } {
    fail "the obstructions on $layer cover [format %.1f [expr { 100.0 * $covered / $outline_area }]]% of $shape_name"
  }
}
if { $notch != {} } {
  puts "handoff lef notch: [box_text $notch], free of obstructions; the L covered on\
    [llength $routing] routing layers ([join $routing { }])"
} else {
  puts "handoff lef outline: rectangle [box_text $bounds], covered on\
    [llength $routing] routing layers ([join $routing { }])"
}

# PIN EDGES
# Each edge of the outline is named by the side it faces, as PIN_EDGES names it.
set edges {}
set area2 0
foreach point $outline next [concat [lrange $outline 1 end] [list [lindex $outline 0]]] {
  set area2 [expr { $area2 + [lindex $point 0] * [lindex $next 1] - [lindex $next 0] * [lindex $point 1] }]
}
set clockwise [expr { $area2 < 0 }]
foreach point $outline next [concat [lrange $outline 1 end] [list [lindex $outline 0]]] {
  lassign $point x0 y0
  lassign $next x1 y1
  if { $x0 == $x1 } {
    set facing [expr { ($y1 > $y0) == $clockwise ? "west" : "east" }]
    set inside [expr { $x0 != $xmin && $x0 != $xmax }]
  } else {
    set facing [expr { ($x1 > $x0) == $clockwise ? "north" : "south" }]
    set inside [expr { $y0 != $ymin && $y0 != $ymax }]
  }
  set name [expr { $inside ? "notch_$facing" : $facing }]
  lappend edges [list $name $x0 $y0 $x1 $y1]
}

proc edge_of { box } {
  lassign $box bx0 by0 bx1 by1
  foreach edge $::edges {
    lassign $edge name x0 y0 x1 y1
    if { $x0 == $x1 && ($bx0 == $x0 || $bx1 == $x0) && $by0 >= min($y0, $y1) && $by1 <= max($y0, $y1) } {
      return $name
    }
    if { $y0 == $y1 && ($by0 == $y0 || $by1 == $y0) && $bx0 >= min($x0, $x1) && $bx1 <= max($x0, $x1) } {
      return $name
    }
  }
  return "no edge"
}

# PINS
# Each signal pin on its edge of PIN_EDGES, then names, directions, layers and shapes
# against the DEF's pins. A signal pin must touch one edge of the outline.
set lef_pins [dict create]
foreach mterm [$macro getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
}
set def_pins [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set def_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
}

set only_lef {}
foreach name [dict keys $lef_pins] {
  if { ![dict exists $def_pins $name] } {
    lappend only_lef $name
  }
}
set only_def {}
foreach name [dict keys $def_pins] {
  if { ![dict exists $lef_pins $name] } {
    lappend only_def $name
  }
}
if { [llength $only_lef] > 0 || [llength $only_def] > 0 } {
  fail "pins only in the LEF: [lrange $only_lef 0 9]; only in the DEF: [lrange $only_def 0 9]"
}

set on_edge [dict create]
set signals 0
dict for { name lef } $lef_pins {
  lassign $lef type direction shapes
  lassign [dict get $def_pins $name] def_type def_direction def_shapes
  if { $type != $def_type || $direction != $def_direction } {
    fail "pin $name is $type $direction in the LEF and $def_type $def_direction in the DEF"
  }
  if { $type in { POWER GROUND } } {
    continue
  }
  incr signals
  set edge [lsort -unique [lmap shape $shapes { edge_of [lrange $shape 1 end] }]]
  set def_edge [lsort -unique [lmap shape $def_shapes { edge_of [lrange $shape 1 end] }]]
  set planned [planned_edge $pin_rules $name]
  if { $planned == "" } {
    fail "pin $name matches no pattern of PIN_EDGES"
  }
  if { [llength $edge] == 1 && [lindex $edge 0] ni [list "no edge" $planned] } {
    fail "pin $name is on the [edge_text [lindex $edge 0]] edge in the LEF, where PIN_EDGES has $planned"
  }
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  set def_layers [lsort -unique [lmap shape $def_shapes { lindex $shape 0 }]]
  if { $layers != $def_layers } {
    fail "pin $name is on $layers in the LEF and on $def_layers in the DEF"
  }
  if { $edge != $def_edge } {
    fail "pin $name is on the [join [lmap side $edge { edge_text $side }] {, }] edge in the LEF and on the\
      [join [lmap side $def_edge { edge_text $side }] {, }] edge in the DEF"
  }
  if { [llength $edge] != 1 || [lindex $edge 0] == "no edge" } {
    fail "pin $name touches no single edge of $shape_name: [join [lmap side $edge { edge_text $side }] {, }]"
  }
  if { $shapes != $def_shapes } {
    fail "pin $name has other shapes in the LEF than in the DEF"
  }
  dict incr on_edge [lindex $edge 0]
}
puts "handoff lef pins: [dict size $lef_pins] ([expr { [dict size $lef_pins] - $signals }] supply),\
  by edge: [join [lmap { edge count } [lsort -stride 2 -index 0 $on_edge] { string cat [edge_text $edge] " " $count }] {, }]"

# SUPPLY PINS
# Only on the supply layer, and covering every strap of their net on that layer.
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $lef_pins $name] } {
    fail "no supply pin $name in the LEF"
  }
  set shapes [lindex [dict get $lef_pins $name] 2]
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  if { $layers != [list $supply_layer] } {
    fail "supply pin $name is on $layers, not $supply_layer"
  }
  set straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] != $supply_layer } {
        continue
      }
      incr straps
      set strap [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      set covered 0
      foreach shape $shapes {
        if { [overlap [lrange $shape 1 end] $strap] == wide([lindex $strap 2] - [lindex $strap 0]) * ([lindex $strap 3] - [lindex $strap 1]) } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        fail "the $supply_layer strap of $name at [box_text $strap] is no pin in the LEF"
      }
    }
  }
  if { $straps == 0 } {
    fail "$name has no strap on $supply_layer in the DEF"
  }
  puts "handoff lef supply: $name [llength $shapes] shapes on $supply_layer, covering its $straps straps"
}

puts "PASS handoff lef"

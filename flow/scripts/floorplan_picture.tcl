# FLOORPLAN PICTURE
# Wiring and standard cells are hidden. Only the M1 rails stay, in a dim
# grey, so that the rows show where standard cells can go. Every block
# instance is filled, outlined and named by its path above the SRAM wrapper
# and its size or master.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set margin [expr { 0.02 * [ord::dbu_to_microns [$die dx]] }]
set area [list [expr { [ord::dbu_to_microns [$die xMin]] - $margin }] [expr { [ord::dbu_to_microns [$die yMin]] - $margin }] \
  [expr { [ord::dbu_to_microns [$die xMax]] + $margin }] [expr { [ord::dbu_to_microns [$die yMax]] + $margin }]]

# LABELS
# One label a line, since a label takes no line break. Instances of one
# master share a font size, so that the longest line of any of them fits the
# master's width, at most 16 points, taking a character as 0.75 of the font
# size in pixels.
set pixels_per_micron [expr { $::env(PICTURE_WIDTH) / ([lindex $area 2] - [lindex $area 0]) }]
set macros {}
set highlights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regsub {/u_sram/.*$} $name {} name
  set lines [split $name /]
  if { [regexp {[0-9]+x[0-9]+} [$master getName] size] } {
    lappend lines $size
    lappend highlights [list [$inst getName] 5]
  } else {
    lappend lines [$master getName]
    lappend highlights [list [$inst getName] 7]
  }
  lappend macros [list $inst $lines]
  set master_name [$master getName]
  foreach line $lines {
    if { ![info exists characters($master_name)] || [string length $line] > $characters($master_name) } {
      set characters($master_name) [string length $line]
    }
  }
}

set labels {}
foreach macro $macros {
  lassign $macro inst lines
  set master [$inst getMaster]
  set width [expr { [ord::dbu_to_microns [$master getWidth]] * $pixels_per_micron }]
  set size [expr { min(16, int(0.9 * $width / (0.75 * $characters([$master getName])))) }]
  set line_step [expr { 1.8 * $size / $pixels_per_micron }]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set y [expr { $y + ([llength $lines] - 1) * $line_step / 2.0 }]
  foreach line $lines {
    lappend labels [list $x $y $size white $line]
    set y [expr { $y - $line_step }]
  }
}

# NOTCH
# The notch lies between the one outline corner that is off the bounding
# box and the one bounding box corner that is not an outline corner.
if { [info exists ::env(PICTURE_NOTCH_LABEL)] } {
  set corners [list [list [$die xMin] [$die yMin]] [list [$die xMin] [$die yMax]] \
    [list [$die xMax] [$die yMin]] [list [$die xMax] [$die yMax]]]
  set inner {}
  set points [[$block getDieAreaPolygon] getPoints]
  for { set i 0 } { $i < [$points size] } { incr i } {
    set point [$points get $i]
    set xy [list [$point x] [$point y]]
    set index [lsearch -exact $corners $xy]
    if { $index >= 0 } {
      set corners [lreplace $corners $index $index]
    } elseif { [$point x] != [$die xMin] && [$point x] != [$die xMax] \
      && [$point y] != [$die yMin] && [$point y] != [$die yMax] } {
      set inner $xy
    }
  }
  if { [llength $corners] != 1 || $inner == {} } {
    utl::error FLW 771 "The die outline is not an L."
  }
  set corner [lindex $corners 0]
  set x [ord::dbu_to_microns [expr { ([lindex $inner 0] + [lindex $corner 0]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([lindex $inner 1] + [lindex $corner 1]) / 2 }]]
  lappend labels [list $x $y 16 "#c0c0c0" $::env(PICTURE_NOTCH_LABEL)]
}

# DRAWING
# The GUI runs the drawing without a window loop, so that an error returns to
# this batch run instead of leaving an idle window. Partitions take highlight
# group 7 (blue), SRAMs group 5 (green). Halos stay visible.
proc draw_floorplan { highlights labels area } {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Layers/M1" color "#3a3a3a"
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true

  foreach highlight $highlights {
    lassign $highlight name group
    gui::highlight_inst $name $group
    gui::selection_add_inst $name
  }
  foreach label $labels {
    lassign $label x y size color text
    add_label -position [list $x $y] -size $size -color $color $text
  }

  save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}

gui::show [list draw_floorplan $highlights $labels $area] false

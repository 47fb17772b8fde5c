# TOP OUTLINE
source $::env(TOP_PLAN)

puts [format "OUTLINE slice %.3f x %.3f um, slice gap %.1f um, column keep-out %.1f um, corridor %.1f um" \
  $slice_width $slice_height $gap $keepout $::env(CORRIDOR)]
puts [format "OUTLINE top column %.1f um wide at x %.3f, ring banks %.2f x %.2f um at y %.2f, %.1f um apart" \
  $::env(TOP_COLUMN_WIDTH) $column_x $ring_width $ring_height $ring_y $::env(SEQUENCER_CHANNEL)]
if { [info exists outline_text] } {
  puts [format "OUTLINE die %.3f x %.3f um, %s" $die_width $die_height $outline_text]
} else {
  puts [format "OUTLINE die %.3f x %.3f um, notch from (%.3f %.3f) to the northeast corner" \
    $die_width $die_height $notch_x $notch_y]
}

if { ![info exists core_outline] } {
  # The core follows the L at the core margin. With a polygon outline the
  # floorplan makes no rows in the notch and blocks it for placement and on
  # every layer.
  set inner $::env(CORE_MARGIN)
  set core_outline [list $inner $inner [expr { $die_width - $inner }] $inner \
    [expr { $die_width - $inner }] [expr { $notch_y - $inner }] [expr { $notch_x - $inner }] [expr { $notch_y - $inner }] \
    [expr { $notch_x - $inner }] [expr { $die_height - $inner }] $inner [expr { $die_height - $inner }]]
}
set ::env(DIE_AREA) $die_outline
set ::env(CORE_AREA) $core_outline

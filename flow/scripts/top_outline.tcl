# TOP OUTLINE
source $::env(FLOW_SCRIPTS)/top_plan.tcl

set margin $::env(CORE_MARGIN)
puts [format "OUTLINE slice %.3f x %.3f um, channels %.1f um, slice gap %.1f um, corridor %.1f um" \
  $slice_width $slice_height $channel $gap $::env(CORRIDOR)]
puts [format "OUTLINE top column %.1f um wide at x %.3f, ring banks %.2f x %.2f um" \
  $::env(TOP_COLUMN_WIDTH) $column_x $ring_width $ring_height]
puts [format "OUTLINE die %.3f x %.3f um, notch from (%.3f %.3f) to the northeast corner" \
  $die_width $die_height $notch_x $notch_y]

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]"

# TOP PLAN OF THE RECTANGLE
# Positions of the slices, the top column and the ring banks, from the slice's
# abstract and the ring bank's LEF. Slices 0 (north) and 1 (south) stand in a
# column on the west edge, as in the L. The top column follows east of them,
# and slices 3 (north) and 2 (south) stand east of the column, mirrored so
# that their pins face it. The die is a rectangle with no notch.
set db [ord::get_db]
set slice_master [$db findMaster tpf_slice]
set ring_master [$db findMaster fakeram7_2048x39]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set ring_width [ord::dbu_to_microns [$ring_master getWidth]]
set ring_height [ord::dbu_to_microns [$ring_master getHeight]]

set margin $::env(EDGE_MARGIN)
set keepout $::env(COLUMN_KEEPOUT)
set gap $::env(SLICE_GAP)
set halo $::env(MACRO_HALO)

set column_x [expr { $margin + $slice_width + $keepout }]
set east_x [expr { $column_x + $::env(TOP_COLUMN_WIDTH) + $keepout }]
set north_y [expr { $margin + $slice_height + $gap }]
set slice_x(0) $margin
set slice_y(0) $north_y
set slice_x(1) $margin
set slice_y(1) $margin
set slice_x(2) $east_x
set slice_y(2) $margin
set slice_x(3) $east_x
set slice_y(3) $north_y
set die_width [expr { $east_x + $slice_width + $margin }]
set die_height [expr { 2 * $slice_height + $gap + 2 * $margin }]

set die_outline [list 0 0 $die_width $die_height]
set outline_text "a rectangle"
if { [info exists ::env(CORE_MARGIN)] } {
  set inner $::env(CORE_MARGIN)
  set core_outline [list $inner $inner [expr { $die_width - $inner }] [expr { $die_height - $inner }]]
}

# Ring banks stand upright in the column, pins facing the history sequencer
# between them, as in the L.
set ring_y $::env(RING_BOTTOM)
set ring_x(west) [expr { $column_x + $halo }]
set ring_x(east) [expr { $ring_x(west) + $ring_width + $::env(SEQUENCER_CHANNEL) }]
set spine_x [expr { $ring_x(west) + $ring_width + $::env(SEQUENCER_CHANNEL) / 2.0 }]

# North pins over the top column: observation over its west half, where the
# intake stands, and prefetch over its east half towards the issue stage.
set column_middle [expr { $column_x + $::env(TOP_COLUMN_WIDTH) / 2.0 }]
set north_pins [list \
  [list obs_* [expr { $column_x + 2.0 }] [expr { $column_middle - 2.0 }]] \
  [list pf_* [expr { $column_middle + 2.0 }] [expr { $column_x + $::env(TOP_COLUMN_WIDTH) - 2.0 }]]]

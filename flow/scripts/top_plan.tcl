# TOP PLAN
# Positions of the slices, the top column, the ring banks and the notch, from
# the slice's abstract and the ring bank's LEF. Slices 0 (north) and 1 (south)
# stand in a column on the west edge. The top column follows east of them,
# and the notch is cut away east of the column, above the corridor over
# slices 2 and 3, which stand side by side in the southeast quarter.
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

set slice_x(1) $margin
set slice_y(1) $margin
set slice_x(0) $margin
set slice_y(0) [expr { $margin + $slice_height + $gap }]
set column_x [expr { $margin + $slice_width + $keepout }]
set notch_x [expr { $column_x + $::env(TOP_COLUMN_WIDTH) }]
set slice_x(2) [expr { $notch_x + $keepout }]
set slice_y(2) $margin
set slice_x(3) [expr { $slice_x(2) + $slice_width + $gap }]
set slice_y(3) $margin
set die_width [expr { $slice_x(3) + $slice_width + $margin }]
set die_height [expr { 2 * $slice_height + $gap + 2 * $margin }]
set notch_y [expr { $margin + $slice_height + $::env(CORRIDOR) }]

# The die is an L, listed counterclockwise from the southwest corner.
set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]

# Ring banks stand upright in the column, pins facing the history sequencer
# between them. Below them the column's south end holds the AHB-Lite slave,
# the registers, the top BIST controller and the clock roots, and above the
# odd bank the intake.
set ring_y $::env(RING_BOTTOM)
set ring_x(west) [expr { $column_x + $halo }]
set ring_x(east) [expr { $ring_x(west) + $ring_width + $::env(SEQUENCER_CHANNEL) }]
set spine_x [expr { $ring_x(west) + $ring_width + $::env(SEQUENCER_CHANNEL) / 2.0 }]

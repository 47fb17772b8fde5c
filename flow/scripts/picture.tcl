# PLACED LAYOUT PICTURE
# Rails and low-layer shapes are hidden, so that the cells show.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set hidden {}
foreach layer {M1 M2 M3 V1 V2 V3 V4 V5} {
  lappend hidden -display_option [list Layers/$layer false]
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$hidden $::env(PICTURE_PNG)

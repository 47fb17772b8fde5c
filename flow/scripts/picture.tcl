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
save_image -width 1600 {*}$hidden $::env(PICTURE_PNG)

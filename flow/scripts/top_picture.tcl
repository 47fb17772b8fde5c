# TOP PICTURE
# Supply straps, fill and the lowest layers are hidden, so that cells, macros
# and signal wires show. Cells are drawn only in the detailed view.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach option {Nets/Power Nets/Ground Layers/M1 Layers/V1 Layers/M2 Layers/V2 {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $option false]
}
lappend options -display_option [list "Misc/Detailed view" true]
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE_PNG)

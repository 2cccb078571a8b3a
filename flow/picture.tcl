source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, pins and signal wires, without the supply grid that would
# hide them
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M8 M9 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)

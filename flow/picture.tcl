# Picture of a saved layout

set out $::env(PICTURE_DIR)
set name [expr {[info exists ::env(PICTURE_NAME)] ? $::env(PICTURE_NAME) : "placed.png"}]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The small picture shows the macros and the clock wires only.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {[info exists ::env(PICTURE_CLOCKS_ONLY)]} {
  lappend options -display_option {Nets/Signal false}
}
save_image -resolution $resolution {*}$options $out/$name

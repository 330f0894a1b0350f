# Layout picture
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the rails and the supply mesh, which cover the whole die
set options {}
foreach nets { Power Ground } {
  lappend options -display_option [list "Nets/$nets" false]
}
foreach layer { M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 } {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)

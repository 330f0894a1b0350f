# ECO cells in the routed layout
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Frame the new cells with some of their neighbours
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  foreach pattern $::env(PICTURE_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      break
    }
  }
}
if {[llength $boxes] == 0} {
  error "eco_picture: no cell matches $::env(PICTURE_CELLS)"
}
set margin [expr {10.0 * $units}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin) / $units}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin) / $units}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin) / $units}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin) / $units}]
puts "eco_picture: [llength $boxes] cells in ($x0 $y0) ($x1 $y1) um"

# Draw the cells without wires, then write the new cells' outlines in
# pixels for the overlay, since a highlight needs the interactive viewer
set options {}
foreach nets { Power Ground Signal Clock } {
  lappend options -display_option [list "Nets/$nets" false]
}
save_image -area [list $x0 $y0 $x1 $y1] -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)

set scale [expr {$::env(PICTURE_WIDTH) / ($x1 - $x0)}]
set draw [open $::env(PICTURE_DRAW) w]
foreach box $boxes {
  lassign $box left bottom right top
  set px0 [expr {round(($left / double($units) - $x0) * $scale)}]
  set px1 [expr {round(($right / double($units) - $x0) * $scale)}]
  set py0 [expr {round(($y1 - $top / double($units)) * $scale)}]
  set py1 [expr {round(($y1 - $bottom / double($units)) * $scale)}]
  puts $draw "rectangle $px0,$py0 $px1,$py1"
}
close $draw

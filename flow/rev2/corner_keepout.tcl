# Partial placement blockage at the inner corner of the L
#
# CORNER_KEEPOUT is "WEST SOUTH NORTH DENSITY": the blockage runs from WEST
# um west of the core's inner corner to its east edge, and from SOUTH um
# below the corner to NORTH um above it, and the placer fills it to at most
# DENSITY percent. The blockage is soft, so that global placement keeps to
# it while legalization does not judge the fixed slices and spares inside.
namespace eval corner_keepout {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign $::env(CORNER_KEEPOUT) west south north density
  if {$density eq "" || $density < 0 || $density > 100} {
    error "corner_keepout: CORNER_KEEPOUT needs WEST SOUTH NORTH DENSITY, not '$::env(CORNER_KEEPOUT)'"
  }

  # The notch is the die's northeast quarter, and the core stands inside
  # the die by the same distance on every side.
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set inset [expr {[$core xMin] - [$die xMin]}]
  set corner_x [expr {([$die xMin] + [$die xMax]) / 2 - $inset}]
  set corner_y [expr {([$die yMin] + [$die yMax]) / 2 - $inset}]
  # An L given by its legs names its inner corner (flow/floorplan.py --legs)
  if {[info exists ::floorplan_corner]} {
    set corner_x [expr {[$die xMin] + round([lindex $::floorplan_corner 0] * $dbu) - $inset}]
    set corner_y [expr {[$die yMin] + round([lindex $::floorplan_corner 1] * $dbu) - $inset}]
  }
  set x1 [expr {$corner_x - round($west * $dbu)}]
  set y1 [expr {$corner_y - round($south * $dbu)}]
  set y2 [expr {$corner_y + round($north * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $corner_x $y2]
  $blockage setMaxDensity $density
  $blockage setSoft
  puts [format "corner_keepout: (%.2f %.2f) to (%.2f %.2f) um at most %s%%" \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$corner_x / double($dbu)}] [expr {$y2 / double($dbu)}] $density]
}

# Partial placement blockage in front of the line-buffer SRAMs' pin edges
#
# LINE_BUFFER_KEEPOUT is "WIDTH DENSITY": a strip WIDTH um wide runs along
# the pin edge of every line-buffer SRAM, over its whole height, and global
# placement fills it to at most DENSITY percent. Each SRAM brings about 270
# pins to that edge on M4, and the cells packed against it took the
# horizontal tracks that the pins' wires need (one gcell edge over capacity
# at lb1's pins in the first release 3.0 layout).
namespace eval line_buffer_keepout {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign $::env(LINE_BUFFER_KEEPOUT) width density
  if {$density eq "" || $density < 0 || $density > 100} {
    error "pin_keepout: LINE_BUFFER_KEEPOUT needs WIDTH DENSITY, not '$::env(LINE_BUFFER_KEEPOUT)'"
  }

  # Find the pin edge from the side on which the clock pin lies
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    set box [$inst getBBox]
    set pin_x [lindex [[$inst findITerm clk] getAvgXY] 1]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
      set x1 [expr {[$box xMin] - round($width * $dbu)}]
      set x2 [$box xMin]
    } else {
      set x1 [$box xMax]
      set x2 [expr {[$box xMax] + round($width * $dbu)}]
    }
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setMaxDensity $density
    $blockage setSoft
    incr count
  }
  if {$count == 0} {
    error "pin_keepout: no line-buffer SRAM found"
  }
  puts "pin_keepout: $count strips of $width um at most $density%"
}

# Clock tree preparation

# Price clock wires as M5, where the tree is routed. The platform's
# 51 ohm/um clock estimate is nearly three times the layer's.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Move each clock gate to the centre of the registers it drives, and give
# it the drive of CTS_GATE_CELL, so that it can drive the leaf buffers
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  if {[info exists ::env(CTS_GATE_CELL)] && $::env(CTS_GATE_CELL) ne ""} {
    replace_cell [$inst getName] $::env(CTS_GATE_CELL)
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count - $height / 2}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "pre_cts: moved $moved clock gates to the centres of their registers"
detailed_placement

# Take the SRAM clock pins off the clock nets. The tree builder would give
# them a macro tree of their own; cts_sram_clocks.tcl hangs them on the
# register tree once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "pre_cts: took [llength $::sram_clock_pins] SRAM clock pins off the clock nets"

# Clock tree preparation, release 3.1

# Price clock wires as M5, where the tree is routed. The platform's
# 51 ohm/um clock estimate is nearly three times the layer's.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
set halo 3000

# Find the gates that clock an SRAM alone
proc sram_of_gate {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set sram ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK" || $sram ne ""} {
      return ""
    }
    set sram [$iterm getInst]
  }
  return $sram
}

# Place each SRAM's gate just outside the SRAM's halo, level with its clock
# pin, at the drive of SRAM_GATE_CELL, and take it off its clock net. The
# tree builder would otherwise give the gate a branch of its own, and
# cts_sram_clocks.tcl hangs it on the register tree once that is built.
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set sram [sram_of_gate $inst]
  if {$sram eq ""} {
    continue
  }
  replace_cell [$inst getName] $::env(SRAM_GATE_CELL)
  set sram_box [$sram getBBox]
  lassign [lrange [[$sram findITerm clk] getAvgXY] 1 2] pin_x pin_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {abs($pin_x - [$sram_box xMin]) < abs($pin_x - [$sram_box xMax])} {
    set x [expr {[$sram_box xMin] - $halo - $width}]
  } else {
    set x [expr {[$sram_box xMax] + $halo}]
  }
  $inst setLocation $x [expr {$pin_y - $height / 2}]
  $inst setPlacementStatus PLACED

  # Put the enable's flip-flop on the row below the gate
  set enable [[$inst findITerm ENA] getNet]
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal]} {
      set flop [$iterm getInst]
      $flop setLocation $x [expr {$pin_y - $height / 2 - [[$flop getMaster] getHeight]}]
      $flop setPlacementStatus PLACED
    }
  }
  set clock [$inst findITerm CLK]
  lappend ::sram_gates [list [$inst getName] [$sram getName] [[$clock getNet] getName]]
  $clock disconnect
}
puts "pre_cts: placed [llength $::sram_gates] SRAM clock gates beside their SRAMs and took them off the clock nets"

# Move each other clock gate to the centre of the registers it drives, and give
# it the drive of CTS_GATE_CELL, so that it can drive the leaf buffers
set moved 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  if {[lsearch -index 0 $::sram_gates [$inst getName]] >= 0} {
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

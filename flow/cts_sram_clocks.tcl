# SRAM clocks on the register tree

set block [ord::get_db_block]
set halo 3000
set corner [lindex $::env(CORNERS) 0]

# Collect the leaf buffers of a clock that drive registers ahead of any gate
proc clock_leaves {block port} {
  set leaves {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend nets $output
      set registers 0
      foreach load [$output getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [$master getType] eq "CORE" && ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
          incr registers
        }
      }
      if {$registers > 0} {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

# Late arrival of a pin's rising clock edge at the slow corner
proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  if {[regexp {\^\) r \S+:(\S+)} $text -> late] && [string is double -strict $late]} {
    return $late
  }
  return ""
}

# Mean late arrival at the registers of a leaf buffer
proc leaf_arrival {leaf corner} {
  set sum 0.0
  set count 0
  foreach load [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set arrival [late_arrival [[$load getInst] getName]/[[$load getMTerm] getName] $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Give each SRAM a buffer beside its clock pin, fed from the input net of
# the nearest leaf buffer, and size it to match that leaf's registers
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry sram_name net_name
  if {[$block findBTerm $net_name] eq "NULL"} {
    error "cts_sram_clocks: $sram_name was clocked by $net_name, not by a clock port"
  }
  set sram [$block findInst $sram_name]
  set pin [$sram findITerm clk]
  set sram_box [$sram getBBox]
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y

  # Step out of the SRAM's halo on its pin edge
  if {abs($pin_x - [$sram_box xMin]) < abs($pin_x - [$sram_box xMax])} {
    set buffer_x [expr {[$sram_box xMin] - $halo}]
  } else {
    set buffer_x [expr {[$sram_box xMax] + $halo}]
  }
  set buffer_y $pin_y

  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $block $net_name] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_sram_clocks: no leaf buffer found for $sram_name on $net_name"
  }

  set master [$best getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$buffer_x - [$master getWidth] / 2}] [expr {$buffer_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  incr count

  # Try each tree buffer and keep the one closest to the leaf's arrival
  estimate_parasitics -placement
  set target [leaf_arrival $best $corner]
  set best_master [$master getName]
  set best_error ""
  foreach candidate $::env(CTS_BUF_LIST) {
    replace_cell [$buffer getName] $candidate
    estimate_parasitics -placement
    set arrival [late_arrival $sram_name/clk $corner]
    if {$arrival eq ""} {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if {$best_error eq "" || $error < $best_error} {
      set best_master $candidate
      set best_error $error
    }
  }
  replace_cell [$buffer getName] $best_master
  puts [format "cts_sram_clocks: %s on %s beside %s (%.1f um), %.1f ps from its registers" \
    $sram_name $best_master [$best getName] [expr {$best_distance / 1000.0}] $best_error]
}
detailed_placement
estimate_parasitics -placement

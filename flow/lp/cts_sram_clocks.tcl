# SRAM clock gates on the register tree, release 3.1

set block [ord::get_db_block]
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

# Driver of a clock net, if it is a tree buffer
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Feed each SRAM's gate over a buffer of its own from the input net of the
# leaf buffer nearest the gate or of one of its four ancestors, and keep
# the feed and buffer size that bring the SRAM's pin closest to the mean
# arrival at the leaf's registers. The gate adds a stage of about 60 ps at
# SS, so every gate is fed at least one stage above its leaf.
set count 0
foreach entry $::sram_gates {
  lassign $entry gate_name sram_name net_name
  if {[$block findBTerm $net_name] eq "NULL"} {
    error "cts_sram_clocks: the gate of $sram_name was clocked by $net_name, not by a clock port"
  }
  set gate [$block findInst $gate_name]
  lassign [$gate getLocation] gate_x gate_y

  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $block $net_name] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_sram_clocks: no leaf buffer found for $sram_name on $net_name"
  }

  # Candidate feeds, from the leaf up
  set anchor $best
  set feeds {}
  for {set level 0} {$level < 5 && $anchor ne ""} {incr level} {
    set feed_net [[$anchor findITerm A] getNet]
    lappend feeds [list $feed_net $anchor]
    set anchor [tree_driver $feed_net]
  }

  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  $buffer setPlacementStatus PLACED
  incr count

  set target [leaf_arrival $best $corner]
  set choice ""
  foreach feed $feeds {
    lassign $feed feed_net anchor
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $feed_net
    $buffer setLocation {*}[$anchor getLocation]
    foreach candidate $::env(CTS_BUF_LIST) {
      replace_cell [$buffer getName] $candidate
      estimate_parasitics -placement
      set arrival [late_arrival $sram_name/clk $corner]
      if {$arrival eq "" || $target eq ""} {
        continue
      }
      set error [expr {abs($arrival - $target)}]
      if {$choice eq "" || $error < [lindex $choice 0]} {
        set choice [list $error $candidate $feed_net $anchor $arrival]
      }
    }
  }
  if {$choice eq ""} {
    error "cts_sram_clocks: no arrival found for $sram_name/clk"
  }
  lassign $choice best_error best_master feed_net anchor arrival
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $feed_net
  $buffer setLocation {*}[$anchor getLocation]
  replace_cell [$buffer getName] $best_master
  puts [format "cts_sram_clocks: %s behind %s, fed by %s beside %s, leaf %s (%.1f um), arrival %.1f ps, %.1f ps from its registers" \
    $sram_name $gate_name $best_master [$anchor getName] [$best getName] [expr {$best_distance / 1000.0}] \
    $arrival $best_error]
}
detailed_placement
estimate_parasitics -placement

# SRAM clocks on the register tree, release 3.0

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

# Give each SRAM a buffer fed from the input net of the nearest leaf buffer,
# or of its parent for a far SRAM, and size it to match that leaf's registers
set count 0
set ::sram_feed_reach $::env(SRAM_FEED_REACH)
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

  # Release 2.0 puts the buffer beside the tree buffer whose input net feeds
  # it, not beside the SRAM, so that the wire to the SRAM hangs on the new
  # buffer. Beside the SRAM, the wire (up to 59 um) loaded the leaf's parent,
  # and every register below that parent came out up to 24 ps late at SS.
  # An SRAM farther than SRAM_FEED_REACH from its leaf is fed one stage up,
  # from the input net of the leaf's parent, with the buffer beside that
  # parent: fed from the leaf, the SRAMs 31 and 59 um away came out 8 and
  # 15 ps after the latest register at SS on the extracted layout.
  set feed_net [[$best findITerm A] getNet]
  set anchor $best
  if {$best_distance > $::sram_feed_reach * [$block getDefUnits]} {
    foreach iterm [$feed_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set anchor [$iterm getInst]
      }
    }
    set feed_net [[$anchor findITerm A] getNet]
  }
  set feeds [list [list $feed_net $anchor]]

  # A far SRAM's pin driver adds a stage, so its feed may also come one
  # stage further up, from the input net of the parent's own parent
  if {$best_distance > $::sram_feed_reach * [$block getDefUnits]} {
    foreach iterm [$feed_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set upper [$iterm getInst]
        lappend feeds [list [[$upper findITerm A] getNet] $upper]
      }
    }
  }

  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setPlacementStatus PLACED

  # Drive a far SRAM's clock pin from a buffer of its own beside the pin.
  # Release 2.0 drove the pin over the whole wire from the leaf's parent,
  # and lb3's pin read 74.4 ps of transition at TT against 60.
  set far [expr {$best_distance > $::sram_feed_reach * [$block getDefUnits]}]
  if {$far} {
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_PIN_DRIVER)] clkbuf_sram_pin_$count]
    set pin_net [odb::dbNet_create $block clknet_sram_pin_$count]
    $pin_net setSigType CLOCK
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $pin_net
    $pin connect $pin_net
    $driver setLocation $buffer_x $buffer_y
    $driver setPlacementStatus PLACED
  } else {
    $pin connect $net
  }
  incr count

  # Try each feed with each tree buffer, and keep the one closest to the
  # arrival at the leaf's registers
  set choice ""
  foreach feed $feeds {
    lassign $feed feed_net anchor
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $feed_net
    $buffer setLocation {*}[$anchor getLocation]
    estimate_parasitics -placement
    set target [leaf_arrival $best $corner]
    foreach candidate $::env(CTS_BUF_LIST) {
      replace_cell [$buffer getName] $candidate
      estimate_parasitics -placement
      set arrival [late_arrival $sram_name/clk $corner]
      if {$arrival eq "" || $target eq ""} {
        continue
      }
      set error [expr {abs($arrival - $target)}]
      if {$choice eq "" || $error < [lindex $choice 0]} {
        set choice [list $error $candidate $feed_net $anchor]
      }
    }
  }
  if {$choice eq ""} {
    error "cts_sram_clocks: no arrival found for $sram_name/clk"
  }
  lassign $choice best_error best_master feed_net anchor
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $feed_net
  $buffer setLocation {*}[$anchor getLocation]
  replace_cell [$buffer getName] $best_master
  puts [format "cts_sram_clocks: %s on %s fed beside %s%s, leaf %s (%.1f um), %.1f ps from its registers" \
    $sram_name $best_master [$anchor getName] [expr {$far ? " with $::env(SRAM_PIN_DRIVER) at its pin" : ""}] \
    [$best getName] [expr {$best_distance / 1000.0}] $best_error]
}
detailed_placement
estimate_parasitics -placement

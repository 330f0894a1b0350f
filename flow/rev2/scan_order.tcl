# Scan chain order by clock leaf

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

# Read the chains as the stitch wrote them
set chains {}
set stream [open $chain_file r]
while {[gets $stream line] >= 0} {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    chain {
      set header $line
      set cells {}
    }
    flop - lockup {
      lappend cells [list [lindex $words 0] [lindex $words 1] [lindex $words 2]]
    }
    end {
      lappend chains [list $header $cells]
    }
  }
}
close $stream
if {[llength $chains] == 0} {
  error "scan_order: no chains in $chain_file"
}

proc scan_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
  if {$inst eq "NULL"} {
    error "scan_order: $name is not in the design"
  }
  return $inst
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove buffers that repair left on a scan input net once it has no load
proc scan_prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input_net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Reorder the flip-flops between the fixed ends of each run of one clock
# (from a chain end or a lockup latch to the next), so that flip-flops of one
# leaf follow each other. A synchronizer pair moves as one unit, stage1 first.
set changed 0
set leaf_steps_before 0
set leaf_steps_after 0
set new_chains {}
foreach chain $chains {
  lassign $chain header cells
  set runs {}
  set run {}
  foreach cell $cells {
    if {[lindex $cell 0] eq "lockup"} {
      lappend runs $run [list $cell]
      set run {}
    } else {
      lappend run $cell
    }
  }
  lappend runs $run
  set order {}
  foreach run $runs {
    if {[llength $run] == 0 || [lindex $run 0 0] eq "lockup"} {
      lappend order {*}$run
      continue
    }

    # Group synchronizer pairs into units
    set units {}
    for {set index 0} {$index < [llength $run]} {incr index} {
      set name [lindex $run $index 1]
      set next [lindex $run [expr {$index + 1}] 1]
      if {[regexp {^(.*[./])stage1((?:\\?\[[0-9]+\\?\])*)(\$.*)?$} $name -> prefix bits]
          && [regexp {^(.*[./])stage2((?:\\?\[[0-9]+\\?\])*)(\$.*)?$} $next -> next_prefix next_bits]
          && $prefix eq $next_prefix && $bits eq $next_bits} {
        lappend units [lrange $run $index [expr {$index + 1}]]
        incr index
      } else {
        lappend units [list [lindex $run $index]]
      }
    }

    # Note each unit's leaf net and place
    set leaf_of [dict create]
    set place_of [dict create]
    set previous ""
    foreach unit $units {
      set inst [scan_inst [lindex $unit 0 1]]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict set leaf_of $unit $leaf
      dict set place_of $unit [scan_centre $inst]
      if {$previous ne "" && $leaf ne $previous} {
        incr leaf_steps_before
      }
      set previous $leaf
    }
    if {[llength $units] <= 3} {
      lappend order {*}[concat {*}$units]
      continue
    }

    # Walk the middle units leaf by leaf, nearest first, from the first unit
    set first [lindex $units 0]
    set last [lindex $units end]
    set left [lrange $units 1 end-1]
    set walk [list $first]
    lassign [dict get $place_of $first] x y
    set leaf [dict get $leaf_of $first]
    while {[llength $left] > 0} {
      set best -1
      set best_cost 0
      set index 0
      foreach unit $left {
        lassign [dict get $place_of $unit] unit_x unit_y
        set cost [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
        if {[dict get $leaf_of $unit] ne $leaf} {
          set cost [expr {$cost + 1000000000}]
        }
        if {$best < 0 || $cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
        incr index
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend walk $unit
      lassign [dict get $place_of $unit] x y
      set leaf [dict get $leaf_of $unit]
    }
    lappend walk $last
    set previous ""
    foreach unit $walk {
      if {$previous ne "" && [dict get $leaf_of $unit] ne $previous} {
        incr leaf_steps_after
      }
      set previous [dict get $leaf_of $unit]
    }
    lappend order {*}[concat {*}$walk]
  }

  # Rewire each scan input to the flip-flop now before it
  set previous ""
  foreach cell $order {
    lassign $cell kind name
    set inst [scan_inst $name]
    if {$kind eq "flop" && $previous ne "" && [lindex $previous 0] eq "flop"} {
      set driver [scan_inst [lindex $previous 1]]
      set source_net [[$driver findITerm QN] getNet]
      set input [$inst findITerm SI]
      set old_net [$input getNet]
      set old_source $old_net
      while {$old_source ne "NULL"} {
        set old_driver ""
        foreach iterm [$old_source getITerms] {
          if {[$iterm isOutputSignal]} {
            set old_driver $iterm
          }
        }
        if {$old_driver eq "" || ![regexp {^(BUF|INV)} [[[$old_driver getInst] getMaster] getName]]} {
          break
        }
        set old_source [[lindex [lmap iterm [[$old_driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
      }
      if {$old_source ne $source_net} {
        $input disconnect
        $input connect $source_net
        scan_prune $old_net
        incr changed
      }
    }
    set previous $cell
  }
  lappend new_chains [list $header $order]
}

# Write the chains in their new order
set stream [open $chain_file w]
puts $stream "# chain index, then one cell a line in shift order: kind, instance, clock, x and y in um; ordered by clock leaf after the tree"
foreach chain $new_chains {
  lassign $chain header cells
  puts $stream $header
  foreach cell $cells {
    lassign $cell kind name clock
    lassign [scan_centre [scan_inst $name]] x y
    if {$kind eq "lockup"} {
      set box [[scan_inst $name] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    puts $stream [format "%s %s %s %.3f %.3f" $kind $name $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts $stream "end"
}
close $stream
puts "scan_order: $changed scan inputs moved; leaf changes along the chains $leaf_steps_before before, $leaf_steps_after after"

# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chain_count 16

# Find the driver of a net
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock net back to its port, through clock gates and buffers
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [scan_driver $net]
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set next ""
    if {[string match "ICG*" $master_name]} {
      set next [[$inst findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    if {$next == "" || $next == "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Collect the scan flip-flops with their clock and location
set flops [dict create]
set clock_of_net [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match "DFF*" $master_name] && ![regexp {^u_[A-Za-z0-9_]*reset[A-Za-z0-9_]*sync[./]} [$inst getName]]} {
    error "scan_stitch: [$inst getName] is still a $master_name, so the swap has not run"
  }
  if {![string match "SDFH*" $master_name]} {
    continue
  }

  # Spare flip-flops stay off the chains, with every input tied low
  if {[regexp $::env(SPARE_PATTERN) [$inst getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_of_net [$clock_net getName]]} {
    dict set clock_of_net [$clock_net getName] [scan_clock_root $clock_net]
  }
  set clock [dict get $clock_of_net [$clock_net getName]]
  if {$clock == ""} {
    error "scan_stitch: the clock of [$inst getName] leads to no port"
  }
  set box [$inst getBBox]
  dict set flops [$inst getName] [list $inst $clock [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [dict size $flops]
if {$flop_count == 0} {
  error "scan_stitch: no scan flip-flops"
}
if {$unplaced > 0} {
  error "scan_stitch: $unplaced scan flip-flops are not placed, so they cannot be ordered by location"
}
puts "scan_stitch: $flop_count scan flip-flops"

# Keep each synchronizer's first stage next to its second, so that the first
# stage feeds no other cell and never ends a chain
set pairs [dict create]
set second_stages [dict create]
dict for {name entry} $flops {
  if {[regexp {^(.*[./])stage1((?:\[[0-9]+\])*)(\$.*)?$} $name -> prefix index suffix]} {
    set partner ""
    foreach candidate [dict keys $flops "${prefix}stage2${index}*"] {
      if {[regexp {^(.*[./])stage2((?:\[[0-9]+\])*)(\$.*)?$} $candidate -> p2 i2] && $p2 == $prefix && $i2 == $index} {
        set partner $candidate
      }
    }
    if {$partner == ""} {
      error "scan_stitch: synchronizer stage $name has no second stage"
    }
    dict set pairs $name $partner
    dict set second_stages $partner $name
  }
}
puts "scan_stitch: [dict size $pairs] synchronizer first stages held beside their second stage"

# Order each clock's flip-flops by location, in bands that run east and west
# in turn. A synchronizer pair is one unit of two. The smallest clock goes
# first, and each later one runs from whichever of its ends lies nearer the
# last cell placed in the order, to keep the jump between clocks short.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set band_height [expr {int(4 * sqrt($core_area / $flop_count))}]
set domains [dict create]
dict for {name entry} $flops {
  if {[dict exists $second_stages $name]} {
    continue
  }
  lassign $entry inst clock x y
  dict lappend domains $clock [list $name $x $y]
}
set clocks [lsort -command {apply {{a b} {
  upvar 1 domains domains
  expr {[llength [dict get $domains $a]] - [llength [dict get $domains $b]]}
}}} [dict keys $domains]]
set units {}
set last_x ""
set last_y ""
foreach clock $clocks {
  set keyed {}
  foreach item [dict get $domains $clock] {
    lassign $item name x y
    set band [expr {($y - [$core yMin]) / $band_height}]
    set sweep [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $sweep $name $x $y]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  if {$last_x != ""} {
    lassign [lrange [lindex $keyed 0] 3 4] first_x first_y
    lassign [lrange [lindex $keyed end] 3 4] end_x end_y
    if {abs($end_x - $last_x) + abs($end_y - $last_y) < abs($first_x - $last_x) + abs($first_y - $last_y)} {
      set keyed [lreverse $keyed]
    }
  }
  foreach item $keyed {
    set name [lindex $item 2]
    if {[dict exists $pairs $name]} {
      lappend units [list $name [dict get $pairs $name]]
    } else {
      lappend units [list $name]
    }
  }
  lassign [lrange [lindex $keyed end] 3 4] last_x last_y
  puts "scan_stitch: clock $clock has [llength [dict get $domains $clock]] chain positions"
}

# Cut the units into chains of exactly the balanced lengths. Where a pair
# would overrun a chain by one, the next single flip-flop goes ahead of it.
set base_length [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base_length + ($chain < $longer ? 1 : 0)}]
  set members {}
  while {[llength $members] < $length} {
    if {[llength $units] == 0} {
      error "scan_stitch: chain $chain ran out of flip-flops"
    }
    set unit [lindex $units 0]
    if {[llength $members] + [llength $unit] <= $length} {
      lappend members {*}$unit
      set units [lrange $units 1 end]
      continue
    }
    set single -1
    for {set i 1} {$i < [llength $units]} {incr i} {
      if {[llength [lindex $units $i]] == 1} {
        set single $i
        break
      }
    }
    if {$single < 0} {
      error "scan_stitch: no single flip-flop left to balance chain $chain"
    }
    lappend members {*}[lindex $units $single]
    set units [lreplace $units $single $single]
  }
  lappend chains $members
}
if {[llength $units] > 0} {
  error "scan_stitch: [llength $units] flip-flops left out of the chains"
}

# Start each chain on the flip-flop nearest its scan input and end it on the
# one nearest its scan output, so that no port waits on a wire across the
# die. Each is exchanged with the single flip-flop of the same clock that
# held that end, so lengths and the order of clocks stay as they were.
proc scan_pin_centre {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set position [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index 0
  foreach member [lindex $chains $chain] {
    dict set position $member [list $chain $index]
    incr index
  }
}
set chain_ends [dict create]
set moved_ends 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach {port end_index} [list "scan_in\[$chain\]" 0 "scan_out\[$chain\]" end] {
    set held [lindex $chains $chain $end_index]
    if {[dict exists $pairs $held] || [dict exists $second_stages $held]} {
      puts "scan_stitch: $port keeps synchronizer stage $held at its end"
      dict set chain_ends $held $port
      continue
    }
    lassign [scan_pin_centre $block $port] pin_x pin_y
    set clock [lindex [dict get $flops $held] 1]
    set best ""
    set best_distance 0
    dict for {name entry} $flops {
      lassign $entry inst flop_clock x y
      if {$flop_clock ne $clock || [dict exists $chain_ends $name]
          || [dict exists $pairs $name] || [dict exists $second_stages $name]} {
        continue
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "scan_stitch: no flip-flop of clock $clock is left for $port"
    }
    dict set chain_ends $best $port
    if {$best eq $held} {
      continue
    }
    lassign [dict get $position $best] best_chain best_index
    set held_index [lindex [dict get $position $held] 1]
    lset chains $best_chain $best_index $held
    lset chains $chain $held_index $best
    dict set position $held [list $best_chain $best_index]
    dict set position $best [list $chain $held_index]
    incr moved_ends
  }
}
puts "scan_stitch: $moved_ends chain ends exchanged for the flip-flops nearest their ports"

# Find the masters for lockup latches and the enable tree
set first_flop [lindex [dict get $flops [lindex $chains 0 0]] 0]
regexp {_ASAP7_75t_[A-Z]+$} [[$first_flop getMaster] getName] vt
set latch_master [$db findMaster "DLLx1$vt"]
set leaf_master [$db findMaster "BUFx4f$vt"]
set trunk_master [$db findMaster "BUFx12f$vt"]
foreach {what master} [list latch $latch_master leaf $leaf_master trunk $trunk_master] {
  if {$master == "NULL"} {
    error "scan_stitch: no $what cell with the suffix $vt"
  }
}

# Find a port's net, making one where the port has none
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan_stitch: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Move a pin to another net
proc scan_reconnect {iterm net} {
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Find an output's net, making one where the output is open
proc scan_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Hand the scan outputs from their tie cells to the chains
set tie_cells [dict create]
set out_loads [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port == "NULL"} {
    error "scan_stitch: the design has no port scan_out\[$chain\]"
  }
  set load $port
  set net [$port getNet]
  while {$net != "NULL"} {
    set driver [scan_driver $net]
    if {$driver == ""} {
      break
    }
    set driver_inst [$driver getInst]
    if {[string match "TIE*" [[$driver_inst getMaster] getName]]} {
      dict set tie_cells [$driver_inst getName] $driver_inst
      break
    }
    set inputs {}
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "scan_stitch: scan_out\[$chain\] is driven by [$driver_inst getName], which is no tie or buffer"
    }
    set load [lindex $inputs 0]
    set net [$load getNet]
  }
  dict set out_loads $chain $load
}

# Stitch each chain from scan_in to scan_out, with a lockup latch where the
# clock changes
set chain_file [expr {[info exists ::env(SCAN_CHAINS_FILE)] ? $::env(SCAN_CHAINS_FILE) : \
  [file join [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}] scan_chains.txt]}]
set out [open $chain_file w]
puts $out "# chain index, then one cell a line in shift order: kind, instance, clock, x and y in um"
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous_net [scan_port_net $block "scan_in\[$chain\]"]

  # Buffer the scan input at its pin, as the flow buffers every other input
  set port_buffer [odb::dbInst_create $block $leaf_master "scan_in_buffer_$chain"]
  [$port_buffer findITerm A] connect $previous_net
  set previous_net [odb::dbNet_create $block "scan_in_buffer_${chain}_y"]
  [$port_buffer findITerm Y] connect $previous_net
  set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set core_box [$block getCoreArea]
  $port_buffer setLocation [expr {max([$pin_box xMin], [$core_box xMin])}] [$core_box yMin]
  $port_buffer setPlacementStatus PLACED
  set previous_clock ""
  set previous_inst ""
  set chain_lockups 0
  set lines {}
  foreach name $members {
    lassign [dict get $flops $name] inst clock x y
    if {$previous_clock != "" && $clock != $previous_clock} {
      set latch_name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $previous_net
      set previous_box [$previous_inst getBBox]
      $latch setLocation [$previous_box xMin] [$previous_box yMin]
      $latch setPlacementStatus PLACED
      $latch setDoNotTouch 1
      lappend lines [format "lockup %s %s %.3f %.3f" $latch_name $previous_clock \
        [expr {[$previous_box xMin] / double($dbu)}] [expr {[$previous_box yMin] / double($dbu)}]]
      incr chain_lockups
    }
    scan_reconnect [$inst findITerm SI] $previous_net
    set previous_net [scan_output_net $block $inst QN]
    set previous_clock $clock
    set previous_inst $inst
    lappend lines [format "flop %s %s %.3f %.3f" $name $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  # Buffer the scan output at its pin where no buffer stands before it. The
  # last flip-flop now sits beside the pin, so repair adds none there.
  set load [dict get $out_loads $chain]
  if {[string match "*dbBTerm*" $load]} {
    set port_buffer [odb::dbInst_create $block $leaf_master "scan_out_buffer_$chain"]
    [$port_buffer findITerm A] connect $previous_net
    set previous_net [odb::dbNet_create $block "scan_out_buffer_${chain}_y"]
    [$port_buffer findITerm Y] connect $previous_net
    set pin_box [[lindex [$load getBPins] 0] getBBox]
    $port_buffer setLocation [expr {max([$pin_box xMin], [$core_box xMin])}] [$core_box yMin]
    $port_buffer setPlacementStatus PLACED
  }
  scan_reconnect $load $previous_net
  puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $members] lockups $chain_lockups"
  foreach line $lines {
    puts $out $line
  }
  puts $out "end"
  lappend lengths [llength $members]
  incr lockups $chain_lockups
  puts "scan_stitch: chain $chain has [llength $members] flip-flops and $chain_lockups lockup latches"
}
close $out

# Remove the tie cells left without loads
dict for {name tie} $tie_cells {
  foreach iterm [$tie getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set tie_net [$iterm getNet]
    if {$tie_net == "NULL" || ([llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0)} {
      odb::dbInst_destroy $tie
      if {$tie_net != "NULL"} {
        odb::dbNet_destroy $tie_net
      }
    }
    break
  }
}

# Check that no scan input is still on the ground net
foreach entry [dict values $flops] {
  set si_net [[[lindex $entry 0] findITerm SI] getNet]
  if {$si_net == "NULL" || [$si_net getSigType] != "SIGNAL"} {
    error "scan_stitch: [[lindex $entry 0] getName] has an open scan input"
  }
}

# Split a net's loads into clusters by location, each under a new buffer
proc scan_buffer_level {block net master fanout prefix} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set pending [list $loads]
  set clusters {}
  while {[llength $pending] > 0} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $group] <= $fanout} {
      lappend clusters $group
      continue
    }
    set xs [lsort -integer [lmap load $group {lindex $load 1}]]
    set ys [lsort -integer [lmap load $group {lindex $load 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set parts [expr {([llength $sorted] + $fanout - 1) / $fanout}]
    set split [expr {[llength $sorted] * ($parts / 2) / $parts}]
    lappend pending [lrange $sorted 0 [expr {$split - 1}]] [lrange $sorted $split end]
  }
  set buffers {}
  foreach group $clusters {
    set name "${prefix}_[llength $buffers]"
    set buffer [odb::dbInst_create $block $master $name]
    set buffer_net [odb::dbNet_create $block "${name}_out"]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      scan_reconnect $iterm $buffer_net
      incr sum_x $x
      incr sum_y $y
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $buffer_net
      }
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  return $buffers
}

# Collect a net's loads below the buffers and inverters that earlier steps
# put on it, with the parity of the inverters on the way
proc scan_tree_loads {net parity loads_name cells_name} {
  upvar 1 $loads_name loads
  upvar 1 $cells_name cells
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set step -1
    if {[regexp {^(BUF|HB)} $master_name]} {
      set step 0
    } elseif {[regexp {^INV} $master_name]} {
      set step 1
    }
    if {$step < 0 || [$inst isDoNotTouch]} {
      lappend loads [list $iterm $parity]
      continue
    }
    lappend cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        scan_tree_loads [$output getNet] [expr {$parity ^ $step}] loads cells
      }
    }
  }
}

# Start the enable tree at the port, or at its port buffer
set enable_net [scan_port_net $block scan_en]
set enable_loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend enable_loads $iterm
  }
}
if {[llength $enable_loads] == 1} {
  set port_buffer [[lindex $enable_loads 0] getInst]
  if {[regexp {^(BUF|HB)} [[$port_buffer getMaster] getName]]} {
    set enable_net [scan_output_net $block $port_buffer Y]
  }
}

# Take off the buffers and inverters that placement put on scan_en
set loads {}
set old_cells {}
scan_tree_loads $enable_net 0 loads old_cells
foreach load $loads {
  [lindex $load 0] disconnect
}
foreach cell $old_cells {
  set nets {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $cell
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Hang loads of the inverted enable, if any, under one inverter
set inverted_count 0
set inverter ""
foreach load $loads {
  lassign $load iterm parity
  if {$parity == 0} {
    $iterm connect $enable_net
    continue
  }
  if {$inverter == ""} {
    set inverter [odb::dbInst_create $block [$db findMaster "INVx4$vt"] scan_en_invert]
    set inverted_net [odb::dbNet_create $block scan_en_invert_out]
    [$inverter findITerm Y] connect $inverted_net
    set box [[$iterm getInst] getBBox]
    $inverter setLocation [$box xMin] [$box yMin]
    $inverter setPlacementStatus PLACED
  }
  $iterm connect $inverted_net
  incr inverted_count
}
puts "scan_stitch: scan_en has [llength $loads] loads, $inverted_count of them inverted, [llength $old_cells] cells from placement removed"

# Build the tree, leaves of at most 24 loads under trunks of at most 12
set tree {}
if {$inverter != ""} {
  lappend tree {*}[scan_buffer_level $block $inverted_net $leaf_master 24 scan_en_invert_leaf] $inverter
  [$inverter findITerm A] connect $enable_net
}
set leaves [scan_buffer_level $block $enable_net $leaf_master 24 scan_en_leaf]
set trunks {}
set level 0
while {[llength [$enable_net getITerms]] > 13} {
  lappend trunks {*}[scan_buffer_level $block $enable_net $trunk_master 12 scan_en_trunk$level]
  incr level
}
foreach cell [concat $tree $leaves $trunks] {
  $cell setDoNotTouch 1
}
puts "scan_stitch: scan_en drives [llength $leaves] leaf buffers through [llength $trunks] trunk buffers in $level levels"

# Summary
puts "scan_stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops, $lockups lockup latches"
puts "scan_stitch: chains written to $chain_file"

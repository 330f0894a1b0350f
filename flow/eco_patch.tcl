# ECO netlist, placement and global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_start.odb eco_1_start.sdc
source $::env(ECO_PATCH_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set start_insts [llength [$block getInsts]]
puts "eco: [llength $eco_cells] new cells for [llength $eco_registers] registers"

# Free the sites that fill took, then let global routing follow the edits
remove_fillers
set fill_free_insts [llength [$block getInsts]]
log_cmd global_route -start_incremental

# Find or make the net that a key of the patch names
proc eco_net {key} {
  set block [ord::get_db_block]
  lassign [split $key ":"] kind
  set name [string range $key [expr {[string length $kind] + 1}] end]
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set cut [string last ":" $name]
      set inst_name [string range $name 0 [expr {$cut - 1}]]
      set pin_name [string range $name [expr {$cut + 1}] end]
      set inst [$block findInst $inst_name]
      if {$inst == "NULL"} {
        error "eco: no instance $inst_name in the layout"
      }
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block "eco1_[string map {. _ [ _ ] _ $ _} $inst_name]_$pin_name"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm == "NULL"} {
        error "eco: no port $name in the layout"
      }
      return [$bterm getNet]
    }
  }
  error "eco: cannot read the key $key"
}

# Add the new cells and wire them
set touched [dict create]
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach {pin key} $connections {
    set net [eco_net $key]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}

# Move each changed register's data input onto its new cone
set old_nets {}
foreach register $eco_registers {
  lassign $register name pin key
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "eco: no register $name in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [eco_net $key]
  $iterm connect $net
  lappend old_nets [$old getName]
  dict set touched [$old getName] 1
  dict set touched [$net getName] 1
}

# Remove gates that drive nothing any more, back from the old data inputs
proc eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] == "INOUT"} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net == "NULL" || [eco_loads $net] > 0} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch]} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [eco_loads [$iterm getNet]] > 0} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net == "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    } else {
      lappend inputs [$pin_net getName]
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    dict set touched $input 1
    lappend queue $input
  }
}
puts "eco: removed [llength $removed] gates that drove nothing"

# Write the netlist edits
set report [open $::env(RESULTS_DIR)/eco_removed.txt w]
foreach item $removed {
  puts $report [join $item " "]
}
close $report
write_db $::env(RESULTS_DIR)/eco_2_netlist.odb

# Start each new cell at the mean of the placed cells that it joins
proc eco_centre {inst positions} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour == $inst} {
        continue
      }
      set name [$neighbour getName]
      if {[dict exists $positions $name]} {
        lassign [dict get $positions $name] x y
      } elseif {[$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set positions [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    set centre [eco_centre $inst $positions]
    if {$centre != {}} {
      dict set positions [$inst getName] $centre
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Place the new cells in free sites with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report how far legalization took each new cell
set moved_most 0
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set moved [expr {abs($new_x - $x) + abs($new_y - $y)}]
  set moved_most [expr {max($moved_most, $moved)}]
}
puts "eco: new cells placed, the farthest [format %.2f [expr {$moved_most / double([$block getDbUnitsPerMicron])}]] um from its start"
write_db $::env(RESULTS_DIR)/eco_3_place.odb

# Destroy the wires of every net whose pins changed, and route them again
set rerouted 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
set report [open $::env(RESULTS_DIR)/eco_rerouted.txt w]
puts $report [join [lsort [dict keys $touched]] "\n"]
close $report
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -verbose

# Report the cell count and the slack at global route
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "eco: [expr {$start_insts - $fill_free_insts}] fill cells taken away, [llength $new_insts] cells added, [llength $removed] removed"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -to [get_pins u_readout.off_steps*/D] -format full_clock_expanded
write_db $::env(RESULTS_DIR)/eco_4_groute.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_4_groute.sdc

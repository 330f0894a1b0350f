# Spare cells wired into the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_start.odb eco_1_start.sdc

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set touched [dict create]

proc touch {net} {
  upvar touched touched
  dict set touched [$net getName] 1
}

# Find the pin that a line of the list names
proc patch_iterm {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst == "NULL"} {
    error "eco: no instance $inst_name in the layout"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm == "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  return $iterm
}

# Move a pin onto a net, made new where the list names one that is not there
proc patch_connect {iterm net_name} {
  upvar touched touched
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "eco: new net $net_name"
  }
  # The spares' tie nets are dont_touch: lift that for the edit alone
  set old [$iterm getNet]
  if {$old != "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

# Wire each listed spare and move each listed pin
set spares 0
set moves 0
set list_file [open $::env(ECO2_SPARES)]
while {[gets $list_file line] >= 0} {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    spare {
      set inst_name [lindex $words 1]
      if {![regexp {^spare_\d+_} $inst_name]} {
        error "eco: $inst_name is not a spare cell"
      }
      # Release the spare's dont_touch for the edit and set it again after
      set inst [$block findInst $inst_name]
      if {$inst == "NULL"} {
        error "eco: no instance $inst_name in the layout"
      }
      $inst setDoNotTouch 0
      foreach connection [lrange $words 2 end] {
        lassign [split $connection "="] pin_name net_name
        patch_connect [patch_iterm $inst_name $pin_name] $net_name
      }
      $inst setDoNotTouch 1
      incr spares
    }
    move {
      set cut [string last "/" [lindex $words 1]]
      set inst_name [string range [lindex $words 1] 0 [expr {$cut - 1}]]
      set pin_name [string range [lindex $words 1] [expr {$cut + 1}] end]
      if {[regexp {^spare_\d+_} $inst_name]} {
        error "eco: a move names the spare $inst_name"
      }
      patch_connect [patch_iterm $inst_name $pin_name] [lindex $words 2]
      incr moves
    }
    default {
      error "eco: cannot read the line '$line'"
    }
  }
}
close $list_file

# Hold the cell count: a metal-only patch adds and removes nothing
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# Write the nets whose pins changed, for the router
set nets_file [open $::env(RESULTS_DIR)/eco_2_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $nets_file $name
}
close $nets_file
puts "eco: $spares spares wired, $moves pins moved, [dict size $touched] nets with new pins"

write_db $::env(RESULTS_DIR)/eco_2_patch.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_2_patch.sdc
write_def $::env(RESULTS_DIR)/eco_2_patch.def
write_verilog $::env(RESULTS_DIR)/eco_2_patch.v

# ECO detailed route and fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_groute.odb eco_4_groute.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Route with the frozen flow's detailed route settings
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# The router can stop on a pin without access on a net that the ECO did
# not touch. Destroy the wires of the nets that it names and route again.
proc eco_route {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    puts "eco: detailed route stopped: $message"
    set nets {}
    foreach word [regexp -all -inline {[^\s,]+} $message] {
      set word [string trim $word "'\"()"]
      set cut [string last "/" $word]
      set inst [$block findInst [string range $word 0 [expr {$cut - 1}]]]
      if {$cut > 0 && $inst != "NULL"} {
        set iterm [$inst findITerm [string range $word [expr {$cut + 1}] end]]
        if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
          lappend nets [$iterm getNet]
        }
      } elseif {[$block findNet $word] != "NULL"} {
        lappend nets [$block findNet $word]
      }
    }
    if {[llength $nets] == 0} {
      error "eco: detailed route stopped, and its message names no net: $message"
    }
    foreach net [lsort -unique $nets] {
      puts "eco: routing [$net getName] again"
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "eco: detailed route stopped three times"
}
eco_route $route_args

# Mend antenna faults on the new wires
if {[check_antennas] > 0} {
  repair_antennas
  eco_route $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_db $::env(RESULTS_DIR)/eco_5_droute.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_5_droute.sdc

# Fill the sites that are free again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

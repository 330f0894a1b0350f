# SRAM placement
source $::env(AQE_FLOORPLAN)

set block [ord::get_db_block]

# Group the SRAMs by master, in instance name order
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    dict lappend by_master [$master getName] [$inst getName]
  }
}

# Place each SRAM on its site and fix it
set placed 0
foreach master [dict keys $by_master] {
  set names [lsort -dictionary [dict get $by_master $master]]
  set sites [lsearch -all -inline -index 0 $::floorplan_macro_sites $master]
  if { [llength $names] != [llength $sites] } {
    utl::error FLW 901 "$master has [llength $names] instances and [llength $sites] sites"
  }
  foreach name $names site $sites {
    lassign $site _ x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts "macro $name ($master) at $x $y $orient"
    incr placed
  }
}
if { $placed != [llength $::floorplan_macro_sites] } {
  utl::error FLW 902 "placed $placed SRAMs for [llength $::floorplan_macro_sites] sites"
}

# Route the listed nets of an ECO

if {[info exists ::env(ECO_ROUTE_THREADS)]} {
  set_thread_count $::env(ECO_ROUTE_THREADS)
}

# Read the layout with its timing views and constraints, without which
# global routing takes no net for a clock
foreach lib $::env(ECO_ROUTE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(ECO_ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
read_sdc $::env(ECO_ROUTE_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. set_rc.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(ECO_ROUTE_REPORTS)
file mkdir $reports

# Read the net list
set listed [dict create]
set list_file [open $::env(ECO_ROUTE_NETS)]
foreach line [split [read $list_file] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "eco_route: no net $name in $::env(ECO_ROUTE_DEF)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "eco_route: $name is a special or supply net"
  }
  dict set listed $name $net
}
close $list_file
if {[dict size $listed] == 0} {
  error "eco_route: $::env(ECO_ROUTE_NETS) lists no net"
}
puts "eco_route: [dict size $listed] nets listed"

# Drop the listed nets' old wiring
foreach net [dict values $listed] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Hold every other net as special wiring of the same shapes. The router
# moves regular wires of untouched nets to make way, whatever their wire
# type or dont_touch, but leaves special wiring where it is.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set unrouted {}
set blockages {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
    continue
  }
  incr held
  $net setSpecial
  set wire [$net getWire]
  if {$wire == "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  set rule [$net getNonDefaultRule]
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set boxes {}
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
      foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      set layer [$shape getTechLayer]
      odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }

    # Special wiring drops the clock trunks' non-default spacing. Cover
    # each of their metal shapes with a blockage that carries it instead.
    if {$rule == "NULL"} {
      continue
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if {[$layer getType] ne "ROUTING" || [$rule getLayerRule $layer] == "NULL"} {
        continue
      }
      set spacing [[$rule getLayerRule $layer] getSpacing]
      if {$spacing > [$layer getSpacing]} {
        set blockage [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        $blockage setMinSpacing $spacing
        lappend blockages $blockage
      }
    }
  }
  odb::dbWire_destroy $wire
}
puts "eco_route: $held nets held as special wiring, [llength $blockages] blockages for non-default spacing"
if {[llength $unrouted] > 0} {
  puts "eco_route: [llength $unrouted] held nets have pins but no wiring, such as [lrange $unrouted 0 9]"
}
set cells [llength [$block getInsts]]

# Take the layers and capacity of the flow's global route (flow/config.mk
# and the platform), unless the environment gives others
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set min_layer [setting MIN_ROUTING_LAYER M2]
set max_layer [setting MAX_ROUTING_LAYER M7]
set_global_routing_layer_adjustment $min_layer-$max_layer [setting ROUTE_ADJUSTMENT 0.25]
set_routing_layers -clock [setting MIN_CLK_ROUTING_LAYER M4]-$max_layer
set_routing_layers -signal $min_layer-$max_layer

# Route globally, with the command in the log for the overflow check
pin_access
set route_arguments [concat -congestion_report_file $reports/eco_congestion.rpt \
  [setting GLOBAL_ROUTE_ARGS "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"]]
puts "global_route $route_arguments"
set start [clock milliseconds]
global_route {*}$route_arguments
puts "eco_route: global route took [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Route in detail with the flow's settings. The layout must keep its
# cells, so antenna faults may be cured with metal alone, which the
# router's own option in DETAILED_ROUTE_TOOL_ARGS asks for (tools/).
set detail_arguments [concat -output_drc $reports/eco_route_drc_router.rpt \
  -droute_end_iter [setting DETAILED_ROUTE_END_ITERATION 64] -verbose 1 -drc_report_iter_step 5 \
  [setting DETAILED_ROUTE_TOOL_ARGS ""]]
set start [clock milliseconds]
detailed_route {*}$detail_arguments
puts "eco_route: detailed route took [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Find the listed nets that break an antenna rule
proc antenna_nets {names} {
  set failing {}
  foreach name $names {
    if {[check_antennas -net $name] > 0} {
      lappend failing $name
    }
  }
  return $failing
}

# Route a net that still breaks an antenna rule again without the lowest
# layer. The cure can leave a gate on a long run of that layer, and apart
# from pin access the net then starts one layer higher.
set failing [antenna_nets [dict keys $listed]]
if {[llength $failing] > 0} {
  set higher_layer [[$tech findRoutingLayer [expr {[[$tech findLayer $min_layer] getRoutingLevel] + 1}]] getName]
  puts "eco_route: routing [join $failing {, }] again from $higher_layer for antenna rules"
  foreach name $failing {
    odb::dbWire_destroy [[dict get $listed $name] getWire]
  }
  set_routing_layers -signal $higher_layer-$max_layer
  global_route {*}$route_arguments
  detailed_route {*}$detail_arguments
}

# Check the wiring once the blockages are gone. The router's own closing
# check counts each blockage against the clock wire under it, so its
# report is kept apart from this one.
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
drt::check_drc -output_file $reports/eco_route_drc.rpt
set report [open $reports/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco_route: $violations DRC violations"

# Check antennas, cells and routes, then write the layout
check_antennas -report_file $reports/eco_antennas.log
set failing [antenna_nets [dict keys $listed]]
puts "eco_route: [llength $failing] listed nets break an antenna rule"
if {[llength [$block getInsts]] != $cells} {
  error "eco_route: routing changed the cell count from $cells to [llength [$block getInsts]]"
}
foreach net [dict values $listed] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL"} {
    error "eco_route: [$net getName] is left unrouted"
  }
}
write_def $::env(ECO_ROUTE_OUT)
if {[llength $failing] > 0} {
  error "eco_route: [join $failing {, }] still break an antenna rule"
}

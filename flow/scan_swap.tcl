# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port == "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net == "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Hold SI at ground until the chains are stitched. The ground net keeps the
# placer from pulling every flip-flop toward one tie cell.
set ground_net ""
foreach net [$block getNets] {
  if {[$net getSigType] == "GROUND"} {
    set ground_net $net
    break
  }
}
if {$ground_net == ""} {
  set ground_net [odb::dbNet_create $block VSS]
  $ground_net setSigType GROUND
  $ground_net setSpecial
}

# Sort the flip-flops
set swaps {}
set kept {}
set count_by_master [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match "DFF*" $master_name]} {
    continue
  }
  if {[regexp {^u_[A-Za-z0-9_]*reset[A-Za-z0-9_]*sync[./]} [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive vt]} {
    error "scan_swap: [$inst getName] is a $master_name, which has no SDFH twin"
  }
  set scan_master [$db findMaster "SDFHx${drive}_$vt"]
  if {$scan_master == "NULL"} {
    error "scan_swap: SDFHx${drive}_$vt is not in the loaded LEF"
  }
  lappend swaps [list $inst $scan_master]
  dict incr count_by_master "$master_name -> [$scan_master getName]"
}
puts "scan_swap: [llength $swaps] flip-flops to swap, [llength $kept] kept out of scan"

# Swap each flip-flop, keeping its name, nets and placement
foreach swap $swaps {
  lassign $swap inst scan_master
  set name [$inst getName]
  set d_net [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} [list D $d_net CLK $clk_net QN $qn_net SE $scan_en_net SI $ground_net] {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  foreach pin {VDD VSS} {
    set power_net [$block findNet $pin]
    if {$power_net != "NULL"} {
      [$scan_inst findITerm $pin] connect $power_net
    }
  }
  if {$status != "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  if {$dont_touch} {
    $scan_inst setDoNotTouch 1
  }
}

# Report the swap
dict for {pair count} $count_by_master {
  puts "scan_swap: $count x $pair"
}
foreach name $kept {
  puts "scan_swap: kept $name"
}

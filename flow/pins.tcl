# Port placement
source $::env(AQE_FLOORPLAN)

set block [ord::get_db_block]
set ::placed_ports [dict create]

# Spread a list of ports evenly along a span, each on a track of its layer,
# an empty name keeping a slot free
proc place_along { ports edge low high layer } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { $edge eq "west" } {
    lassign [$grid getGridPatternY 0] origin lines track
  } else {
    lassign [$grid getGridPatternX 0] origin lines track
  }
  set width [expr { [[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu) }]
  # Pins are 3.5 widths long, the shortest that meets the minimum area
  set length [expr { 3.5 * $width }]
  set count [llength $ports]
  set step [expr { ($high - $low) / max($count - 1, 1) }]
  set index 0
  foreach port $ports {
    set along [expr { $low + $index * $step }]
    set along [expr { ($origin + round(($along * $dbu - $origin) / $track) * $track) / double($dbu) }]
    incr index
    if { $port eq "" } {
      continue
    }
    if { $edge eq "west" } {
      set location [list [expr { $length / 2 }] $along]
      set size [list $length $width]
    } else {
      set location [list $along [expr { $length / 2 }]]
      set size [list $width $length]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    dict set ::placed_ports $port $edge
  }
}

proc bus { name width } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West edge, handshakes below, then pixel by pixel with source beside filtered
set west {}
foreach port { tvalid tready tlast tuser } {
  lappend west pix_src_$port pix_flt_$port
}
for { set pixel 0 } { $pixel < 16 } { incr pixel } {
  foreach stream { src flt } {
    for { set bit 0 } { $bit < 10 } { incr bit } {
      lappend west "pix_${stream}_tdata\[[expr { 10 * $pixel + $bit }]\]"
    }
  }
}
lassign $::floorplan_west_pins low high
place_along $west west $low $high M4

# South edge, clock and reset, offset stream, ring, scan
set south [list clk rst_n ""]
lappend south qp_tready qp_tvalid qp_tlast {*}[bus qp_tdata 32] ""
lappend south ring_clk ring_rst_n ring_in_frame {*}[bus ring_in_data 8]
lappend south ring_out_frame {*}[bus ring_out_data 8] ""
lappend south scan_en {*}[bus scan_in 16] {*}[bus scan_out 16]
lassign $::floorplan_south_pins low high
place_along $south south $low $high M5

# Every port must be in one of the lists
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  if { ![dict exists $::placed_ports $name] } {
    utl::error FLW 903 "port $name has no place in pins.tcl"
  }
}
puts "pins: [dict size $::placed_ports] ports placed"

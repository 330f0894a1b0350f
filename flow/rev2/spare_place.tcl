# Spare cell clusters

# The flow sources this inside a procedure, so the shared state lives in a
# namespace of its own
namespace eval spare_place {

  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [$block getDefUnits]
  variable pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
  variable reach [expr {round($::env(SPARE_REACH) * $dbu)}]
  variable channel_max [expr {round($::env(SPARE_CHANNEL_MAX) * $dbu)}]
  variable search [expr {round(0.5 * $::env(SPARE_PITCH) * $dbu)}]
  variable vt _ASAP7_75t_L

  # Cluster contents, in two groups that stand in neighbouring rows. The mix
  # builds a 2:1 mux, an XOR, a full-adder bit, a comparison bit, a hold delay
  # and a register bit. The tie cell holds every input low.
  variable spare_groups {
    {{dff SDFHx1} {tie TIELOx1} {xor2_0 XOR2x1} {xor2_1 XOR2x1} {aoi22 AOI22x1}}
    {{oai22 OAI22x1} {nand2_0 NAND2x1} {nand2_1 NAND2x1} {nor2_0 NOR2x1} {nor2_1 NOR2x1}
     {inv_0 INVx2} {inv_1 INVx2} {buf_0 BUFx2} {buf_1 BUFx2} {delay HB2xp67}}
  }
  variable group_widths {}
  foreach group $spare_groups {
    set width 0
    foreach entry $group {
      set master [$db findMaster [lindex $entry 1]$vt]
      if {$master eq "NULL"} {
        error "spare_place: [lindex $entry 1]$vt is not in the loaded LEF"
      }
      incr width [$master getWidth]
    }
    lappend group_widths $width
  }

  # Collect the rows and the spans that placed cells and hard blockages take
  variable rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
  }
  set rows [lsort -integer -index 2 $rows]
  variable row_height [expr {[lindex $rows 0 4] - [lindex $rows 0 2]}]
  variable taken [dict create]
  proc spare_take {index low high} {
    variable taken
    dict lappend taken $index [list $low $high]
  }
  variable row_of_y [dict create]
  set index 0
  foreach entry $rows {
    dict lappend row_of_y [lindex $entry 2] $index
    incr index
  }
  proc spare_mark {box} {
    variable rows; variable row_of_y; variable row_height
    set first [expr {[$box yMin] - ([$box yMin] - [lindex $rows 0 2]) % $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
      if {![dict exists $row_of_y $y]} {
        continue
      }
      foreach index [dict get $row_of_y $y] {
        lassign [lindex $rows $index] row x_low y_low x_high
        if {[$box xMin] < $x_high && [$box xMax] > $x_low} {
          spare_take $index [$box xMin] [$box xMax]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![$inst isBlock]} {
      spare_mark [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      spare_mark [$blockage getBBox]
    }
  }

  # Find the legal spot for a span of the given width nearest a point, on the
  # site grid, within the search distance
  proc spare_spot {x y width} {
    variable rows; variable taken; variable search
    set best ""
    set best_distance 0
    set index -1
    foreach entry $rows {
      incr index
      lassign $entry row x_low y_low x_high y_high site
      set row_y [expr {($y_low + $y_high) / 2}]
      if {abs($row_y - $y) > $search || $x_high - $x_low < $width} {
        continue
      }
      set spans [lsort -integer -index 0 [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]]
      set free_low $x_low
      foreach span [concat $spans [list [list $x_high $x_high]]] {
        lassign $span span_low span_high
        set free_high [expr {min($span_low, $x_high)}]
        set low [expr {$x_low + (($free_low - $x_low + $site - 1) / $site) * $site}]
        set high [expr {$free_high - $width}]
        if {$high >= $low} {
          set want [expr {$x - $width / 2}]
          set want [expr {$x_low + round(double($want - $x_low) / $site) * $site}]
          set start [expr {$want < $low ? $low : ($want > $high ? $x_low + (($high - $x_low) / $site) * $site : $want)}]
          if {$start >= $low} {
            set distance [expr {hypot($start + $width / 2 - $x, $row_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best [list $index $start]
              set best_distance $distance
            }
          }
        }
        set free_low [expr {max($free_low, $span_high)}]
      }
    }
    if {$best ne "" && $best_distance > $search} {
      return ""
    }
    return $best
  }

  # Lay one cluster down near a point; return its centre or an empty list
  variable clusters {}
  proc spare_cluster {x y origin} {
    variable block; variable db; variable vt; variable spare_groups; variable group_widths; variable rows; variable clusters
    set spots {}
    foreach group $spare_groups width $group_widths {
      set spot [spare_spot $x $y $width]
      if {$spot eq ""} {
        return {}
      }
      lassign $spot index start
      spare_take $index $start [expr {$start + $width}]
      lappend spots $spot
    }
    set number [format %03d [llength $clusters]]
    set tie_net [odb::dbNet_create $block spare_${number}_tie_lo]
    set cells {}
    foreach group $spare_groups spot $spots {
      lassign $spot index start
      lassign [lindex $rows $index] row x_low y_low
      set cursor $start
      foreach entry $group {
        lassign $entry role master_name
        set master [$db findMaster $master_name$vt]
        set inst [odb::dbInst_create $block $master spare_${number}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $y_low
        $inst setPlacementStatus FIRM
        incr cursor [$master getWidth]
        lappend cells $inst
      }
    }
    set sum_x 0
    set sum_y 0
    foreach inst $cells {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        } elseif {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq "spare_${number}_tie"} {
          $iterm connect $tie_net
        }
      }
      # Keep the repairs from removing or resizing the cells. The flip-flop
      # stays free, since a dont_touch register stops the tree builder.
      if {![string match "SDFH*" [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
    set centre [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}] $origin]
    lappend clusters $centre
    return $centre
  }

  # Place one cluster per pitch along each SRAM pin channel, the strip of rows
  # between a macro's pin edge and its neighbour when that is narrow
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [$inst isPlaced]} {
      lappend macros $inst
    }
  }
  set channel_count 0
  foreach macro $macros {
    set box [$macro getBBox]
    set pin_x 0.0
    set pins 0
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set pin_x [expr {$pin_x + $x}]
        incr pins
      }
    }
    if {$pins == 0} {
      continue
    }
    set west [expr {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2.0}]
    set edge [expr {$west ? [$box xMin] : [$box xMax]}]
    set far [expr {$west ? [$core xMin] : [$core xMax]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $macro || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
        continue
      }
      if {$west && [$other_box xMax] <= $edge} {
        set far [expr {max($far, [$other_box xMax])}]
      } elseif {!$west && [$other_box xMin] >= $edge} {
        set far [expr {min($far, [$other_box xMin])}]
      }
    }
    if {abs($edge - $far) > $channel_max} {
      continue
    }
    set x [expr {($edge + $far) / 2}]
    set length [expr {[$box yMax] - [$box yMin]}]
    set count [expr {max(1, round(double($length) / $pitch))}]
    for {set step 0} {$step < $count} {incr step} {
      set y [expr {[$box yMin] + round(($step + 0.5) * $length / $count)}]
      if {[llength [spare_cluster $x $y channel]] > 0} {
        incr channel_count
      }
    }
  }
  puts "spare_place: $channel_count clusters in SRAM pin channels"

  # Distance from a point to the nearest cluster centre
  proc spare_nearest {x y} {
    variable clusters
    set best ""
    foreach centre $clusters {
      set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    return $best
  }

  # Place the grid over the open rows, leaving out points near a channel cluster
  set grid_count 0
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set nearest [spare_nearest $x $y]
      if {$nearest ne "" && $nearest < $pitch / 2} {
        continue
      }
      if {[llength [spare_cluster $x $y grid]] > 0} {
        incr grid_count
      }
    }
  }
  puts "spare_place: $grid_count clusters on the [format %.1f [expr {$pitch / double($dbu)}]] um grid"

  # Fill in wherever a row still lies beyond reach of every cluster, such as
  # the corners of the rows beside the SRAMs and the notch
  set fill_count 0
  set sample [expr {2 * $dbu}]
  set index 0
  foreach entry $rows {
    if {$index % 8 == 0} {
      lassign $entry row x_low y_low x_high y_high
      set y [expr {($y_low + $y_high) / 2}]
      for {set x [expr {$x_low + $sample / 2}]} {$x < $x_high} {incr x $sample} {
        set nearest [spare_nearest $x $y]
        if {$nearest eq "" || $nearest > $reach} {
          if {[llength [spare_cluster $x $y fill]] > 0} {
            incr fill_count
          }
        }
      }
    }
    incr index
  }
  puts "spare_place: $fill_count clusters added where a row lay beyond [format %.1f [expr {$reach / double($dbu)}]] um"

  set cells 0
  foreach group $spare_groups {
    incr cells [llength $group]
  }
  puts "spare_place: [llength $clusters] clusters of $cells cells, [expr {[llength $clusters] * $cells}] cells in all"
}

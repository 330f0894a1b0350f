# Pipeline register slices, release 3.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Die, core and notch corner
set die [$block getDieArea]
set side [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_x [expr {[$die xMin] / double($dbu)}]
set die_y [expr {[$die yMin] / double($dbu)}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set notch_x [expr {$die_x + $side / 2.0}]
set notch_y [expr {$die_y + $side / 2.0}]
# An L given by its legs names its inner corner (flow/floorplan.py --legs)
if {[info exists ::floorplan_corner]} {
  set notch_x [expr {$die_x + [lindex $::floorplan_corner 0]}]
  set notch_y [expr {$die_y + [lindex $::floorplan_corner 1]}]
}

# Window unit region, between the weight map and the line buffer, with room
# for the line buffer's pin channel. Without macros, fixed fractions of the
# side stand in.
set window_west [expr {$die_x + 0.42 * $side}]
set window_east [expr {$die_x + 0.56 * $side}]
set window_south [expr {$die_y + 0.16 * $side}]
set macro_halo 2.0
set pin_channel 5.0
set notch_margin 2.0
set weight_map_east ""
set line_buffer_west ""
set line_buffer_south ""
foreach inst [$block getInsts] {
  if {![$inst isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set master_name [[$inst getMaster] getName]
  if {[string match "*2048x39*" $master_name]} {
    set east [expr {[$box xMax] / double($dbu)}]
    if {$weight_map_east == "" || $east > $weight_map_east} {
      set weight_map_east $east
    }
  } elseif {[string match "*256x128*" $master_name]} {
    set west [expr {[$box xMin] / double($dbu)}]
    set south [expr {[$box yMin] / double($dbu)}]
    if {$line_buffer_west == "" || $west < $line_buffer_west} {
      set line_buffer_west $west
    }
    if {$line_buffer_south == "" || $south < $line_buffer_south} {
      set line_buffer_south $south
    }
  }
}
if {$weight_map_east != ""} {
  set window_west [expr {$weight_map_east + $macro_halo}]
}
if {$line_buffer_west != ""} {
  set window_east [expr {$line_buffer_west - $macro_halo - $pin_channel}]
  set window_south $line_buffer_south
}
puts [format "slice_place: window unit between x %.1f and %.1f um, south to y %.1f um" $window_west $window_east $window_south]

# Columns of the statistics array, as fractions of the band from the core's
# west edge to the notch. Stage 1 holds two thirds of the array's bits, so
# it starts early and takes the widest share of the band.
set stat_columns {0 0.10 1 0.33 2 0.78 3 0.95}
if {[info exists ::env(STAT_COLUMNS)]} {
  set stat_columns $::env(STAT_COLUMNS)
}

# Registers without a stage number in their name
set stage_by_prefix {
  u_stat_array  {pass 0 sum_ 3}
  u_window_unit {sc_ 9}
}
set window_stages 10

# Rows, by the y of their origin
set rows [dict create]
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
if {[dict size $rows] == 0} {
  error "slice_place: the block has no rows"
}
set row_ys [lsort -integer [dict keys $rows]]

# Mark what is already placed or blocked, one list of intervals a row
set occupied [dict create]
foreach y $row_ys {
  dict set occupied $y {}
}

proc slice_block_box {occupied_name row_ys row_height x0 y0 x1 y1} {
  upvar 1 $occupied_name occupied
  foreach y $row_ys {
    if {$y + $row_height <= $y0 || $y >= $y1} {
      continue
    }
    dict lappend occupied $y [list $x0 $x1]
  }
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  if {[regexp {^(u_stat_array|u_window_unit)[./]} [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set halo_x 0
  set halo_y 0
  if {[$inst isBlock]} {
    set halo [$inst getHalo]
    if {$halo != "NULL"} {
      set halo_x [$halo xMin]
      set halo_y [$halo yMin]
    }
  }
  slice_block_box occupied $row_ys $row_height \
    [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  slice_block_box occupied $row_ys $row_height [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer != "NULL" && [$layer getRoutingLevel] > 1} {
    continue
  }
  slice_block_box occupied $row_ys $row_height [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Find the nearest free site to a target, searching rows outward
proc slice_free_site {occupied_name rows row_ys site_width width target_x target_y} {
  upvar 1 $occupied_name occupied
  set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
  set target_index [expr {round(($target_y - [lindex $row_ys 0]) / double($row_height))}]
  set target_index [expr {max(0, min([llength $row_ys] - 1, $target_index))}]
  for {set step 0} {$step < [llength $row_ys]} {incr step} {
    foreach index [list [expr {$target_index - $step}] [expr {$target_index + $step}]] {
      if {$index < 0 || $index >= [llength $row_ys] || ($step == 0 && $index != $target_index)} {
        continue
      }
      set y [lindex $row_ys $index]
      set best {}
      foreach segment [dict get $rows $y] {
        lassign $segment row_x0 row_x1 orient
        set x [expr {$row_x0 + (($target_x - $row_x0) / $site_width) * $site_width}]
        for {set shift 0} {$shift < 200} {incr shift} {
          foreach candidate [list [expr {$x - $shift * $site_width}] [expr {$x + $shift * $site_width}]] {
            if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
              continue
            }
            set free 1
            foreach interval [dict get $occupied $y] {
              if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
                set free 0
                break
              }
            }
            if {$free} {
              set best [list $candidate $y $orient]
              break
            }
          }
          if {$best != {}} {
            break
          }
        }
        if {$best != {}} {
          return $best
        }
      }
    }
  }
  return {}
}

# Pick n slots spread evenly over an ordered list
proc slice_spread {slots n} {
  set picked {}
  set count [llength $slots]
  for {set i 0} {$i < $n} {incr i} {
    lappend picked [lindex $slots [expr {int(($i + 0.5) * $count / $n)}]]
  }
  return $picked
}

# Find the slice registers and parse their names
set registers [dict create]
set widest 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_stat_array|u_window_unit)[./](.*)$} $name -> unit local]} {
    continue
  }
  set master [$inst getMaster]
  if {![regexp {^(SDF|DFF)} [$master getName]]} {
    continue
  }
  regsub {\$.*$} $local {} local
  regexp {^(.*?)((?:\[[0-9]+\])*)$} $local -> base indices
  regsub {_reg$} $base {} base
  set numbers [regexp -all -inline {[0-9]+} $indices]
  set bit 0
  set element {}
  if {[llength $numbers] > 0} {
    set bit [lindex $numbers end]
    set element [lrange $numbers 0 end-1]
  }
  if {![regexp {^stage([0-9]+)_} $base -> stage]} {
    set stage ""
    dict for {prefix value} [dict get $stage_by_prefix $unit] {
      if {[string match "${prefix}*" $base]} {
        set stage $value
        break
      }
    }
    if {$stage == ""} {
      error "slice_place: no stage for $name"
    }
  }
  dict lappend registers $unit [list $stage $base $element $bit $inst]
  set widest [expr {max($widest, [$master getWidth])}]
}
set flop_pitch [expr {2 * $widest}]

# Space the array's sub-columns STAT_SUBCOLUMN_PITCH flip-flop widths
# apart. At two, the stage-1 block was half flip-flops, and the routes that
# cross it east overflowed global routing there; release 3.0's denser
# netlist still overflowed there at four with 5 points less capacity.
set stat_pitch [expr {$::env(STAT_SUBCOLUMN_PITCH) * $widest}]
foreach unit {u_stat_array u_window_unit} {
  if {![dict exists $registers $unit]} {
    error "slice_place: no flip-flops found under $unit"
  }
  puts "slice_place: $unit has [llength [dict get $registers $unit]] register bits"
}

# Pixel bands from the pin positions
set pixel_low {}
set pixel_high {}
for {set k 0} {$k < 16} {incr k} {
  set low ""
  set high ""
  for {set b 0} {$b < 10} {incr b} {
    foreach port {pix_src_tdata pix_flt_tdata} {
      set bterm [$block findBTerm "$port\[[expr {10 * $k + $b}]\]"]
      if {$bterm == "NULL"} {
        error "slice_place: no port $port\[[expr {10 * $k + $b}]\]"
      }
      set placed 0
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$bpin getPlacementStatus] != "NONE"} {
          set placed 1
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$low == "" || $y < $low} {
            set low $y
          }
          if {$high == "" || $y > $high} {
            set high $y
          }
        }
      }
      if {!$placed} {
        error "slice_place: [$bterm getName] is not placed, so the pixel bands are unknown"
      }
    }
  }
  lappend pixel_low $low
  lappend pixel_high $high
}
set band_pad [expr {int((([lindex $pixel_high 0] - [lindex $pixel_low 0]) / 19.0) / 2)}]
set first_bit_north [expr {[lindex $pixel_low 0] > [lindex $pixel_low 15]}]

# Rows of a span of pixels, in bit order
proc slice_band_rows {row_ys row_height pixel_low pixel_high band_pad low_pixel high_pixel first_bit_north} {
  set y0 [expr {min([lindex $pixel_low $low_pixel], [lindex $pixel_low $high_pixel]) - $band_pad}]
  set y1 [expr {max([lindex $pixel_high $low_pixel], [lindex $pixel_high $high_pixel]) + $band_pad}]
  set band {}
  foreach y $row_ys {
    set middle [expr {$y + $row_height / 2}]
    if {$middle >= $y0 && $middle <= $y1} {
      lappend band $y
    }
  }
  if {$first_bit_north} {
    set band [lreverse $band]
  }
  return $band
}

# Targets for the statistics array: one slice a pixel, stages in columns
set targets {}
set stat_east [expr {round(($notch_x - $notch_margin) * $dbu)}]
set stat_west [expr {round($core_west * $dbu)}]
set groups [dict create]
set array_size [dict create]
foreach entry [dict get $registers u_stat_array] {
  lassign $entry stage base element bit inst
  if {$element == {}} {
    continue
  }
  set size [expr {[lindex $element 0] + 1}]
  if {![dict exists $array_size $base] || [dict get $array_size $base] < $size} {
    dict set array_size $base $size
  }
}
foreach entry [dict get $registers u_stat_array] {
  lassign $entry stage base element bit inst
  set size 1
  if {[dict exists $array_size $base]} {
    set size [dict get $array_size $base]
  }
  set kind whole
  set low_pixel 0
  set high_pixel 15
  if {$element != {} && 16 % $size == 0} {
    set span [expr {16 / $size}]
    set kind [expr {$span == 1 ? "pixel" : "span$span"}]
    set low_pixel [expr {[lindex $element 0] * $span}]
    set high_pixel [expr {$low_pixel + $span - 1}]
  }
  set key [format "%s %s %04d" $base [join $element .] $bit]
  dict lappend groups [list $stage $kind $low_pixel $high_pixel] [list $key $inst]
}
dict for {stage fraction} $stat_columns {
  set column_x [expr {$stat_west + round($fraction * ($stat_east - $stat_west))}]
  set offset 0
  foreach kind {pixel span2 span4 span8 whole} {
    set used 0
    dict for {key members} $groups {
      lassign $key group_stage group_kind low_pixel high_pixel
      if {$group_stage != $stage || $group_kind != $kind} {
        continue
      }
      set band [slice_band_rows $row_ys $row_height $pixel_low $pixel_high $band_pad $low_pixel $high_pixel $first_bit_north]
      set members [lsort -dictionary -index 0 $members]
      set columns [expr {int(ceil([llength $members] / double([llength $band])))}]
      set slots {}
      for {set c 0} {$c < $columns} {incr c} {
        foreach y $band {
          # Shift every other row by half a pitch, so that the pins of a
          # sub-column do not stack up in one column of routing cells
          set stagger [expr {(($y - [lindex $row_ys 0]) / $row_height) % 2 * ($stat_pitch / 2)}]
          lappend slots [list [expr {$column_x + ($offset + $c) * $stat_pitch + $stagger}] $y]
        }
      }
      foreach member $members slot [slice_spread $slots [llength $members]] {
        lappend targets [list [lindex $member 1] {*}$slot]
      }
      set used [expr {max($used, $columns)}]
    }
    set offset [expr {$offset + $used}]
  }
  if {$column_x + $offset * $stat_pitch > $stat_east} {
    puts "slice_place: warning, stage $stage of u_stat_array runs [expr {($column_x + $offset * $stat_pitch - $stat_east) / double($dbu)}] um past the notch"
  }
}

# Targets for the window unit: stages in bands running south from the array
set window_north [expr {([lindex [lsort -integer [concat $pixel_low $pixel_high]] 0] - 2 * $band_pad) / double($dbu)}]
if {$window_north <= $notch_y} {
  error "slice_place: the lowest pixel pin lies below the notch corner"
}
set stage_height [expr {($window_north - $window_south) / $window_stages}]
set by_stage [dict create]
foreach entry [dict get $registers u_window_unit] {
  lassign $entry stage base element bit inst
  set key [format "%s %s %04d" $base [join $element .] $bit]
  dict lappend by_stage $stage [list $key $inst]
}

# Bands of equal height, or with WINDOW_BANDS = sites, bands whose rows hold
# each stage's share of the window's sites. The rows beside the notch are
# narrower than those below its corner, so equal heights crowd the stages
# there when the corridor narrows.
set band_edges [dict create]
if {[info exists ::env(WINDOW_BANDS)] && $::env(WINDOW_BANDS) eq "sites"} {
  set band_rows {}
  set total_width 0
  foreach y [lreverse $row_ys] {
    if {$y < round($window_south * $dbu) || $y + $row_height > round($window_north * $dbu)} {
      continue
    }
    set east $window_east
    if {$y + $row_height > $notch_y * $dbu} {
      set east [expr {$notch_x - $notch_margin}]
    }
    set width 0
    foreach segment [dict get $rows $y] {
      set west_end [expr {max(round($window_west * $dbu), [lindex $segment 0])}]
      set east_end [expr {min(round($east * $dbu), [lindex $segment 1])}]
      set width [expr {$width + max(0, $east_end - $west_end)}]
    }
    lappend band_rows [list $y $width]
    set total_width [expr {$total_width + $width}]
  }
  set total_members 0
  dict for {stage members} $by_stage {
    incr total_members [llength $members]
  }
  set north [expr {round($window_north * $dbu)}]
  set used 0
  set index 0
  set reached 0
  foreach stage [lsort -integer [dict keys $by_stage]] {
    set used [expr {$used + [llength [dict get $by_stage $stage]]}]
    set goal [expr {double($total_width) * $used / $total_members}]
    set south $north
    while {$index < [llength $band_rows]} {
      lassign [lindex $band_rows $index] y width
      set reached [expr {$reached + $width}]
      incr index
      set south $y
      if {$reached >= $goal - 1} {
        break
      }
    }
    dict set band_edges $stage [list $north $south]
    puts [format "slice_place: window stage %d from y %.2f to %.2f um" $stage [expr {$north / double($dbu)}] [expr {$south / double($dbu)}]]
    set north $south
  }
}
dict for {stage members} $by_stage {
  set band_north [expr {round(($window_north - $stage * $stage_height) * $dbu)}]
  set band_south [expr {round(($window_north - ($stage + 1) * $stage_height) * $dbu)}]
  if {[dict exists $band_edges $stage]} {
    lassign [dict get $band_edges $stage] band_north band_south
  }
  set members [lsort -dictionary -index 0 $members]
  foreach pitch [list $flop_pitch [expr {$widest + $widest / 2}] $widest] {
    set slots {}
    foreach y [lreverse $row_ys] {
      if {$y < $band_south || $y + $row_height > $band_north} {
        continue
      }
      set east $window_east
      if {$y + $row_height > $notch_y * $dbu} {
        set east [expr {$notch_x - $notch_margin}]
      }
      foreach segment [dict get $rows $y] {
        set west_end [expr {max(round($window_west * $dbu), [lindex $segment 0])}]
        set east_end [expr {min(round($east * $dbu), [lindex $segment 1])}]
        for {set x $west_end} {$x + $widest <= $east_end} {incr x $pitch} {
          lappend slots [list $x $y]
        }
      }
    }
    if {[llength $slots] >= [llength $members]} {
      break
    }
  }
  if {[llength $slots] < [llength $members]} {
    error "slice_place: stage $stage of u_window_unit needs [llength $members] sites and its band has [llength $slots]"
  }
  foreach member $members slot [slice_spread $slots [llength $members]] {
    lappend targets [list [lindex $member 1] {*}$slot]
  }
}

# Legalize each target and fix it
set sites_file [expr {[info exists ::env(SLICE_SITES_FILE)] ? $::env(SLICE_SITES_FILE) : \
  [file join [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}] slice_sites.txt]}]
set out [open $sites_file w]
puts $out "# instance x_um y_um row"
set worst 0
foreach target $targets {
  lassign $target inst x y
  set width [[$inst getMaster] getWidth]
  set site [slice_free_site occupied $rows $row_ys $site_width $width $x $y]
  if {$site == {}} {
    error "slice_place: no free site near [$inst getName]"
  }
  lassign $site site_x site_y orient
  dict lappend occupied $site_y [list $site_x [expr {$site_x + $width}]]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  set moved [expr {(abs($site_x - $x) + abs($site_y - $y)) / double($row_height)}]
  set worst [expr {max($worst, $moved)}]
  puts $out [format "%s %.3f %.3f %d" [$inst getName] [expr {$site_x / double($dbu)}] \
    [expr {$site_y / double($dbu)}] [expr {($site_y - [lindex $row_ys 0]) / $row_height}]]
}
close $out
puts "slice_place: [llength $targets] register bits fixed, the farthest [format %.1f $worst] rows from its slot"
puts "slice_place: sites written to $sites_file"

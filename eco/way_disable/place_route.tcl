# Placement, hold repair, routing and outputs of the way disable ECO, sourced
# by eco/way_disable.tcl once the netlist patch has run

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set top $::env(DESIGN_NAME)
file mkdir $results $reports

# Patch as handed over
foreach name {patch_insts patch_nets patch_removed patch_clock_net} {
  if { ![info exists ::$name] } {
    utl::error FLW 1101 "The netlist patch left no ::$name."
  }
}
if { [llength $::patch_insts] == 0 || [llength $::patch_nets] == 0 } {
  utl::error FLW 1102 "The netlist patch added no cell or changed no net."
}
foreach inst $::patch_insts {
  if { ![string match *way_disable* [$inst getName]] } {
    utl::error FLW 1103 "New cell [$inst getName] does not have way_disable in its name."
  }
  if { [dict exists $start_cells [$inst getName]] } {
    utl::error FLW 1104 "New cell [$inst getName] has the name of a cell of the start database."
  }
  if { [$inst getPlacementStatus] ni {NONE UNPLACED} } {
    utl::error FLW 1105 "New cell [$inst getName] is already placed."
  }
}
foreach name $::patch_removed {
  if { ![dict exists $start_cells $name] || [$block findInst $name] ne "NULL" } {
    utl::error FLW 1106 "Removed cell $name was not in the start database or is still there."
  }
}
if { [$::patch_clock_net getSigType] ne "CLOCK" } {
  utl::error FLW 1107 "[$::patch_clock_net getName] is not a clock net."
}

# Every changed connection must be on a patch net
# A net left out would keep its old wires and open or short in the layout.
set changed [dict create]
foreach net $::patch_nets {
  dict set changed [$net getName] $net
}
set missed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  if { ![dict exists $start_pins $name] } {
    if { $inst ni $::patch_insts } {
      utl::error FLW 1108 "Cell $name is new but not in ::patch_insts."
    }
    lappend missed {*}[dict values $pins]
    continue
  }
  set old [dict get $start_pins $name]
  if { $old ne $pins } {
    foreach { pin net } $old {
      if { ![dict exists $pins $pin] || [dict get $pins $pin] ne $net } {
        lappend missed $net
      }
    }
    foreach { pin net } $pins {
      if { ![dict exists $old $pin] || [dict get $old $pin] ne $net } {
        lappend missed $net
      }
    }
  }
}
foreach name $::patch_removed {
  lappend missed {*}[dict values [dict get $start_pins $name]]
}
foreach name [lsort -unique $missed] {
  if { ![dict exists $changed $name] && [$block findNet $name] ne "NULL" } {
    utl::error FLW 1109 "Net $name changed its connections but is not in ::patch_nets."
  }
}
utl::info FLW 1110 "Way disable: [llength $::patch_insts] cells added, [llength $::patch_removed] removed,\
  [dict size $changed] nets changed."

# Old wires of the changed nets go
foreach net $::patch_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# Sites that a new cell may take
# A row's site is free where no cell but fill stands on it. Macros, their
# halos and placement blockages count as taken.
proc is_fill { master } {
  return [expr { [$master getType] eq "CORE_SPACER" }]
}

# Rows are split around the SRAMs, so each piece is a segment of its own
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows "[$box yMin] [$box xMin]" [list $row [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_y [[$block getCoreArea] yMin]

proc mark_taken { y_min y_max x_min x_max } {
  global taken rows
  dict for { segment row } $rows {
    lassign $row - - - row_y row_top
    if { $row_y < $y_max && $row_top > $y_min } {
      dict lappend taken $row_y [list $x_min $x_max]
    }
  }
}

set taken [dict create]
set gaps [dict create]
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [is_fill $master] } {
    dict lappend fill_rows [$box yMin] [list [$inst getName] [$box xMin] [$box xMax]]
    continue
  }
  set x_min [$box xMin]
  set y_min [$box yMin]
  set x_max [$box xMax]
  set y_max [$box yMax]
  if { [$master isBlock] } {
    set halo [$inst getHalo]
    if { $halo ne "NULL" } {
      set x_min [expr { $x_min - [$halo xMin] }]
      set y_min [expr { $y_min - [$halo yMin] }]
      set x_max [expr { $x_max + [$halo xMax] }]
      set y_max [expr { $y_max + [$halo yMax] }]
    }
    mark_taken $y_min $y_max $x_min $x_max
  } else {
    dict lappend taken $y_min [list $x_min $x_max]
  }
}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  mark_taken [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

# Free stretches of one row, each as {x_min x_max}
proc free_gaps { segment } {
  global taken rows
  lassign [dict get $rows $segment] row x_min x_max row_y
  set intervals [lsort -integer -index 0 [expr { [dict exists $taken $row_y] ? [dict get $taken $row_y] : {} }]]
  set gaps {}
  set left $x_min
  foreach interval $intervals {
    lassign $interval start end
    if { $start > $left } {
      lappend gaps [list $left [expr { min($start, $x_max) }]]
    }
    set left [expr { max($left, $end) }]
  }
  if { $left < $x_max } {
    lappend gaps [list $left $x_max]
  }
  return $gaps
}

# Wires over the sites
# A new cell must not stand where the wires of other nets short its metal or
# shut its pins in, because those wires stay. Flops have pins and
# obstructions on M2 as well as M1, so every kept shape on M1, V1 and M2,
# vias included, must keep one M2 pitch from the cell's own shapes on the
# same layer, which covers the spacing, end-of-line and corner rules of the
# three. Each pin needs an M2 track over it that no other pin of the cell
# takes, clear for two pitches beyond the pin, with no line end of a kept
# wire on the tracks beside it in that stretch, so the router's short access
# wire meets the end-of-line rules. The changed nets have no wires left at
# this point.
set m2 [[ord::get_db_tech] findLayer M2]
set m2_tracks [[$block findTrackGrid $m2] getGridY]
set m2_pitch [expr { [lindex $m2_tracks 1] - [lindex $m2_tracks 0] }]
set m2_clearance [expr { [$m2 getWidth] / 2 + [$m2 getSpacing] }]
set m2_reach [expr { 2 * $m2_pitch }]
set clearance $m2_pitch
set near_layers {M1 V1 M2}

set wire_rows [dict create]
proc add_kept { layer x1 y1 x2 y2 } {
  global wire_rows core_y row_height clearance
  set first [expr { ($y1 - $clearance - $core_y) / $row_height }]
  set last [expr { ($y2 + $clearance - 1 - $core_y) / $row_height }]
  for { set index $first } { $index <= $last } { incr index } {
    dict lappend wire_rows [expr { $core_y + $index * $row_height }] [list $layer $x1 $y1 $x2 $y2]
  }
}

set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" } {
    continue
  }
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if { $layer in $near_layers } {
          add_kept $layer [expr { $via_x + [$box xMin] }] [expr { $via_y + [$box yMin] }] \
            [expr { $via_x + [$box xMax] }] [expr { $via_y + [$box yMax] }]
        }
      }
    } else {
      set layer [[$shape getTechLayer] getName]
      if { $layer in $near_layers } {
        add_kept $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# Shapes of a master on the near layers and the rects of each signal pin,
# relative to its origin, for R0 and MX
proc cell_geometry { master } {
  global near_layers
  set height [$master getHeight]
  set shapes [dict create R0 {} MX {}]
  set pins [dict create R0 {} MX {}]
  set boxes {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set r0 {}
    set mx {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes $box
        lappend r0 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend mx [list [$box xMin] [expr { $height - [$box yMax] }] [$box xMax] [expr { $height - [$box yMin] }]]
      }
    }
    dict lappend pins R0 $r0
    dict lappend pins MX $mx
  }
  lappend boxes {*}[$master getObstructions]
  foreach box $boxes {
    set layer [$box getTechLayer]
    if { $layer eq "NULL" || [$layer getName] ni $near_layers } {
      continue
    }
    dict lappend shapes R0 [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend shapes MX [list [$layer getName] [$box xMin] [expr { $height - [$box yMax] }] \
      [$box xMax] [expr { $height - [$box yMin] }]]
  }
  return [list $shapes $pins]
}

proc pins_clear { x row_y orient width geometry } {
  global wire_rows m2_tracks m2_pitch m2_clearance m2_reach clearance
  if { ![dict exists $wire_rows $row_y] } {
    return 1
  }
  set wires {}
  foreach wire [dict get $wire_rows $row_y] {
    lassign $wire - wx1 - wx2
    if { $wx1 < $x + $width + $clearance && $wx2 > $x - $clearance } {
      lappend wires $wire
    }
  }
  lassign $geometry shapes pins

  # Kept metal clear of the cell's own
  foreach own [dict get $shapes $orient] {
    lassign $own layer x1 y1 x2 y2
    set x1 [expr { $x + $x1 - $clearance }]
    set x2 [expr { $x + $x2 + $clearance }]
    set y1 [expr { $row_y + $y1 - $clearance }]
    set y2 [expr { $row_y + $y2 + $clearance }]
    foreach wire $wires {
      lassign $wire wire_layer wx1 wy1 wx2 wy2
      if { $wire_layer eq $layer && $wx1 < $x2 && $wx2 > $x1 && $wy1 < $y2 && $wy2 > $y1 } {
        return 0
      }
    }
  }

  # Clear M2 tracks over each pin
  set choices {}
  foreach pin [dict get $pins $orient] {
    set open {}
    foreach rect $pin {
      lassign $rect x1 y1 x2 y2
      set x1 [expr { $x + $x1 }]
      set x2 [expr { $x + $x2 }]
      set y1 [expr { $row_y + $y1 }]
      set y2 [expr { $row_y + $y2 }]
      set window_left [expr { $x1 - $m2_reach }]
      set window_right [expr { $x2 + $m2_reach }]
      set near {}
      foreach wire $wires {
        lassign $wire layer wx1 wy1 wx2 wy2
        if { $layer eq "M2" && $wx1 < $window_right && $wx2 > $window_left } {
          lappend near $wire
        }
      }
      set index [expr { int(ceil(double($y1 - [lindex $m2_tracks 0]) / $m2_pitch)) }]
      for { set track [expr { [lindex $m2_tracks 0] + $index * $m2_pitch }] } { $track <= $y2 } { incr track $m2_pitch } {
        set clear 1
        foreach wire $near {
          lassign $wire - wx1 wy1 wx2 wy2
          set offset [expr { abs(($wy1 + $wy2) / 2 - $track) }]
          if { ($wy1 < $track + $m2_clearance && $wy2 > $track - $m2_clearance) ||
               ($offset <= $m2_pitch && (($wx1 > $window_left && $wx1 < $window_right) ||
                                         ($wx2 > $window_left && $wx2 < $window_right))) } {
            set clear 0
            break
          }
        }
        if { $clear } {
          lappend open $track
        }
      }
    }
    if { [llength $open] == 0 } {
      return 0
    }
    lappend choices [lsort -unique -integer $open]
  }

  # Each pin on a track of its own
  # Two pins that can only reach the same track leave the router a short, so
  # the pins with the fewest clear tracks choose first.
  set used {}
  foreach open [lsort -command { apply {{a b} { expr { [llength $a] - [llength $b] } }} } $choices] {
    set free [lmap track $open { expr { $track in $used ? [continue] : $track } }]
    if { [llength $free] == 0 } {
      return 0
    }
    lappend used [lindex $free 0]
  }
  return 1
}

# Nearest free place to a point for a master: its row segment, x and the
# distance from the point to the cell's centre
proc nearest_site { target_x target_y master geometry } {
  global rows row_height site_width distance_limit gaps
  set width [$master getWidth]
  set best {}
  dict for { segment row } $rows {
    lassign $row row origin - row_y
    set dy [expr { abs($row_y + $row_height / 2 - $target_y) }]
    if { $dy > $distance_limit || ($best ne {} && $dy >= [lindex $best 2]) } {
      continue
    }
    set orient [$row getOrient]
    if { ![dict exists $gaps $segment] } {
      dict set gaps $segment [free_gaps $segment]
    }
    foreach gap [dict get $gaps $segment] {
      lassign $gap start end
      set first [expr { ($start - $origin + $site_width - 1) / $site_width }]
      set last [expr { ($end - $width - $origin) / $site_width }]
      if { $last < $first } {
        continue
      }
      # Sites from the one nearest the point outwards
      set nearest [expr { round(double($target_x - $width / 2 - $origin) / $site_width) }]
      set nearest [expr { max($first, min($nearest, $last)) }]
      set left $nearest
      set right [expr { $nearest + 1 }]
      while { $left >= $first || $right <= $last } {
        set candidates {}
        if { $left >= $first } {
          lappend candidates $left
        }
        if { $right <= $last } {
          lappend candidates $right
        }
        set found 0
        foreach site $candidates {
          set x [expr { $origin + $site * $site_width }]
          set distance [expr { abs($x + $width / 2 - $target_x) + $dy }]
          if { $best ne {} && $distance >= [lindex $best 2] } {
            continue
          }
          if { [pins_clear $x $row_y $orient $width $geometry] } {
            set best [list $segment $x $distance]
            set found 1
          }
        }
        if { $found } {
          break
        }
        # Every site further out is further from the point
        set near_left [expr { $left >= $first ? abs($origin + $left * $site_width + $width / 2 - $target_x) + $dy : 1e18 }]
        set near_right [expr { $right <= $last ? abs($origin + $right * $site_width + $width / 2 - $target_x) + $dy : 1e18 }]
        if { $best ne {} && min($near_left, $near_right) >= [lindex $best 2] } {
          break
        }
        incr left -1
        incr right
      }
    }
  }
  return $best
}

# Centroid of the placed pins that share a net with a cell
# The clock, nets of more than WAY_CENTROID_MAX_PINS pins (resets, scan
# enable, wide selects) and pins of cells not yet placed do not count.
set centroid_max_pins $::env(WAY_CENTROID_MAX_PINS)
proc pin_centroid { inst } {
  global centroid_max_pins
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || $net eq $::patch_clock_net || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set others [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
    if { $others > $centroid_max_pins } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] eq $inst || ![[$other getInst] isPlaced] } {
        continue
      }
      lassign [$other getAvgXY] ok x y
      if { $ok } {
        set x_sum [expr { $x_sum + $x }]
        set y_sum [expr { $y_sum + $y }]
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x_sum [expr { $x_sum + ([$box xMin] + [$box xMax]) / 2 }]
      set y_sum [expr { $y_sum + ([$box yMin] + [$box yMax]) / 2 }]
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { round($x_sum / $count) }] [expr { round($y_sum / $count) }] $count]
}

# A new cell on the free site nearest a point, with the fill there taken out
set distance_limit [expr { round($::env(WAY_PLACE_DISTANCE_LIMIT) * $dbu) }]
set master_shapes [dict create]
set removed_fill {}
proc place_cell { inst target_x target_y } {
  global block dbu rows taken gaps fill_rows removed_fill master_shapes sites placements
  set master [$inst getMaster]
  if { ![dict exists $master_shapes [$master getName]] } {
    dict set master_shapes [$master getName] [cell_geometry $master]
  }
  set site [nearest_site $target_x $target_y $master [dict get $master_shapes [$master getName]]]
  if { $site eq {} } {
    utl::error FLW 1111 "No free site within $::env(WAY_PLACE_DISTANCE_LIMIT) um for [$inst getName]."
  }
  lassign $site segment x distance
  lassign [dict get $rows $segment] row - - row_y
  set width [$master getWidth]

  set fills {}
  foreach fill [expr { [dict exists $fill_rows $row_y] ? [dict get $fill_rows $row_y] : {} }] {
    lassign $fill name start end
    if { $start < $x + $width && $end > $x && [$block findInst $name] ne "NULL" } {
      lappend fills $name
    }
  }
  foreach name $fills {
    lappend removed_fill $name
    odb::dbInst_destroy [$block findInst $name]
  }

  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  dict lappend taken $row_y [list $x [expr { $x + $width }]]
  dict set gaps $segment [free_gaps $segment]
  dict set sites [$inst getName] [list $segment $row_y [list $x [expr { $x + $width }]]]
  dict lappend placements [$inst getName] {*}$fills
}

# The site of a new cell back to free; its fill stays out
proc unplace_cell { inst } {
  global taken gaps sites
  lassign [dict get $sites [$inst getName]] segment row_y interval
  set index [lsearch -exact [dict get $taken $row_y] $interval]
  dict set taken $row_y [lreplace [dict get $taken $row_y] $index $index]
  dict set gaps $segment [free_gaps $segment]
  $inst setPlacementStatus NONE
}

# Flops of the clock leaf
set leaf_x {}
set leaf_y {}
foreach iterm [$::patch_clock_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isOutputSignal] || $inst in $::patch_insts } {
    continue
  }
  set box [$inst getBBox]
  lappend leaf_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  lappend leaf_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
if { [llength $leaf_x] == 0 } {
  utl::error FLW 1112 "Clock leaf [$::patch_clock_net getName] has no flop of the start database."
}
set leaf_box [list [tcl::mathfunc::min {*}$leaf_x] [tcl::mathfunc::min {*}$leaf_y] \
  [tcl::mathfunc::max {*}$leaf_x] [tcl::mathfunc::max {*}$leaf_y]]
set leaf_centre [list [expr { round([tcl::mathop::+ {*}$leaf_x] / double([llength $leaf_x])) }] \
  [expr { round([tcl::mathop::+ {*}$leaf_y] / double([llength $leaf_y])) }]]

# Placement
# The new flops go first, each towards its data pins but inside the box of
# the leaf's flops, so the leaf's skew stays. Then the cell with the most
# placed neighbours goes next, so a chain of new gates grows from its ends.
# Cells placed early saw few of their neighbours, so every cell is then
# placed again twice, in the same order, towards its centroid with all the
# others in place.
set flops {}
set gates {}
foreach inst $::patch_insts {
  set clocked 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq $::patch_clock_net } {
      set clocked 1
    }
  }
  if { $clocked } {
    lappend flops $inst
  } else {
    lappend gates $inst
  }
}
set flops [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $flops]

proc flop_target { flop } {
  global leaf_box leaf_centre
  set centroid [pin_centroid $flop]
  if { $centroid eq {} } {
    return $leaf_centre
  }
  lassign $centroid x y
  lassign $leaf_box x_min y_min x_max y_max
  return [list [expr { max($x_min, min($x, $x_max)) }] [expr { max($y_min, min($y, $y_max)) }]]
}

set placements [dict create]
set sites [dict create]
set order $flops
foreach flop $flops {
  place_cell $flop {*}[flop_target $flop]
}
while { [llength $gates] } {
  set best {}
  foreach inst $gates {
    set centroid [pin_centroid $inst]
    if { $centroid eq {} } {
      continue
    }
    if { $best eq {} || [lindex $centroid 2] > [lindex $best 1 2] ||
         ([lindex $centroid 2] == [lindex $best 1 2] && [string compare [$inst getName] [[lindex $best 0] getName]] < 0) } {
      set best [list $inst $centroid]
    }
  }
  if { $best eq {} } {
    utl::error FLW 1113 "[llength $gates] new cells share no net with a placed cell: [lmap inst $gates { $inst getName }]."
  }
  lassign $best inst centroid
  place_cell $inst [lindex $centroid 0] [lindex $centroid 1]
  lappend order $inst
  set gates [lsearch -all -inline -not -exact $gates $inst]
}
for { set pass 0 } { $pass < 2 } { incr pass } {
  foreach inst $order {
    unplace_cell $inst
    if { $inst in $flops } {
      place_cell $inst {*}[flop_target $inst]
    } else {
      place_cell $inst {*}[lrange [pin_centroid $inst] 0 1]
    }
  }
}
utl::info FLW 1114 "Way disable: [llength $::patch_insts] cells placed, [llength $removed_fill] fill cells taken out."

# Timing set-up
# The start SDC is the flow's, with scan_en free. Hold and setup of the new
# logic are judged in the sign-off modes, each a mode of its own with a scene
# per corner. The first set_mode drops the start SDC, so it is read again
# under its own mode for the stage report and the final SDC.
set ::clock_tree_built 1
set_mode flow
read_sdc $::env(WAY_START_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $results/9_way_disable.sdc
foreach mode {func shift} {
  read_sdc -mode $mode $::env(PROJECT_DIR)/constraints/$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode flow
set judged_scenes {func_slow func_fast shift_slow shift_fast}

# Parasitics
# Old nets keep the start SPEF. Changed and new nets take the placement
# estimate: the estimate of every net is written, and the changed nets' part
# of it is read over the start SPEF.
proc spef_name { name } {
  return [string map {\\ {}} $name]
}

proc estimate_changed_nets { stage } {
  global reports changed
  set base $reports/way_disable_estimate
  estimate_parasitics -placement -spef_file $base.spef
  set files [glob $base*.spef]
  set source [lsearch -inline $files *_func_fast.spef]
  if { $source eq "" } {
    utl::error FLW 1115 "estimate_parasitics wrote no file for func_fast: $files."
  }
  set wanted [dict create]
  dict for { name net } $changed {
    dict set wanted [spef_name $name] 1
  }

  # Header and name map whole, then the changed nets' sections
  set in [open $source]
  set out [open $reports/${stage}_estimate.spef w]
  set names [dict create]
  set section header
  set keep 1
  set found 0
  while { [gets $in line] >= 0 } {
    if { [string match {\*D_NET *} $line] } {
      set section nets
      set index [lindex $line 1]
      set keep [expr { [dict exists $names $index] && [dict exists $wanted [dict get $names $index]] }]
      incr found $keep
    } elseif { $line eq "*NAME_MAP" } {
      set section map
    } elseif { $section eq "map" && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name] } {
      dict set names $index [spef_name $name]
    } elseif { $section eq "map" && [string match {\**} $line] } {
      set section ports
    }
    if { $keep || $section ne "nets" } {
      puts $out $line
    }
    if { $section eq "nets" && $line eq "*END" } {
      set keep 0
    }
  }
  close $in
  close $out
  file delete {*}$files
  if { $found != [dict size $wanted] } {
    utl::error FLW 1116 "The estimate has $found of the [dict size $wanted] changed nets."
  }
  read_spef $::env(WAY_START_SPEF)
  read_spef $reports/${stage}_estimate.spef
}

# Paths through the changed nets
# Every pin on a changed net counts, so paths that start at a new flop, end
# at one, pass a new gate or pass an old net whose loads changed are all
# taken. The clock leaf is judged apart.
proc changed_pins {} {
  global changed
  set pins {}
  dict for { name net } $changed {
    if { $net eq $::patch_clock_net } {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

proc worst_paths { pins scene side { slack_max "" } } {
  set args [list -through $pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -scenes $scene]
  if { $slack_max ne "" } {
    lappend args -slack_max $slack_max
  }
  return [find_timing_paths {*}$args]
}

# Worst setup and hold of the changed nets' paths and of the leaf's flops
proc timing_figures { stage } {
  global judged_scenes timing_rows leaf_pins
  set pins [changed_pins]
  foreach scene $judged_scenes {
    foreach side {max min} {
      set ends [worst_paths $pins $scene $side]
      set worst [expr { [llength $ends] ? [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]] : "" }]
      set leaf [find_timing_paths -through $leaf_pins -path_delay $side -group_path_count 1 -scenes $scene]
      set leaf_worst [expr { [llength $leaf] ? [tcl::mathfunc::min {*}[lmap end $leaf { get_property $end slack }]] : "" }]
      lappend timing_rows [list $stage $scene [expr { $side eq "max" ? "setup" : "hold" }] [llength $ends] $worst $leaf_worst]
    }
  }
}

set leaf_pins {}
foreach iterm [$::patch_clock_net getITerms] {
  set inst [$iterm getInst]
  if { ![$iterm isOutputSignal] && $inst ni $::patch_insts } {
    foreach pin [$inst getITerms] {
      if { [$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] eq "SIGNAL" && ![[$pin getNet] isSpecial] } {
        lappend leaf_pins [sta::db_to_sta_pin $pin]
      }
    }
  }
}

set timing_rows {}
estimate_changed_nets placed
timing_figures placed

# Hold repair
# A path that misses the hold margin at either corner of either mode gets a
# buffer in front of the last pin on it that loads a changed net, which
# delays that pin alone. A pin whose setup slack is under the guard gets
# none and is reported.
set hold_buffer [$db findMaster $::env(WAY_HOLD_BUFFER)]
if { $hold_buffer eq "NULL" } {
  utl::error FLW 1134 "No master $::env(WAY_HOLD_BUFFER) for hold buffers."
}
set hold_margin $::env(WAY_HOLD_MARGIN)
set setup_guard $::env(WAY_HOLD_SETUP_GUARD)
set hold_cells {}
set unrepaired [dict create]
for { set round 1 } { $round <= $::env(WAY_HOLD_ROUNDS) } { incr round } {
  set pins [changed_pins]
  set targets [dict create]
  foreach scene $judged_scenes {
    foreach end [worst_paths $pins $scene min $hold_margin] {
      set slack [get_property $end slack]
      set target {}
      foreach point [lreverse [get_property $end points]] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] ne "input" } {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if { $iterm ne "NULL" && [dict exists $changed [[$iterm getNet] getName]] } {
          set target $iterm
          break
        }
      }
      if { $target eq {} } {
        utl::error FLW 1117 "Hold path to [get_full_name [get_property $end endpoint]] has no load on a changed net."
      }
      set key "[[$target getInst] getName]/[[$target getMTerm] getName]"
      if { ![dict exists $targets $key] || $slack < [lindex [dict get $targets $key] 1] } {
        dict set targets $key [list $target $slack $scene [get_full_name [get_property $end endpoint]]]
      }
    }
  }
  if { [dict size $targets] == 0 } {
    break
  }
  set inserted 0
  foreach key [lsort [dict keys $targets]] {
    lassign [dict get $targets $key] target slack scene endpoint
    set pin [sta::db_to_sta_pin $target]
    set setup {}
    foreach setup_scene $judged_scenes {
      foreach end [find_timing_paths -through $pin -path_delay max -group_path_count 1 -scenes $setup_scene] {
        lappend setup [get_property $end slack]
      }
    }
    set setup [expr { [llength $setup] ? [tcl::mathfunc::min {*}$setup] : 1e30 }]
    if { $setup < $setup_guard } {
      dict set unrepaired $key [list $slack $scene $endpoint $setup]
      continue
    }

    set net [$target getNet]
    set index [expr { [llength $hold_cells] + 1 }]
    while { [$block findInst way_disable_hold_$index] ne "NULL" || [$block findNet way_disable_hold_net_$index] ne "NULL" } {
      incr index
    }
    set buffer [odb::dbInst_create $block $hold_buffer way_disable_hold_$index]
    set delayed [odb::dbNet_create $block way_disable_hold_net_$index]
    $target disconnect
    $target connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    set centroid [pin_centroid $buffer]
    place_cell $buffer [lindex $centroid 0] [lindex $centroid 1]
    dict set changed [$delayed getName] $delayed
    lappend ::patch_nets $delayed
    lappend hold_cells $buffer
    incr inserted
    utl::info FLW 1118 [format "Way disable: %s in front of %s, hold %.1f ps at %s to %s." \
      [$buffer getName] $key $slack $scene $endpoint]
  }
  if { $inserted == 0 } {
    break
  }
  estimate_changed_nets hold_$round
}
if { $round > $::env(WAY_HOLD_ROUNDS) } {
  utl::warn FLW 1119 "Hold repair stopped after $::env(WAY_HOLD_ROUNDS) rounds."
}
timing_figures repaired
set new_cells [concat $::patch_insts $hold_cells]
utl::info FLW 1120 "Way disable: [llength $hold_cells] hold buffers."
if { [dict size $unrepaired] } {
  utl::warn FLW 1135 "Way disable: [dict size $unrepaired] pins miss hold and have under $setup_guard ps of setup slack;\
    see way_disable_timing.rpt."
}

# Routing of the changed nets
# The router moves other nets' wires to make way, and dont_touch does not
# stop it. Every other routed net is therefore held as special wiring, a copy
# of its shapes, while its own wire is set aside and put back afterwards.
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]] } {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
utl::info FLW 1121 "Way disable: [expr { [llength $held] / 2 }] nets held, [dict size $changed] to route."

global_route
detailed_route -output_drc $reports/way_disable_drc.rpt -verbose 1

foreach { net wire } $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}

# The router's check of the whole layout with every wire back
set check $reports/way_disable_check.rpt
detailed_route -check_only -output_drc $check
if { ![file exists $check] || [file size $check] > 0 } {
  utl::error FLW 1122 "Routing violations with every wire back, see $check."
}
set faults [check_wiring]
if { $faults != 0 } {
  utl::error FLW 1123 "check_wiring found $faults faults after routing."
}

# Changed nets stay below the grid layers
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if { $wire eq "NULL" } {
    utl::error FLW 1124 "Changed net $name has no wire after routing."
  }
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [[$shape getVia] getTechVia]
      }
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if { $layer in {M8 M9} } {
      utl::error FLW 1125 "Changed net $name has wire on $layer."
    }
  }
}

# Fill and supplies
# The filler names its cells by row and site, so a new one can take the name
# of fill that was taken out at another size. New fill is renamed to keep
# every name of the start database meaning the same cell.
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] 1
}
filler_placement $::env(FILL_CELLS)
set new_fill 0
foreach inst [$block getInsts] {
  if { ![dict exists $standing [$inst getName]] } {
    $inst rename way_disable_fill_[incr new_fill]
  }
}
utl::info FLW 1126 "Way disable: $new_fill fill cells placed, [llength $removed_fill] taken out."
global_connect
check_placement

# Supplies of the new cells and grid layers as they were
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type) } {
      utl::error FLW 1132 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
    }
  }
}
set grid [grid_shapes $block]
if { $grid ne $start_grid } {
  set lost [llength [lmap shape $start_grid { expr { $shape in $grid ? [continue] : $shape } }]]
  utl::error FLW 1127 "The shapes on M8, M9, V7 or V8 changed: $lost of [llength $start_grid] are not as they were,\
    [llength $grid] now."
}

# No cell of the start database may have moved or changed
set moved 0
set missing 0
set removed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] } {
    if { [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
      utl::warn FLW 1128 "$name moved or changed."
      incr moved
    }
    dict unset start_cells $name
  }
}
dict for { name state } $start_cells {
  if { $name in $::patch_removed } {
    incr removed_cells
  } elseif { $name ni $removed_fill } {
    utl::warn FLW 1129 "$name is gone."
    incr missing
  }
}
if { $moved || $missing } {
  utl::error FLW 1130 "$moved cells moved and $missing removed apart from fill and the patch's own."
}

# New cells against their centroids
set report [open $reports/way_disable_cells.rpt w]
puts $report "cell\tmaster\tx_um\ty_um\torient\tcentroid_x_um\tcentroid_y_um\tcentroid_pins\tdistance_um\tleaf_distance_um\tfill_removed"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set centre_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set centroid [pin_centroid $inst]
  if { $centroid eq {} } {
    set centroid [list $centre_x $centre_y 0]
  }
  lassign $centroid centroid_x centroid_y count
  set distance [expr { (abs($centre_x - $centroid_x) + abs($centre_y - $centroid_y)) / double($dbu) }]
  set leaf_distance -
  if { $inst in $flops } {
    set leaf_distance [format %.2f [expr { (abs($centre_x - [lindex $leaf_centre 0]) + abs($centre_y - [lindex $leaf_centre 1])) / double($dbu) }]]
  }
  puts $report [format "%s\t%s\t%.3f\t%.3f\t%s\t%.3f\t%.3f\t%d\t%.2f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [$inst getOrient] \
    [expr { double($centroid_x) / $dbu }] [expr { double($centroid_y) / $dbu }] $count $distance $leaf_distance \
    [join [dict get $placements [$inst getName]] ,]]
}
close $report

set results_db $results/9_way_disable.odb
write_db $results_db
write_def $results/9_way_disable.def
set out [open $reports/changed_nets.txt w]
puts $out [join [lsort [dict keys $changed]] "\n"]
close $out

# Timing on the router's own extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/9_way_disable.spef
read_spef $results/9_way_disable.spef
timing_figures routed
foreach row $timing_rows {
  lassign $row stage scene check count worst
  if { $stage eq "routed" && $worst ne "" && $worst < 0 } {
    utl::warn FLW 1133 [format "Way disable: %s slack %.1f ps at %s on a path through the changed nets." $check $worst $scene]
  }
}

set report [open $reports/way_disable_timing.rpt w]
puts $report "# Paths through the changed nets and paths of the other flops of [$::patch_clock_net getName], worst slack (ps)"
puts $report "# placed and repaired: start SPEF with placement estimates on changed nets; routed: the router's extraction"
puts $report "stage\tscene\tcheck\tendpoints\tworst_ps\tleaf_worst_ps"
foreach row $timing_rows {
  lassign $row stage scene check count worst leaf
  puts $report [format "%s\t%s\t%s\t%d\t%s\t%s" $stage $scene $check $count \
    [expr { $worst eq "" ? "-" : [format %.1f $worst] }] [expr { $leaf eq "" ? "-" : [format %.1f $leaf] }]]
}
if { [dict size $unrepaired] } {
  puts $report "\n# Hold misses left under the setup guard of $setup_guard ps"
  puts $report "pin\thold_ps\tscene\tendpoint\tsetup_ps"
  dict for { key miss } $unrepaired {
    puts $report [join [list $key {*}$miss] "\t"]
  }
}
puts $report "\n# Whole block, worst slack (ps)"
foreach scene $judged_scenes {
  puts $report [format "%s\tsetup\t%.1f" $scene [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] max] 3]]
  puts $report [format "%s\thold\t%.1f" $scene [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] min] 3]]
}
set pins [changed_pins]
foreach scene {func_slow func_fast} {
  foreach side {max min} {
    puts $report "\n# Worst path of each path group through the changed nets, $scene, [expr { $side eq "max" ? "setup" : "hold" }]"
    with_output_to_variable text { report_checks -through $pins -path_delay $side -scenes $scene -fields {capacitance slew} -digits 1 }
    puts $report $text
  }
}
close $report

# Counts
set report [open $reports/way_disable_counts.rpt w]
puts $report "cells_added\t[llength $new_cells]"
puts $report "patch_cells\t[llength $::patch_insts]"
puts $report "hold_buffers\t[llength $hold_cells]"
puts $report "cells_removed\t$removed_cells"
puts $report "cells_moved\t$moved"
puts $report "nets_rerouted\t[dict size $changed]"
puts $report "fill_removed\t[llength $removed_fill]"
puts $report "fill_added\t$new_fill"
close $report
utl::info FLW 1131 "Way disable: [llength $new_cells] cells added, $removed_cells removed, [dict size $changed] nets rerouted."

set ::env(STAGE_REPORT) 9_way_disable
source $::env(PROJECT_DIR)/flow/scripts/stage_report.tcl
set ::env(CLOCK_REPORT_STAGE) 9_way_disable
source $::env(PROJECT_DIR)/flow/scripts/clock_report.tcl

# Layout views
set final $::env(FINAL_DIR)
file mkdir $final
file copy -force $results/9_way_disable.def $final/$top.def
write_verilog -remove_cells [find_physical_only_masters] $final/$top.v
write_verilog -include_pwr_gnd $final/$top.pg.v
file copy -force $results/9_way_disable.sdc $final/$top.sdc
foreach corner {slow fast} {
  file copy -force $results/9_way_disable.spef $final/$top.$corner.spef
}

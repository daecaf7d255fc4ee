# Port isolation on the routed 1.0 block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set slow_corner [sta::find_corner slow]
set max max

set data_buffer [$db findMaster $::env(ECO_DATA_BUFFER)]
set clock_buffer [$db findMaster $::env(ECO_CLOCK_BUFFER)]
set cap_limit [expr { $::env(ECO_PIN_CAP_LIMIT) * 1e-15 }]
set distance_limit [expr { round($::env(ECO_PIN_DISTANCE_LIMIT) * $dbu) }]
set isolated_clocks $::env(ECO_ISOLATED_CLOCKS)
set kept_clocks $::env(ECO_KEPT_CLOCKS)

# Ports by rule
# The clocks are named, since their trees are treated one by one. Every other
# input is judged by its pin net's capacitance at the slow corner, which is
# what the timing model lumps into the pin.
set ports {}
set report [open $::env(ECO_REPORTS)/port_rule.rpt w]
puts $report "port\tdirection\tpin_net_ff\tloads\taction"
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { [$net isSpecial] } {
    continue
  }
  set capacitance [[get_nets -of_objects [get_ports $name]] capacitance $slow_corner $max]
  set loads [llength [$net getITerms]]
  set action kept
  if { [$bterm getIoType] eq "INPUT" } {
    if { $name in $isolated_clocks } {
      set action clock
      lappend ports [list $bterm $clock_buffer]
    } elseif { $name in $kept_clocks } {
      set action "clock kept"
    } elseif { $loads == 0 } {
      set action unread
    } elseif { $capacitance > $cap_limit } {
      set action buffer
      lappend ports [list $bterm $data_buffer]
    }
  }
  puts $report [format "%s\t%s\t%.3f\t%d\t%s" $name [$bterm getIoType] [expr { $capacitance * 1e15 }] $loads $action]
}
close $report
utl::info FLW 1001 "Port isolation: [llength $ports] ports by the rule."

# Cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Sites that a new buffer may take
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
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] }]
set core_y [[$block getCoreArea] yMin]
set site_width [expr { [[[lindex [$block getRows] 0] getSite] getWidth] }]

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
# A new buffer must not stand where the wires of other nets shut its pins
# in, because those wires stay: no M1 or V1 shape may touch a pin, and at
# least one M2 track over each pin must be clear. The wires of the nets that
# the ECO reroutes do not count.
set isolated_nets [dict create]
foreach entry $ports {
  dict set isolated_nets [[[lindex $entry 0] getNet] getName] 1
}
set pin_layers [dict create M1 1 M2 1]
set wire_rows [dict create]
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" || [dict exists $isolated_nets [$net getName]] } {
    continue
  }
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [[$shape getVia] getTechVia]
      }
      if { $via eq "NULL" || [[$via getBottomLayer] getName] ne "M1" } {
        continue
      }
      set layer V1
    } else {
      set layer [[$shape getTechLayer] getName]
      if { ![dict exists $pin_layers $layer] } {
        continue
      }
    }
    set y_min [$shape yMin]
    set y_max [$shape yMax]
    set first [expr { ($y_min - $core_y) / $row_height }]
    set last [expr { ($y_max - 1 - $core_y) / $row_height }]
    for { set index $first } { $index <= $last } { incr index } {
      dict lappend wire_rows [expr { $core_y + $index * $row_height }] \
        [list $layer [$shape xMin] $y_min [$shape xMax] $y_max]
    }
  }
}

# Signal pin shapes of a master, relative to its origin, for R0 and MX
proc pin_shapes { master } {
  set shapes [dict create R0 {} MX {}]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set r0 {}
    set mx {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend r0 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend mx [list [$box xMin] [expr { $height - [$box yMax] }] [$box xMax] [expr { $height - [$box yMin] }]]
      }
    }
    dict lappend shapes R0 $r0
    dict lappend shapes MX $mx
  }
  return $shapes
}

set m2 [[ord::get_db_tech] findLayer M2]
set m2_tracks [[$block findTrackGrid $m2] getGridY]
set m2_pitch [expr { [lindex $m2_tracks 1] - [lindex $m2_tracks 0] }]
set m2_clearance [expr { [$m2 getWidth] / 2 + [$m2 getSpacing] }]

proc pins_clear { x row_y orient shapes } {
  global wire_rows m2_tracks m2_pitch m2_clearance
  if { ![dict exists $wire_rows $row_y] } {
    return 1
  }
  set wires [dict get $wire_rows $row_y]
  foreach pin [dict get $shapes $orient] {
    set open 0
    foreach rect $pin {
      lassign $rect x1 y1 x2 y2
      set x1 [expr { $x + $x1 }]
      set x2 [expr { $x + $x2 }]
      set y1 [expr { $row_y + $y1 }]
      set y2 [expr { $row_y + $y2 }]
      set blocked {}
      foreach wire $wires {
        lassign $wire layer wx1 wy1 wx2 wy2
        if { $layer eq "M2" } {
          if { $wx1 < $x2 + $m2_clearance && $wx2 > $x1 - $m2_clearance } {
            lappend blocked [list $wy1 $wy2]
          }
        } elseif { $wx1 < $x2 && $wx2 > $x1 && $wy1 < $y2 && $wy2 > $y1 } {
          return 0
        }
      }
      set index [expr { int(ceil(double($y1 - [lindex $m2_tracks 0]) / $m2_pitch)) }]
      while { !$open } {
        set track [expr { [lindex $m2_tracks 0] + $index * $m2_pitch }]
        if { $track > $y2 } {
          break
        }
        set open 1
        foreach span $blocked {
          lassign $span wy1 wy2
          if { $wy1 < $track + $m2_clearance && $wy2 > $track - $m2_clearance } {
            set open 0
            break
          }
        }
        incr index
      }
    }
    if { !$open } {
      return 0
    }
  }
  return 1
}

# Nearest free place to a pin for a master: its row segment, x and the
# distance from the pin to the cell's centre
proc nearest_site { pin_x pin_y master shapes } {
  global rows row_height site_width distance_limit gaps
  set width [$master getWidth]
  set best {}
  dict for { segment row } $rows {
    lassign $row row origin - row_y
    set dy [expr { abs($row_y + $row_height / 2 - $pin_y) }]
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
      # Sites from the one nearest the pin outwards
      set nearest [expr { round(double($pin_x - $width / 2 - $origin) / $site_width) }]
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
          set distance [expr { abs($x + $width / 2 - $pin_x) + $dy }]
          if { $best ne {} && $distance >= [lindex $best 2] } {
            continue
          }
          if { [pins_clear $x $row_y $orient $shapes] } {
            set best [list $segment $x $distance]
            set found 1
          }
        }
        if { $found } {
          break
        }
        # Every site further out is further from the pin
        set near_left [expr { $left >= $first ? abs($origin + $left * $site_width + $width / 2 - $pin_x) + $dy : 1e18 }]
        set near_right [expr { $right <= $last ? abs($origin + $right * $site_width + $width / 2 - $pin_x) + $dy : 1e18 }]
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

# Buffers
# The port keeps its net, which now ends at the buffer's input. The buffer
# drives a new net that takes over every load, and the clock's non-default
# rule where the old net had one.

set master_shapes [dict create]
set added {}
set removed_fill {}
set changed_nets {}
set report [open $::env(ECO_REPORTS)/port_buffers.rpt w]
puts $report "port\tbuffer\tcell\tx_um\ty_um\tpin_distance_um\tfill_removed"
foreach entry $ports {
  lassign $entry bterm master
  set port [$bterm getName]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  set width [$master getWidth]
  if { ![dict exists $master_shapes [$master getName]] } {
    dict set master_shapes [$master getName] [pin_shapes $master]
  }
  set site [nearest_site $pin_x $pin_y $master [dict get $master_shapes [$master getName]]]
  if { $site eq {} || [lindex $site 2] > $distance_limit } {
    utl::error FLW 1002 "No free site within $::env(ECO_PIN_DISTANCE_LIMIT) um of port $port."
  }
  lassign $site segment x distance
  lassign [dict get $rows $segment] row - - row_y

  # Fill under the new cell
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

  regsub -all {[][]} $port _ base
  set base [string trimright $base _]
  set buffer [odb::dbInst_create $block $master port_buffer_$base]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $row_y
  $buffer setPlacementStatus PLACED
  dict lappend taken $row_y [list $x [expr { $x + $width }]]
  dict set gaps $segment [free_gaps $segment]

  set load_net [odb::dbNet_create $block ${base}_isolated]
  $load_net setSigType [$net getSigType]
  if { [$net getNonDefaultRule] ne "NULL" } {
    $load_net setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $load_net
  }
  foreach mterm [$master getMTerms] {
    set signal [$mterm getSigType]
    if { $signal ne "SIGNAL" && $signal ne "CLOCK" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      [$buffer findITerm [$mterm getName]] connect $net
    } else {
      [$buffer findITerm [$mterm getName]] connect $load_net
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend changed_nets [$net getName] [$load_net getName]
  lappend added [$buffer getName]
  puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s" $port [$buffer getName] [$master getName] \
    [expr { double($x) / $dbu }] [expr { double($row_y) / $dbu }] [expr { double($distance) / $dbu }] \
    [join $fills ,]]
}
close $report
utl::info FLW 1003 "Port isolation: [llength $added] buffers, [llength $removed_fill] fill cells taken out."

# Routing of the changed nets
# The router moves other nets' wires to make way, and dont_touch does not
# stop it. Every other routed net is therefore held as special wiring, a copy
# of its shapes, while its own wire is set aside and put back afterwards.
set changed [dict create]
foreach name $changed_nets {
  dict set changed $name 1
}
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
utl::info FLW 1008 "Port isolation: [expr { [llength $held] / 2 }] nets held."

global_route
detailed_route -output_drc $::env(ECO_REPORTS)/port_isolation_drc.rpt -verbose 1

foreach { net wire } $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}
# The router's check of the whole layout with every wire back
set check $::env(ECO_REPORTS)/port_isolation_check.rpt
detailed_route -check_only -output_drc $check
if { [file size $check] > 0 } {
  utl::error FLW 1009 "Routing violations with every wire back, see $check."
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
    $inst rename port_fill_[incr new_fill]
  }
}
utl::info FLW 1007 "Port isolation: $new_fill fill cells placed around the buffers."
global_connect
check_placement

# No cell of the start database may have moved or changed
set moved 0
set missing 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    if { [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
      utl::warn FLW 1004 "$name moved or changed."
      incr moved
    }
    dict unset before $name
  }
}
dict for { name state } $before {
  if { $name ni $removed_fill } {
    utl::warn FLW 1005 "$name is gone."
    incr missing
  }
}
if { $moved || $missing } {
  utl::error FLW 1006 "$moved cells moved and $missing removed apart from fill."
}

set results $::env(RESULTS_DIR)
write_db $results/8_ports.odb
write_def $results/8_ports.def
set out [open $::env(ECO_REPORTS)/changed_nets.txt w]
puts $out [join [lsort $changed_nets] "\n"]
close $out

# Reports on the router's own extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/8_ports.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/8_ports.spef
}
# Pin nets after the ECO
set report [open $::env(ECO_REPORTS)/port_pins.rpt w]
puts $report "port\tpin_net_ff\tbuffer"
foreach entry $ports {
  set bterm [lindex $entry 0]
  set name [$bterm getName]
  set capacitance [[get_nets -of_objects [get_ports $name]] capacitance $slow_corner $max]
  puts $report [format "%s\t%.3f\t%s" $name [expr { $capacitance * 1e15 }] [[lindex $entry 1] getName]]
}
close $report

set ::env(STAGE_REPORT) 8_ports
source $::env(PROJECT_DIR)/flow/scripts/stage_report.tcl
set ::env(CLOCK_REPORT_STAGE) 8_ports
source $::env(PROJECT_DIR)/flow/scripts/clock_report.tcl

# Layout views
set final $::env(FINAL_DIR)
set top $::env(DESIGN_NAME)
file mkdir $final
file copy -force $results/8_ports.def $final/$top.def
write_verilog -remove_cells [find_physical_only_masters] $final/$top.v
write_verilog -include_pwr_gnd $final/$top.pg.v
write_sdc -no_timestamp $final/$top.sdc
foreach corner {slow fast} {
  file copy -force $results/8_ports.spef $final/$top.$corner.spef
}

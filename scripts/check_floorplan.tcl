# Floorplan and scan targets, held on a stage DEF and the flow settings

source [file join $::env(PROJECT_DIR) flow scripts banks.tcl]

set passed 0
set failed 0
proc verdict { name ok detail } {
  if { $ok } {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

foreach name {CHECK_DEF TECH_LEF SC_LEF DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER
              BANK_CHANNEL BANK_HALO BANK_GAP M7_RESERVED_TRACKS M7_RESERVED_PERIOD SCAN_DOMAINS
              SCAN_ASYNC_INPUTS IO_PLACER_H IO_PLACER_V UTILISATION_RANGE PROJECT_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 960 "Setting $name is missing."
  }
}
if { ![file readable $::env(CHECK_DEF)] } {
  utl::error FLW 961 "Cannot read $::env(CHECK_DEF)."
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Routing layers
verdict layers [expr { $::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) in {M1 M2} }] \
  "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), M7 at the top"

# Outline
lassign $::env(DIE_AREA) x0 y0 x1 y1
set width [um [$die dx]]
set height [um [$die dy]]
verdict die [expr { abs($width - ($x1 - $x0)) < 0.001 && abs($height - ($y1 - $y0)) < 0.001
                    && abs($width / $height - 1.5) < 0.005 }] \
  [format "%.2f x %.2f um, ratio %.3f, long edges north and south" $width $height [expr { $width / $height }]]
lassign $::env(CORE_AREA) x0 y0 x1 y1
set inside 1
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [um [$box xMin]] < $x0 - 0.001 || [um [$box xMax]] > $x1 + 0.001
       || [um [$box yMin]] < $y0 - 0.001 || [um [$box yMax]] > $y1 + 0.001 } {
    set inside 0
  }
}
verdict core $inside "rows inside $::env(CORE_AREA)"

# Utilisation: cells, taps and macros over the core, without fill and decap
set area 0.0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # ASAP7 classes its decaps as spacers, like its fillers
  if { [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] } {
    incr left_out
    continue
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
}
set utilisation [expr { 100.0 * $area / (double([$core dx]) * [$core dy]) }]
lassign $::env(UTILISATION_RANGE) low high
verdict utilisation [expr { $utilisation >= $low && $utilisation <= $high }] \
  [format "%.1f%%, expected %s%% to %s%%%s" $utilisation $low $high \
    [expr { $left_out ? ", $left_out fill and decap cells left out" : "" }]]

# SRAMs: orientation, order, channels and grids
set data [data_banks]
set tags [tag_banks]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set step [ord::microns_to_dbu 2.16]
set channel [ord::microns_to_dbu $::env(BANK_CHANNEL)]
set back_gap [ord::microns_to_dbu $::env(BANK_GAP)]
set problems {}
set previous_east -1
for { set segment 0 } { $segment < 4 } { incr segment } {
  set west [dict get $data $segment,0]
  set east [dict get $data $segment,1]
  if { [$west getOrient] ne "MY" || [$east getOrient] ne "R0" } {
    lappend problems "pair $segment is [$west getOrient]/[$east getOrient], not MY/R0"
  }
  set gap [expr { [[$east getBBox] xMin] - [[$west getBBox] xMax] }]
  if { abs($gap - $channel) > $site } {
    lappend problems [format "channel %d is %.2f um" $segment [um $gap]]
  }
  if { $previous_east >= 0 && abs([[$west getBBox] xMin] - $previous_east - $back_gap) > $site } {
    lappend problems [format "pair %d stands %.3f um from pair %d, not %s um" $segment \
      [um [expr { [[$west getBBox] xMin] - $previous_east }]] [expr { $segment - 1 }] $::env(BANK_GAP)]
  }
  set previous_east [[[dict get $data $segment,1] getBBox] xMax]
}
if { [$core xMax] - $previous_east > $site } {
  lappend problems "pair 3 is not at the east edge of the core"
}
set row_y [[[dict get $data 0,0] getBBox] yMin]
set row_top [[[dict get $data 0,0] getBBox] yMax]
dict for { key inst } $data {
  if { [[$inst getBBox] yMin] != $row_y } {
    lappend problems "data bank $key is off the data row"
  }
}
set centre_offset [expr { abs(($row_y - [$core yMin]) - ([$core yMax] - $row_top)) }]
if { $centre_offset > 2 * $step } {
  lappend problems [format "data row is %.2f um off the middle" [um $centre_offset]]
}
set pair_west [[[dict get $data 0,0] getBBox] xMin]
set previous_y -1
for { set way 0 } { $way < 4 } { incr way } {
  set inst [dict get $tags $way]
  if { [$inst getOrient] ne "R0" } {
    lappend problems "tag bank $way is [$inst getOrient], not R0"
  }
  if { abs($pair_west - [[$inst getBBox] xMax] - $back_gap) > $site } {
    lappend problems [format "tag bank %d stands %.3f um from pair 0, not %s um" $way \
      [um [expr { $pair_west - [[$inst getBBox] xMax] }]] $::env(BANK_GAP)]
  }
  if { [[$inst getBBox] yMin] <= $previous_y } {
    lappend problems "tag bank $way is not north of way [expr { $way - 1 }]"
  }
  set previous_y [[$inst getBBox] yMin]
}
foreach inst [concat [dict values $data] [dict values $tags]] {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "[plain_name $inst] is [$inst getPlacementStatus]"
  }
  if { ([$box xMin] - [$core xMin]) % $site != 0 || [$box yMin] % $step != 0 } {
    lappend problems "[plain_name $inst] is off the site or 2.16 um grid"
  }
  if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
       || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
    lappend problems "[plain_name $inst] is outside the core"
  }
}
verdict macros [expr { [llength $problems] == 0 }] \
  [expr { [llength $problems] ? [join $problems "; "] : "4 facing pairs MY/R0 east of a tag column, on grid" }]

# Keep-outs: a hard blockage over each SRAM and its halo, with no row or
# cell inside it
set halo [ord::microns_to_dbu $::env(BANK_HALO)]
set problems {}
set keepouts {}
foreach inst [concat [dict values $data] [dict values $tags]] {
  set box [$inst getBBox]
  set keepout [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { ![$blockage isSoft] && [$area xMin] <= [lindex $keepout 0] && [$area yMin] <= [lindex $keepout 1]
         && [$area xMax] >= [lindex $keepout 2] && [$area yMax] >= [lindex $keepout 3] } {
      set covered 1
    }
  }
  if { !$covered } {
    lappend problems "no hard blockage over [plain_name $inst] and its halo"
  }
  lappend keepouts $keepout
}
proc overlaps { box keepout } {
  lassign $keepout x0 y0 x1 y1
  return [expr { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 }]
}
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if { [overlaps [$row getBBox] $keepout] } {
      lappend problems "row [$row getName] enters a halo"
      break
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  foreach keepout $keepouts {
    if { [overlaps [$inst getBBox] $keepout] } {
      incr intruders
      break
    }
  }
}
if { $intruders } {
  lappend problems "$intruders cells inside SRAM halos"
}
verdict keepouts [expr { [llength $problems] == 0 }] \
  [expr { [llength $problems] ? [join [lrange $problems 0 4] "; "] : "hard blockage, no row and no cell within $::env(BANK_HALO) um of any SRAM" }]

# Pins: sides, data segments, control at the west end, layers
proc side_of { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if { [$box yMin] == [$die yMin] } { return bottom }
  if { [$box yMax] == [$die yMax] } { return top }
  if { [$box xMin] == [$die xMin] } { return left }
  if { [$box xMax] == [$die xMax] } { return right }
  return inside
}
set spans {}
for { set segment 0 } { $segment < 4 } { incr segment } {
  lappend spans [lmap value [pair_span $data $segment] { ord::microns_to_dbu $value }]
}
set problems {}
set counts [dict create bottom 0 top 0 left 0 right 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] ne "M9" } {
          lappend problems "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if { [llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE" } {
    lappend problems "$name is not placed"
    continue
  }
  switch -regexp -- $name {
    {^dev_} { set want bottom }
    {^host_} { set want top }
    {^(sd_|csr_|core_clk|core_rst_n|reg_clk|reg_rst_n)} { set want left }
    {^scan_} { set want right }
    default { set want unknown }
  }
  set side [side_of $bterm]
  if { $side ne $want } {
    lappend problems "$name on $side, not $want"
    continue
  }
  dict incr counts $side
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set want_layer [expr { $side in {bottom top} ? $::env(IO_PLACER_V) : $::env(IO_PLACER_H) }]
  if { $layer ne $want_layer } {
    lappend problems "$name on $layer, not $want_layer"
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [regexp {^(dev_req_data|dev_rsp_data|host_req_data|host_rsp_data|dev_req_mask)\[(\d+)\]$} $name -> bus bit] } {
    set segment [expr { $bus eq "dev_req_mask" ? $bit / 16 : $bit / 128 }]
    lassign [lindex $spans $segment] west east
    if { $x < $west || $x > $east } {
      lappend problems "$name is not under data pair $segment"
    }
  } elseif { $side in {bottom top} && $x > [lindex $spans 0 0] } {
    lappend problems "$name is east of pair 0"
  }
}
verdict pins [expr { [llength $problems] == 0 }] \
  [expr { [llength $problems] ? "[llength $problems] misses: [join [lrange $problems 0 4] {; }]" :
    "south [dict get $counts bottom], north [dict get $counts top], west [dict get $counts left], east [dict get $counts right]" }]

# M7 reservation: regular stripes over a third of the tracks, with no grid
# shape inside them, and on a routed DEF no signal wire or via either. The
# DEF keeps the stripes only until the final stage, so on a routed one they
# are drawn from the settings as macro_place.tcl draws them.
set m7 [$tech findLayer M7]
set track_grid [$block findTrackGrid $m7]
set track_x [expr { $track_grid == "NULL" ? {} : [$track_grid getGridX] }]
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
set stripes {}
if { $routed } {
  set wire_width [$m7 getWidth]
  set reserve $::env(M7_RESERVED_TRACKS)
  set period $::env(M7_RESERVED_PERIOD)
  for { set first 0 } { $first + $reserve <= [llength $track_x] } { incr first $period } {
    lappend stripes [list [expr { [lindex $track_x $first] - $wire_width / 2 }] \
      [expr { [lindex $track_x [expr { $first + $reserve - 1 }]] + $wire_width / 2 }]]
  }
} else {
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax] } {
      lappend stripes [list [$box xMin] [$box xMax]]
    }
  }
}
set stripes [lsort -integer -index 0 $stripes]
set stripe_lefts [lmap stripe $stripes { lindex $stripe 0 }]
set reserved 0
foreach x $track_x {
  foreach stripe $stripes {
    if { $x > [lindex $stripe 0] && $x < [lindex $stripe 1] } {
      incr reserved
      break
    }
  }
}
set share [expr { [llength $track_x] ? 100.0 * $reserved / [llength $track_x] : 0 }]
set periods [lsort -unique [lmap a [lrange $stripes 0 end-1] b [lrange $stripes 1 end] {
  expr { [lindex $b 0] - [lindex $a 0] } }]]
set widths [lsort -unique [lmap stripe $stripes { expr { [lindex $stripe 1] - [lindex $stripe 0] } }]]

# Stripes are sorted and apart, so the last one starting left of x1 is the
# only one to test against the span x0 to x1
proc in_stripe { x0 x1 } {
  set index [lsearch -sorted -integer -bisect $::stripe_lefts [expr { $x1 - 1 }]]
  return [expr { $index >= 0 && [lindex $::stripes $index 1] > $x0 }]
}

# M7 spans of a via, from its lower-left corner
set via_spans [dict create]
proc via_m7_spans { via } {
  if { ![dict exists $::via_spans $via] } {
    set origin [[$via getBBox] xMin]
    set spans {}
    foreach box [$via getBoxes] {
      if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] eq "M7" } {
        lappend spans [list [expr { [$box xMin] - $origin }] [expr { [$box xMax] - $origin }]]
      }
    }
    dict set ::via_spans $via $spans
  }
  return [dict get $::via_spans $via]
}

# A via's M7 parts, or a wire on M7, inside a stripe
proc enters_stripe { shape via } {
  if { $via eq "" } {
    return [expr { [[$shape getTechLayer] getName] eq "M7" && [in_stripe [$shape xMin] [$shape xMax]] }]
  }
  foreach span [via_m7_spans $via] {
    if { [in_stripe [expr { [$shape xMin] + [lindex $span 0] }] [expr { [$shape xMin] + [lindex $span 1] }]] } {
      return 1
    }
  }
  return 0
}

set clashes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set via ""
      if { [$shape isVia] } {
        set via [expr { [$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getBlockVia] }]
      }
      if { [enters_stripe $shape $via] } {
        incr clashes
      }
    }
  }
}

# Signal and clock wires, one path shape at a time
set on_m7 0
set intruders {}
if { $routed } {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        set via ""
        if { [$shape isVia] } {
          set via [expr { [$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia] }]
          if { [llength [via_m7_spans $via]] == 0 } {
            continue
          }
        } elseif { [[$shape getTechLayer] getName] ne "M7" } {
          continue
        }
        incr on_m7
        if { [enters_stripe $shape $via] } {
          lappend intruders [format "%s at x %.3f um" [$net getName] [um [expr { ([$shape xMin] + [$shape xMax]) / 2 }]]]
        }
      }
    }
  }
}

set regular [expr { $share >= 33.3 && $share <= 36.0 && [llength $periods] == 1 && [llength $widths] == 1 }]
if { $routed } {
  verdict m7_reservation [expr { $regular && $clashes == 0 && [llength $intruders] == 0 }] \
    [format "%d of %d tracks (%.1f%%) in %d stripes from the settings, %d of %d M7 signal wires and vias inside%s, %d grid shapes inside" \
      $reserved [llength $track_x] $share [llength $stripes] [llength $intruders] $on_m7 \
      [expr { [llength $intruders] ? " ([join [lrange $intruders 0 4] {; }])" : "" }] $clashes]
} else {
  verdict m7_reservation [expr { $regular && $clashes == 0 }] \
    [format "%d of %d tracks (%.1f%%) in %d stripes, %d period(s), %d grid shapes inside" \
      $reserved [llength $track_x] $share [llength $stripes] [llength $periods] $clashes]
}

# Scan: 17 chains from scan_in to scan_out, each in one clock domain
proc is_flop { inst } {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}
proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}
proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return ""
}

# Clock source of a flop, back through repeaters and clock gates
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    if { [string match "*dbBTerm*" $driver] } {
      return [$driver getName]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match "ICG*" $master] } {
      set net [[$source findITerm CLK] getNet]
    } elseif { [is_repeater $source] } {
      set net [input_net $source]
    } else {
      return ""
    }
  }
  return ""
}

# Scan loads of a net, through repeaters: SI pins and scan_out ports
proc scan_loads { net } {
  set loads {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_flop $inst] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend loads $iterm
      } elseif { [is_repeater $inst] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if { [string match "scan_out*" [$bterm getName]] } {
        lappend loads $bterm
      }
    }
  }
  return $loads
}

set domain [dict create]
set flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  if { [is_flop $inst] } {
    incr flops
    if { ![string match "SDF*" [[$inst getMaster] getName]] } {
      incr plain_flops
    }
    dict set domain [$inst getName] [clock_port $inst]
  }
}

set problems {}
set chained [dict create]
set lengths {}
set last_flops {}
set index 0
foreach { clock count } $::env(SCAN_DOMAINS) {
  for { set chain 0 } { $chain < $count } { incr chain; incr index } {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" || [$scan_in getNet] == "NULL" } {
      lappend problems "chain $index has no ports"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    while 1 {
      set loads [scan_loads $net]
      if { [llength $loads] != 1 } {
        lappend problems "chain $index forks or stops after $length flops ([llength $loads] loads: [lmap l [lrange $loads 0 3] { expr { [string match "*dbBTerm*" $l] ? [$l getName] : "[[$l getInst] getName]/[[$l getMTerm] getName]" } }])"
        break
      }
      set load [lindex $loads 0]
      if { [string match "*dbBTerm*" $load] } {
        if { [$load getName] ne "scan_out\[$index\]" } {
          lappend problems "chain $index ends on [$load getName]"
        }
        break
      }
      set inst [$load getInst]
      if { [dict exists $chained [$inst getName]] } {
        lappend problems "chain $index meets [$inst getName] twice"
        break
      }
      dict set chained [$inst getName] $index
      if { [dict get $domain [$inst getName]] ne $clock } {
        lappend problems "chain $index on $clock holds [$inst getName] of [dict get $domain [$inst getName]]"
      }
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
      if { $net == "NULL" } {
        lappend problems "chain $index stops at [$inst getName]"
        break
      }
    }
    lappend lengths $length
    lappend last_flops $last
  }
}
if { $plain_flops } {
  lappend problems "$plain_flops flops without scan"
}
if { [dict size $chained] != $flops } {
  lappend problems "[expr { $flops - [dict size $chained] }] of $flops flops in no chain"
}

# A chain end must not be a first stage, which captures from another clock or
# an asynchronous input
foreach last $last_flops {
  if { $last eq "" } {
    continue
  }
  set net [[$last findITerm D] getNet]
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      break
    }
    if { [string match "*dbBTerm*" $driver] } {
      if { [$driver getName] in $::env(SCAN_ASYNC_INPUTS) } {
        lappend problems "a chain ends on [$last getName], behind [$driver getName]"
      }
      break
    }
    set source [$driver getInst]
    if { [is_flop $source] } {
      if { [dict get $domain [$source getName]] ne [dict get $domain [$last getName]] } {
        lappend problems "a chain ends on [$last getName], a capture from another clock"
      }
      break
    }
    if { ![is_repeater $source] } {
      break
    }
    set net [input_net $source]
  }
}

# scan_en reaches every SE pin through repeaters only
set enables 0
set repeaters 0
set nets [list [[$block findBTerm scan_en] getNet]]
while { [llength $nets] } {
  set nets [lassign $nets current]
  foreach iterm [$current getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_repeater $inst] } {
      incr repeaters
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend nets [$out getNet]
        }
      }
    } elseif { [[$iterm getMTerm] getName] eq "SE" } {
      incr enables
    } else {
      lappend problems "scan_en drives [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set gates 0
foreach inst [$block getInsts] {
  if { [string match "ICG*" [[$inst getMaster] getName]] } {
    incr gates
  }
}
if { $enables != $flops + $gates } {
  lappend problems "scan_en reaches $enables SE pins of [expr { $flops + $gates }]"
}
verdict scan [expr { [llength $problems] == 0 }] \
  [expr { [llength $problems] ? "[llength $problems] misses: [join [lrange $problems 0 4] {; }]" :
    "[llength $lengths] chains of [join $lengths /] flops, $flops flops, $enables SE pins on scan_en through $repeaters repeaters" }]

# Macro clock drivers
# Only on layouts whose SRAMs have clock gates (CHECK_MACRO_CLOCK_DRIVERS).
# Each SRAM clock pin must be the one load of a gate's GCLK net, and the gate
# must be clocked from core_clk.
if { [info exists ::env(CHECK_MACRO_CLOCK_DRIVERS)] && $::env(CHECK_MACRO_CLOCK_DRIVERS) eq "1" } {
  set problems {}
  set cells {}
  set srams [concat [dict values $data] [dict values $tags]]
  foreach inst $srams {
    set net [[$inst findITerm clk] getNet]
    set driver [expr { $net == "NULL" ? "" : [driver_of $net] }]
    if { $driver eq "" || [string match "*dbBTerm*" $driver] } {
      lappend problems "[plain_name $inst] has no driving cell"
      continue
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if { ![string match "ICG*" $master] || [[$driver getMTerm] getName] ne "GCLK" } {
      lappend problems "[plain_name $inst] driven by [string map {\\ {}} [$gate getName]] ($master)"
    } elseif { $loads != 1 } {
      lappend problems "[plain_name $inst] shares its gate's net with [expr { $loads - 1 }] other loads"
    } elseif { [clock_port $gate] ne "core_clk" } {
      lappend problems "[plain_name $inst] has a gate not clocked from core_clk"
    } else {
      dict incr cells $master
    }
  }
  verdict macro_clock_drivers [expr { [llength $problems] == 0 }] \
    [expr { [llength $problems] ? "[llength $problems] of [llength $srams] SRAM clock pins not on a gate of their own: [join [lrange $problems 0 4] {; }]" :
      "[llength $srams] SRAM clock pins, each the one load of its gate ([join [lmap {cell count} $cells { string cat $count " " $cell }] {, }]), gates on core_clk" }]
}

puts "$passed passed, $failed failed"
if { $failed } {
  exit 1
}

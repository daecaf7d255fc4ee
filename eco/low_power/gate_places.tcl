# Clock gates that input ports enable, moved to where the tree puts them
#
# The tree builder moves each register clock gate into the registers that it
# clocks, and drives its subtree from there. In the 1.3.2 tree the
# fill-buffer and device-port entry gates went 80 to 125 um from where
# placement had left them beside their enable logic, and the repair after
# the tree had to buffer the longer enable nets. Here each gate that an
# input port enables goes to the centre of its registers ahead of placement
# repair, so that the repair sees its enable net about as the tree will
# leave it. Such a gate must carry the placement latency that the
# constraints give it (constraints/flow_low_power.sdc), which shows as an
# ideal arrival below zero; a gate without one stops the step.

set block [ord::get_db_block]

# Input ports in the combinational fan-in of a pin, found in the database:
# the search stops at cells that have a clock pin (registers, gates, SRAMs).
proc input_ports_behind { iterm } {
  set ports {}
  set seen [dict create]
  set nets [list [$iterm getNet]]
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        lappend ports [$bterm getName]
      }
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set cell [$driver getInst]
      if { [[$cell getMaster] findMTerm CLK] != "NULL" || [[$cell getMaster] findMTerm clk] != "NULL" } {
        continue
      }
      foreach input [$cell getITerms] {
        if { [$input isInputSignal] } {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $ports]
}

set moved {}
set unmodelled {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $::env(CLOCK_GATE_CELLS) } {
    continue
  }
  set gclk [$inst findITerm GCLK]
  if { $gclk == "NULL" || [$gclk getNet] == "NULL" } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set inputs [input_ports_behind [$inst findITerm ENA]]
  if { [llength $inputs] == 0 } {
    continue
  }
  with_output_to_variable text { report_arrival -scene slow [get_pins $name/CLK] }
  if { ![regexp {\(core_clk \^\) r (\S+):} $text -> arrival] || $arrival >= 0 } {
    lappend unmodelled $name
    continue
  }

  # Centre of the registers behind the gate
  set x 0
  set y 0
  set count 0
  foreach iterm [[$gclk getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
    incr count
  }
  if { $count == 0 } {
    continue
  }
  set box [$inst getBBox]
  set from_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set from_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set to_x [expr { round($x / $count) }]
  set to_y [expr { round($y / $count) }]
  $inst setLocation [expr { $to_x - [$box dx] / 2 }] [expr { $to_y - [$box dy] / 2 }]
  $inst setPlacementStatus PLACED
  lappend moved [format "%s %.1f um (%s, %d registers)" $name \
    [ord::dbu_to_microns [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]] [join $inputs " "] $count]
}
if { [llength $unmodelled] } {
  utl::error FLW 1332 "[llength $unmodelled] clock gates enabled from input ports have no placement latency, first [lindex $unmodelled 0]."
}
foreach line $moved {
  utl::info FLW 1333 "Clock gate moved to its registers: $line"
}
utl::info FLW 1334 "[llength $moved] clock gates enabled from input ports moved to their registers."

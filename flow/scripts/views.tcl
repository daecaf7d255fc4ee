# Hand-off views of the ECO result: the LEF abstract, or the Liberty model of one corner

set top $::env(DESIGN_NAME)
set final $::env(FINAL_DIR)
set view $::env(VIEW)

if { $view ne "lef" } {
  foreach lib $::env([string toupper $view]_LIB_FILES) {
    read_liberty $lib
  }
}
if { [info exists ::env(VIEWS_DB)] && $::env(VIEWS_DB) ne "" } {
  read_db $::env(VIEWS_DB)
} else {
  read_db $::env(RESULTS_DIR)/7_eco.odb
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Timing model
# Each corner is written in a session of its own with only its libraries
# loaded, because with several corners loaded the fast model takes the slow
# corner's minimum period.
if { $view ne "lef" } {
  read_sdc $::env(RESULTS_DIR)/7_views.sdc
  set_propagated_clock [all_clocks]

  # The platform has one set of extraction rules, so the typical model reads
  # the slow corner's file, which holds the same parasitics as the fast one.
  read_spef $final/$top.[expr { $view eq "typ" ? "slow" : $view }].spef

  write_timing_model -library_name ${top}_$view $final/${top}_$view.lib
  exit
}

# Stripes reserved for the chip
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set track_x [[$block findTrackGrid $m7] getGridX]
set wire [$m7 getWidth]
set spacing [$m7 getSpacing]
set reserved $::env(M7_RESERVED_TRACKS)
set period $::env(M7_RESERVED_PERIOD)
set stripes {}
for { set first 0 } { $first + $reserved <= [llength $track_x] } { incr first $period } {
  lappend stripes [list [expr { [lindex $track_x $first] - $wire / 2 }] \
    [expr { [lindex $track_x [expr { $first + $reserved - 1 }]] + $wire / 2 }]]
}

# The abstract copies every obstruction of the design, so the floorplan's
# stripe obstructions are taken out of this session's copy. M7 is then
# obstructed between the stripes, one spacing clear of each, so the chip's
# wires on a stripe's edge tracks keep their spacing.
foreach obstruction [$block getObstructions] {
  if { [[$obstruction getBBox] getTechLayer] == $m7 } {
    odb::dbObstruction_destroy $obstruction
  }
}
set left [$die xMin]
foreach stripe $stripes {
  set right [expr { [lindex $stripe 0] - $spacing }]
  if { $right > $left } {
    odb::dbObstruction_create $block $m7 $left [$die yMin] $right [$die yMax]
  }
  set left [expr { [lindex $stripe 1] + $spacing }]
}
if { $left < [$die xMax] } {
  odb::dbObstruction_create $block $m7 $left [$die yMin] [$die xMax] [$die yMax]
}

# Signal layers below M7
# They are obstructed over the whole die, pins included, so the chip routes
# over the block only in the stripes, wherever the block's own wiring leaves
# room.
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$m7 getRoutingLevel] } {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

# Supply pins
# The M9 straps are the VDD and VSS pins. Their wires and the V8 vias under
# them are taken out of this session's copy, or the abstract would cover the
# pins with M9 obstructions.
set m9 [$tech findLayer M9]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if { $layer == $m9 } {
        odb::dbSBox_destroy $box
      }
    }
  }
}

write_abstract_lef $final/$top.lef

# Design-rule width of the M7 obstructions
# Without it the detailed router takes each 2.5 um M7 obstruction for wide
# metal and keeps the 72 nm wide-metal spacing to it, which costs every stripe
# its two edge tracks. The block's own M7 shapes beside the stripes are all of
# the minimum width. The abstract writer does not pass on a design-rule width
# set on an obstruction in the database, so it is added to the written LEF.
set rule_width [expr { double([$m7 getMinWidth]) / [$tech getDbUnitsPerMicron] }]
set file [open $final/$top.lef]
fconfigure $file -translation binary
set lines [split [read $file] "\n"]
close $file
set start [lsearch -regexp $lines {^\s*OBS\s*$}]
set end [lsearch -start [expr { $start + 1 }] -regexp $lines {^\s*END\s*$}]
set marked 0
for { set index [expr { max($start, 0) }] } { $index < $end } { incr index } {
  if { [regexp {^(\s*)LAYER M7 ;$} [lindex $lines $index] -> indent] } {
    lset lines $index "${indent}LAYER M7 DESIGNRULEWIDTH $rule_width ;"
    incr marked
  }
}
if { $start < 0 || $marked == 0 } {
  file delete $final/$top.lef
  error "$final/$top.lef: no M7 obstruction statement in an OBS section, abstract removed"
}
set file [open $final/$top.lef w]
fconfigure $file -translation binary
puts -nonewline $file [join $lines "\n"]
close $file

# Trial chip around the block's abstract, with feed-throughs over its M7 stripes

set_thread_count $::env(TRIAL_THREADS)
set results $::env(TRIAL_RESULTS)
set platform $::env(ASAP7_PLATFORM)

read_lef $::env(TRIAL_TECH_LEF)
read_lef $::env(TRIAL_BLOCK_LEF)

set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $::env(TRIAL_BLOCK)]
if { $master eq "NULL" } {
  error "no macro $::env(TRIAL_BLOCK) in $::env(TRIAL_BLOCK_LEF)"
}

# Die and tracks
set units [$tech getDbUnitsPerMicron]
set margin [expr { round($::env(TRIAL_MARGIN) * $units) }]
set die_x [expr { [$master getWidth] + 2 * $margin }]
set die_y [expr { [$master getHeight] + 2 * $margin }]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip trial_chip]
$block setDefUnits $units
$block setDieArea [odb::Rect x 0 0 $die_x $die_y]
source $platform/openRoad/make_tracks.tcl

# Block
set inst [odb::dbInst_create $block $master u_block]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM

# Routing obstructions taken off the master go back at chip level, moved to
# the block's origin (it is placed unflipped). The M7 ones get the width of
# the block's own M7 shapes as their design-rule width, or the router keeps
# the wide-metal spacing of 72 nm to them and the stripes lose their edge
# tracks. A width that the abstract gives comes in a sixth column and is used
# in place of TRIAL_RULE_WIDTH.
set obstructions 0
if { $::env(TRIAL_OBSTRUCTIONS) ne "" } {
  set file [open $::env(TRIAL_OBSTRUCTIONS)]
  while { [gets $file line] >= 0 } {
    lassign $line name x1 y1 x2 y2 width
    set layer [$tech findLayer $name]
    if { $layer eq "NULL" || [llength $line] ni {5 6} } {
      error "$::env(TRIAL_OBSTRUCTIONS): cannot read obstruction: $line"
    }
    set box {}
    foreach value [list $x1 $y1 $x2 $y2] {
      lappend box [expr { round($value * $units) + $margin }]
    }
    set obstruction [odb::dbObstruction_create $block $layer {*}$box]
    if { $width eq "" && $name eq "M7" } {
      set width $::env(TRIAL_RULE_WIDTH)
    }
    if { $width ne "" } {
      $obstruction setEffectiveWidth [expr { round($width * $units) }]
    }
    incr obstructions
  }
  close $file
}
puts "trial: $obstructions chip-level obstructions over the block"

proc chip_pin { net name layer x1 y1 x2 y2 } {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}

# Stripe tracks
# The block's M7 grid starts at the chip grid's offset from the block origin,
# and stripe n holds its tracks 60n to 60n + 19. A margin that is no multiple
# of the pitch would put them between the chip's tracks.
set m7 [$tech findLayer M7]
set chip_tracks [[$block findTrackGrid $m7] getGridX]
set offset [lindex $chip_tracks 0]
set pitch [expr { [lindex $chip_tracks 1] - $offset }]
set reserved $::env(M7_RESERVED_TRACKS)
set period $::env(M7_RESERVED_PERIOD)
set block_tracks [expr { ([$master getWidth] - $offset) / $pitch + 1 }]
set stripes 0
while { $period * $stripes + $reserved <= $block_tracks } {
  incr stripes
}
proc track_x { stripe track } {
  global margin offset pitch period
  expr { $margin + $offset + $pitch * ($period * $stripe + $track) }
}

# Feed-throughs
# Set stripe puts one on every track of a single stripe, set spread three on
# every stripe (its two edge tracks and one in the middle).
switch $::env(TRIAL_FEEDS) {
  stripe {
    set feeds {}
    for { set track 0 } { $track < $reserved } { incr track } {
      lappend feeds [list $::env(TRIAL_STRIPE) $track]
    }
  }
  spread {
    set feeds {}
    for { set stripe 0 } { $stripe < $stripes } { incr stripe } {
      foreach track [list 0 [expr { $reserved / 2 }] [expr { $reserved - 1 }]] {
        lappend feeds [list $stripe $track]
      }
    }
  }
  default {
    error "TRIAL_FEEDS is $::env(TRIAL_FEEDS), not stripe or spread"
  }
}

# Straight fixed wires on the tracks of TRIAL_FIXED_TRACKS, for the router to
# check where it would not route by itself
proc fixed_wire { net layer x y1 y2 } {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer FIXED
  $encoder addPoint $x $y1
  $encoder addPoint $x $y2
  $encoder end
}

set half [expr { [$m7 getWidth] / 2 }]
set depth [expr { round(0.2 * $units) }]
foreach feed $feeds {
  lassign $feed stripe track
  set x [track_x $stripe $track]
  if { [lsearch -exact -integer $chip_tracks $x] < 0 } {
    error "stripe $stripe track $track (x = $x) is off the chip's M7 tracks"
  }
  set name feed_${stripe}_$track
  set net [odb::dbNet_create $block $name]
  chip_pin $net ${name}_n $m7 [expr { $x - $half }] [expr { $die_y - $depth }] [expr { $x + $half }] $die_y
  chip_pin $net ${name}_s $m7 [expr { $x - $half }] 0 [expr { $x + $half }] $depth
  if { $stripe == $::env(TRIAL_STRIPE) && $track in $::env(TRIAL_FIXED_TRACKS) } {
    fixed_wire $net $m7 $x $half [expr { $die_y - $half }]
  }
}
puts "trial: [llength $feeds] feed-throughs on $stripes stripes"

# Nets to block pins
# Each chip pin faces its block pin across the margin, on the block pin's
# layer and with its width.
set edge_nets 0
foreach pin $::env(TRIAL_BLOCK_PINS) {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "no block pin $pin"
  }
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set shape [lindex [$mpin getGeometry] 0]
  set layer [$shape getTechLayer]
  set box [$iterm getBBox]
  set net [odb::dbNet_create $block edge_$pin]
  $iterm connect $net
  if { [$box xMin] == $margin } {
    chip_pin $net $pin $layer 0 [$box yMin] $depth [$box yMax]
  } elseif { [$box xMax] == $die_x - $margin } {
    chip_pin $net $pin $layer [expr { $die_x - $depth }] [$box yMin] $die_x [$box yMax]
  } elseif { [$box yMin] == $margin } {
    chip_pin $net $pin $layer [$box xMin] 0 [$box xMax] $depth
  } elseif { [$box yMax] == $die_y - $margin } {
    chip_pin $net $pin $layer [$box xMin] [expr { $die_y - $depth }] [$box xMax] $die_y
  } else {
    error "block pin $pin is on no edge of the block"
  }
  incr edge_nets
}
puts "trial: $edge_nets nets to block pins"

write_db $results/1_chip.odb
write_def $results/1_chip.def

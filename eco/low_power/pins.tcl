# Pins of 1.0, every one at its released place

source $::env(PROJECT_DIR)/flow/scripts/pins.tcl

if { ![info exists ::env(RELEASED_PIN_PLACEMENT)] || ![file readable $::env(RELEASED_PIN_PLACEMENT)] } {
  utl::error FLW 1301 "RELEASED_PIN_PLACEMENT does not name the pin list of the 1.0 run."
}
source $::env(RELEASED_PIN_PLACEMENT)

# The list places every pin fixed, which keeps the io placer off them
set block [ord::get_db_block]
set unplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr pins
  set bpins [$bterm getBPins]
  if { ![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {FIXED FIRM LOCKED} } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  utl::error FLW 1302 "[llength $unplaced] pins have no released place, first [lindex $unplaced 0]."
}
utl::info FLW 1303 "Pins: $pins at their released places."

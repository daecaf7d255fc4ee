# Placement repair of 1.0 with the port rule around it

# Legalisation can take a port's first cell off a macro and away from the
# pin, so the rule runs once more on the legal placement, with the flow's
# wire values in place of the platform's that this step loaded.
source $::env(LAYER_PARASITICS_FILE)
set ::port_rule_report 3_5_port_rule.rpt
source $::env(PROJECT_DIR)/eco/low_power/port_buffers.tcl
detailed_placement

source $::env(PROJECT_DIR)/flow/scripts/place_repair.tcl

# Every buffer must stand within the rule's distance of its pin, and stays
# there. Inputs without one are listed when their pin net has since grown
# over the limit.
set block [ord::get_db_block]
set slow_corner [sta::find_corner slow]
set limit [expr { $::env(ECO_PIN_DISTANCE_LIMIT) * [$block getDbUnitsPerMicron] }]
set cap_limit [expr { $::env(ECO_PIN_CAP_LIMIT) * 1e-15 }]
set report [open $::env(REPORTS_DIR)/3_place_ports.rpt w]
puts $report "port\tbuffer\tcell\tpin_distance_um\tpin_net_ff"
set far {}
set over {}
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net isSpecial] || [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set name [$bterm getName]
  set capacitance [[get_nets -of_objects [get_ports $name]] capacitance $slow_corner max]
  set loads [$net getITerms]
  set buffer [expr { [llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL" }]
  if { $buffer == "NULL" || ![string match port_buffer_* [$buffer getName]] } {
    if { [llength $loads] && $capacitance > $cap_limit && $name ni $::env(ECO_KEPT_CLOCKS) } {
      lappend over [format "%s %.2f fF" $name [expr { $capacitance * 1e15 }]]
    }
    continue
  }
  incr buffered
  set pin [$bterm getBBox]
  set cell [$buffer getBBox]
  set distance [expr { abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2)
                       + abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2) }]
  if { $distance > $limit } {
    lappend far $name
  }
  # Later legalisation must leave it there. Around the clock tree's hold
  # repair it moved buffers up to 40 um from their pins.
  $buffer setPlacementStatus FIRM
  puts $report [format "%s\t%s\t%s\t%.3f\t%.3f" $name [$buffer getName] [[$buffer getMaster] getName] \
    [ord::dbu_to_microns $distance] [expr { $capacitance * 1e15 }]]
}
close $report
utl::info FLW 1312 "Port buffers after legalisation: $buffered, [llength $over] unbuffered inputs over $::env(ECO_PIN_CAP_LIMIT) fF[expr { [llength $over] ? " ([join [lrange $over 0 4] {, }])" : "" }]."
if { [llength $far] } {
  utl::error FLW 1313 "[llength $far] port buffers stand over $::env(ECO_PIN_DISTANCE_LIMIT) um from their pins, first [lindex $far 0]."
}

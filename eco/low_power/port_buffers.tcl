# Port buffers at the pins, by the port isolation rule

set block [ord::get_db_block]
set db [ord::get_db]
set slow_corner [sta::find_corner slow]

set data_buffer [$db findMaster $::env(ECO_DATA_BUFFER)]
set clock_buffer [$db findMaster $::env(ECO_CLOCK_BUFFER)]
if { $data_buffer == "NULL" || $clock_buffer == "NULL" } {
  utl::error FLW 1310 "Port buffer cells $::env(ECO_DATA_BUFFER) or $::env(ECO_CLOCK_BUFFER) not found."
}
set cap_limit [expr { $::env(ECO_PIN_CAP_LIMIT) * 1e-15 }]
set isolated_clocks $::env(ECO_ISOLATED_CLOCKS)
set kept_clocks $::env(ECO_KEPT_CLOCKS)

# Ports by rule
# The pin net's capacitance comes from the placement estimate here, where
# release 1.1 read the extraction of the routed block. A port that already
# has its buffer is left as it is, so the rule can run again after
# legalisation (place_repair.tcl).
estimate_parasitics -placement
set ports {}
set report_name [expr { [info exists ::port_rule_report] ? $::port_rule_report : "3_port_rule.rpt" }]
set report [open $::env(REPORTS_DIR)/$report_name w]
puts $report "port\tdirection\tpin_net_ff\tloads\taction"
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net == "NULL" || [$net isSpecial] } {
    continue
  }
  set capacitance [[get_nets -of_objects [get_ports $name]] capacitance $slow_corner max]
  set loads [llength [$net getITerms]]
  set first_load [expr { $loads ? [[lindex [$net getITerms] 0] getInst] : "NULL" }]
  set action kept
  if { [$bterm getIoType] eq "INPUT" } {
    if { $loads == 1 && [string match port_buffer_* [$first_load getName]] } {
      set action isolated
    } elseif { $name in $isolated_clocks } {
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
  # A pin net under the limit is kept as it stands, so that no later repair
  # takes its first cell away from the pin
  if { $action eq "kept" && [$bterm getIoType] eq "INPUT" } {
    $net setDoNotTouch 1
  }
}
close $report

# Buffers
# Each starts at its pin, pulled inside the core, and legalisation gives it
# the nearest free site. The port keeps its net, which now ends at the
# buffer, and a new net takes every load over. Buffers and pin nets are kept
# from repair, which could resize or remove a buffer or lengthen its pin
# net, and from the tree builder, which copied the reg_clk buffer and put a
# root of its own between the pin and the two.
set core [$block getCoreArea]
set clocks 0
foreach entry $ports {
  lassign $entry bterm master
  set port [$bterm getName]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax] - [$master getWidth]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax] - [$master getHeight]) / 2 }]
  set x [expr { max([$core xMin], min($x, [$core xMax] - [$master getWidth])) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - [$master getHeight])) }]

  regsub -all {[][]} $port _ base
  set base [string trimright $base _]
  set buffer [odb::dbInst_create $block $master port_buffer_$base]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set load_net [odb::dbNet_create $block ${base}_isolated]
  $load_net setSigType [$net getSigType]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  if { $master eq $clock_buffer } {
    incr clocks
  }
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
global_connect
utl::info FLW 1311 "Port buffers: [llength $ports] ports by the rule, $clocks of them clocks."

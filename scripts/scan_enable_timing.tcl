# scan_en tree of the signed-off layout at one corner, for scan_enable_check.py

set corner $::env(SE_CORNER)
set signoff_dir $::env(SE_SIGNOFF_DIR)
set platform $::env(ASAP7_PLATFORM)
set_cmd_units -time ps -capacitance fF

# Libraries and layout, as worst_paths.tcl reads them
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavor {RVT LVT SLVT} {
    set copy [glob -nocomplain $signoff_dir/liberty/$platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib]
    if {[llength $copy]} {
      read_liberty [lindex $copy 0]
    } else {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] 0]
    }
  }
}
foreach macro {fakeram7_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $signoff_dir/layout/final.odb

set spef $signoff_dir/parasitics/$corner.spef
if {![file exists $spef]} {
  puts "scan_enable_timing: no parasitics for $corner"
  exit 1
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(SE_SDC)
set_propagated_clock [all_clocks]

# Scan enable pins of the layout
set expected {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    lappend expected "[get_full_name $cell]/SE"
  }
}
puts "expected\t[llength $expected]"

# Walk of the tree
# Buffers and inverters are the tree's repeaters, and every other load ends it.
proc slew_of {pin} {
  format %.2f [get_property $pin slew_max]
}

set nets [list [list scan_en 0]]
set seen {}
while {[llength $nets]} {
  lassign [lindex $nets 0] net_name level
  set nets [lrange $nets 1 end]
  if {[dict exists $seen $net_name]} {
    puts "loop\t$net_name"
    continue
  }
  dict set seen $net_name 1
  set net [get_nets $net_name]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set driver [expr {[llength $drivers] ? [get_full_name [lindex $drivers 0]] : "scan_en"}]
  set driver_cell [expr {[llength $drivers] ? [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name] : "-"}]
  set driver_slew [expr {[llength $drivers] ? [slew_of [lindex $drivers 0]] : "-"}]
  puts "net\t$net_name\t$level\t$driver\t$driver_cell\t$driver_slew\t[llength $loads]"
  report_net -digits 3 $net_name
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    set pin_name [get_full_name $pin]
    set port [lindex [split $pin_name /] end]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      puts "repeater\t$pin_name\t[get_property $cell ref_name]\t$port\t[slew_of $pin]\t[expr {$level + 1}]"
      lappend nets [list [get_full_name [get_nets -of_objects $output]] [expr {$level + 1}]]
    } else {
      set slack [get_property $pin slack_max]
      puts "end\t$pin_name\t[get_property $cell ref_name]\t$port\t[slew_of $pin]\t$level\t[format %.2f $slack]"
    }
  }
}

# Ten worst settle paths
set ends [sta::find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $ends 0 9] {
  set arrival [format %.2f [get_property [lindex [get_property $end points] end] arrival]]
  puts "worst\t[format %.2f [get_property $end slack]]\t[get_full_name [get_property $end endpoint]]\t$arrival"
}
puts "done\t$corner"

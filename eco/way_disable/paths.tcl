# Worst paths through the cells that the way-disable patch touched, on a
# sign-off database, one line each
#
# The cells come from the patch record: every cell that had a pin moved
# (the victim gates, the read data and scan flops). The same cells exist in
# the 1.1 layout, so one script gives the figures before and after.

set corner $::env(PATHS_CORNER)
set side $::env(PATHS_SIDE)
set signoff_dir $::env(PATHS_SIGNOFF_DIR)
set platform $::env(ASAP7_PLATFORM)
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
  puts "paths: no parasitics for $corner"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# Cells from the record
set cells {}
set record [open $::env(PATHS_RECORD)]
gets $record
while {[gets $record line] >= 0} {
  lassign [split $line "\t"] kind object
  if {$kind eq "pin"} {
    lappend cells [file dirname $object]
  }
}
close $record
set cells [lsort -unique $cells]
if {[llength $cells] == 0} {
  puts "paths: the record names no pin"
  exit 1
}

proc worst { args } {
  set paths [sta::find_timing_paths -path_delay $::side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "-"
  }
  set path [lindex $paths 0]
  return [format "%+.1f %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Victim gates by their outputs, flops by their D pins
puts [format "%-50s %s" cell "slack_ps startpoint -> endpoint"]
foreach name $cells {
  set inst [get_cells -quiet $name]
  if {$inst eq ""} {
    puts [format "%-50s %s" $name "not in this layout"]
    continue
  }
  if {[string match {SDF*} [get_property $inst ref_name]]} {
    foreach pin {D SI} {
      puts [format "%-50s %s" $name/$pin [worst -to [get_pins $name/$pin]]]
    }
  } else {
    puts [format "%-50s %s" $name [worst -through [get_pins -of_objects $inst -filter "direction == output"]]]
  }
}

# The new flops, where the layout has them
set flops [get_cells -quiet {u_csr_block.way_disable*}]
if {$flops ne ""} {
  puts [format "%-50s %s" "from WAY_DISABLE" [worst -from $flops]]
  foreach pin {D SI} {
    puts [format "%-50s %s" "to WAY_DISABLE $pin" [worst -to [get_pins -of_objects $flops -filter "name == $pin"]]]
  }
}

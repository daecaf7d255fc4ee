# Port arcs of one timing model, or the reference registers' arrivals in the signed-off block

if {[info exists ::env(PORT_TIMING_MODEL)]} {
  read_liberty $::env(PORT_TIMING_MODEL)
  read_verilog $::env(PORT_TIMING_WRAPPER)
  link_design chip

  # Both clocks at 10 ns: the slacks are turned back into arcs against this
  # period, so it only has to be longer than any arc.
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  create_clock -name reg_clk -period 10000 [get_ports reg_clk]
  set_clock_groups -asynchronous -group core_clk -group reg_clk
  set_propagated_clock [all_clocks]
  set_case_analysis $::env(PORT_TIMING_SCAN_EN) [get_ports scan_en]

  # 20 ps edges and 5 fF
  set_input_transition 20 [all_inputs]
  set_load 5 [all_outputs]

  # Every port against its own clock
  set ports {}
  set list [open $::env(PORT_TIMING_PORTS)]
  while {[gets $list line] >= 0} {
    lassign [split $line "\t"] port clock
    set pin [get_ports $port]
    if {[get_property $pin direction] eq "input"} {
      set_input_delay 0 -clock $clock $pin
    } else {
      set_output_delay 0 -clock $clock $pin
    }
    lappend ports $port
  }
  close $list

  set out [open $::env(PORT_TIMING_OUT) w]
  foreach port $ports {
    set pin [get_ports $port]
    puts $out [join [list $port [get_property $pin direction] [get_property $pin slack_max] [get_property $pin slack_min]] "\t"]
  }
  close $out
  exit
}

# Sign-off's own copies of the flop libraries stand in for the platform's, so
# that the clock gates are timed as sign-off times them.
set corner $::env(PORT_TIMING_CORNER)
set signoff_dir $::env(PORT_TIMING_SIGNOFF)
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
read_spef $signoff_dir/parasitics/$corner.spef

set ::clock_tree_built 1
read_sdc $::env(PORT_TIMING_SDC)
set_propagated_clock [all_clocks]
set_input_transition 20 [all_inputs]

# Early and late rise at each reference register, and the clock's mean
set out [open $::env(PORT_TIMING_OUT) w]
foreach {clock register} $::env(PORT_TIMING_REFERENCES) {
  sta::with_output_to_variable report [list report_arrival -digits 4 [get_pins $register]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    puts "port_timing: no rising arrival of $clock at $register"
    exit 1
  }
  puts $out [join [list $clock $register $early $late [mean_clock_arrival $clock]] "\t"]
}
close $out
exit

# Port timing of the signed-off block, or of a wrapper around one of its timing models, for check_view_timing.py

set side $::env(VIEW_SIDE)
set out [open $::env(VIEW_OUT) w]
set_cmd_units -time ps -capacitance fF

proc emit {args} {
  puts $::out [join $args \t]
}

proc every {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc ps {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

# Libraries
set library_list [open $::env(VIEW_LIBS)]
foreach library [split [string trim [read $library_list]] \n] {
  read_liberty $library
}
close $library_list

# Design
if {$side eq "flat"} {
  read_db $::env(VIEW_ODB)
  read_spef $::env(VIEW_SPEF)
} else {
  read_lef $::env(VIEW_TECH_LEF)
  read_lef $::env(VIEW_MACRO_LEF)
  read_liberty $::env(VIEW_MODEL)
  read_verilog $::env(VIEW_WRAPPER)
  link_design $::env(VIEW_TOP)
}

# Constraints
# The flat block marks its tree as built, so the port budgets count from the reference register that sign-off
# picks. The wrapper reads the integration SDC instead, which has no derates and keeps only the clock.
set at_pins [info exists ::env(VIEW_SLEWS)]
if {$side eq "flat"} {
  set ::clock_tree_built 1
}
if {$at_pins && $side eq "flat"} {
  # The timer keeps a driving cell over a later set_input_transition, so the mode SDC's driver is skipped
  # while it is read and the ports get the transitions that the driver made at them.
  rename set_driving_cell mode_driving_cell
  proc set_driving_cell {args} {}
  source $::env(VIEW_SLEWS)
  source $::env(VIEW_SDC)
  rename set_driving_cell {}
  rename mode_driving_cell set_driving_cell
} else {
  source $::env(VIEW_SDC)
}
if {$side ne "flat"} {
  if {$at_pins} {
    source $::env(VIEW_SLEWS)
  } else {
    set_driving_cell -lib_cell $::env(VIEW_DRIVER) -pin Y [all_inputs]
  }
  set_load $::env(VIEW_LOAD) [all_outputs]
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SPEF goes in again after the constraints, as sign-off does, because nets reduced while the SDC asked
# for arrivals keep their old load.
if {$side eq "flat"} {
  read_spef $::env(VIEW_SPEF)
}
sta::worst_slack_cmd max

# Clocks
set written $::env(VIEW_OUT).sdc
write_sdc -no_timestamp -digits 6 $written
set sdc [open $written]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) \{?(\w+)\}?$} $line -> check value clock]} {
    emit uncertainty $clock $check [format %.4f $value]
  }
}
close $sdc
foreach clock [all_clocks] {
  emit clock [get_name $clock] [ps [$clock period]]
}
if {$side eq "flat"} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    emit reference {*}[split $key ,]
  }
}

# Port pins
# The timer puts an input's driving cell on the net from the port, lumped with the wire, so the times at the
# port count from the driving cell's input and the times at the pins it drives include both. The slew at the
# port is the driving cell's output slew, at the near end of the wire.
proc arrivals {pin kind port args} {
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    foreach limit {max min} {
      foreach path [every [$vertex path_iterator $edge $limit]] {
        set tag [$path tag]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+)(?: ([v^]))?} $tag -> clock launch]} {
          error "unexpected tag '$tag' at [get_full_name $pin]"
        }
        set bound ""
        regexp {PathDelay (\S+)ns} $tag -> bound
        if {$bound ne ""} {
          set bound [format %.4f [expr {$bound * 1000}]]
        }
        emit $kind {*}$args $port [get_full_name $pin] $edge $limit $clock \
          [expr {$launch eq "v" ? "fall" : "rise"}] [ps [$path arrival]] [ps [$path required]] $bound
      }
    }
  }
}

proc loads {port} {
  set found {}
  foreach edge [every [[lindex [$port vertices] 0] out_edge_iterator]] {
    lappend found [$edge to_pin]
  }
  return $found
}

set ports [lmap pin [every [[sta::top_instance] pin_iterator]] {
  if {[sta::pin_direction $pin] ni {input output}} continue
  set pin
}]
foreach port $ports {
  set name [get_full_name $port]
  set direction [sta::pin_direction $port]
  emit port $name $direction
  if {$direction eq "input"} {
    emit slew $name {*}[lmap property {slew_max_rise slew_min_rise slew_max_fall slew_min_fall} {
      format %.4f [get_property $port $property]
    }]
  }
  if {[sta::pin_sim_logic_value $port] in {0 1}} {
    emit held $name [sta::pin_sim_logic_value $port]
    continue
  }

  # Asking for the slack has the timer propagate required times back to the pin.
  get_property $port slack_max
  get_property $port slack_min
  if {$direction eq "output"} {
    arrivals $port output $name
    continue
  }
  if {[sta::is_clock $port]} {
    foreach load [loads $port] {
      emit clock_pin $name [get_full_name $load] [format %.4f [get_property $load slew_max_rise]] \
        [format %.4f [get_property $load slew_min_rise]]
      arrivals $load clock_arrival $name
    }
    continue
  }
  # A port that drives nothing has no required time, which the timer then gives as zero.
  set targets [loads $port]
  if {![llength $targets]} {
    continue
  }
  arrivals $port input $name
  foreach load $targets {
    arrivals $load input_pin $name
  }
}

# Register clock pins
if {$side eq "flat"} {
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach limit {min max} {
      foreach path [every [$vertex path_iterator rise $limit]] {
        if {[regexp {^\S+ \S+ \^(?:min|max) (\S+) \^ \(clock} [$path tag] -> clock]} {
          dict set times $clock $limit [ps [$path arrival]]
        }
      }
    }
    dict for {clock limits} $times {
      if {[dict size $limits] == 2} {
        emit sink $clock [get_full_name $pin] [dict get $limits min] [dict get $limits max]
      }
    }
  }
}

# Worst path of every endpoint
if {$side eq "flat" && !$at_pins} {
  foreach limit {max min} {
    foreach end [sta::find_timing_paths -path_delay $limit -group_path_count 10000000] {
      emit slack $limit [$end check_role] [ps [$end slack]] [get_full_name [$end pin]] \
        [get_full_name [get_property $end startpoint]]
    }
  }
}

# Inputs by capture clock
# An input's required time is the tightest over every clock that captures from it, so each clock gets a pass
# of its own with the paths to the other clocks cut. The cut comes off again before the next pass.
set clock_names [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clock_names {
  set others [lsearch -all -inline -exact -not $clock_names $clock]
  if {[llength $others]} {
    set_false_path -to [get_clocks $others]
  }
  sta::worst_slack_cmd max
  foreach port $ports {
    if {[sta::pin_direction $port] ne "input" || [sta::is_clock $port]
        || [sta::pin_sim_logic_value $port] in {0 1} || ![llength [loads $port]]} {
      continue
    }
    get_property $port slack_max
    get_property $port slack_min
    arrivals $port input_clock [get_full_name $port] $clock
  }
  if {[llength $others]} {
    unset_path_exceptions -to [get_clocks $others]
  }
}

# Outputs at other loads
# Each load goes on before the SPEF is read again, because a net that the timer has already reduced keeps the
# load it had then.
if {[info exists ::env(VIEW_OUTPUT_LOADS)]} {
  set outputs [lmap port $ports {
    if {[sta::pin_direction $port] ne "output" || [sta::pin_sim_logic_value $port] in {0 1}} continue
    set port
  }]

  # Driving cell and wire of each output
  if {$side eq "flat"} {
    set block [ord::get_db_block]
    foreach port $outputs {
      set name [get_full_name $port]
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      set drivers [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
      }]
      if {[llength $drivers] != 1} {
        error "$name has [llength $drivers] driving cells"
      }
      set driver [lindex $drivers 0]
      lassign [$driver getAvgXY] found x y
      if {!$found} {
        error "no position for the driver of $name"
      }
      set box [$bterm getBBox]
      set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2.0)
                           + abs($y - ([$box yMin] + [$box yMax]) / 2.0)) / [$block getDefUnits]}]
      sta::redirect_string_begin
      report_net -digits 4 [$net getName]
      set text [sta::redirect_string_end]
      if {![regexp {Wire capacitance: (\S+)} $text -> wire] || ![regexp {Total capacitance: (\S+)} $text -> total]} {
        error "no capacitance of $name in report_net"
      }
      emit port_net $name [[$driver getInst] getName]/[[$driver getMTerm] getName] \
        [[[$driver getInst] getMaster] getName] [format %.3f $distance] $wire $total
    }
  }

  foreach load $::env(VIEW_OUTPUT_LOADS) {
    set_load $load [all_outputs]
    if {$side eq "flat"} {
      read_spef $::env(VIEW_SPEF)
    }
    sta::worst_slack_cmd max
    foreach port $outputs {
      get_property $port slack_max
      get_property $port slack_min
      arrivals $port loaded_output [get_full_name $port] $load
    }
  }
}

emit end
close $out

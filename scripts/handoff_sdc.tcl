# Integration SDC of one mode: tclsh scripts/handoff_sdc.tcl MODE_SDC NETLIST OUT

lassign $argv sdc_file netlist_file out_file
if { $out_file eq "" } {
  puts stderr "usage: tclsh scripts/handoff_sdc.tcl MODE_SDC NETLIST OUT"
  exit 2
}

# Ports of the routed netlist
set directions [dict create]
set buses [dict create]
set handle [open $netlist_file]
while { [gets $handle line] >= 0 } {
  if { [regexp {^\s*endmodule} $line] } {
    break
  }
  if { ![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;} $line -> way high low name] } {
    continue
  }
  if { $high eq "" } {
    dict set directions $name $way
    continue
  }
  set bits {}
  for { set bit [expr { min($high, $low) }] } { $bit <= max($high, $low) } { incr bit } {
    dict set directions "$name\[$bit\]" $way
    lappend bits "$name\[$bit\]"
  }
  dict set buses $name $bits
}
close $handle
if { ![dict size $directions] } {
  puts stderr "handoff_sdc: no ports in $netlist_file"
  exit 1
}

# Objects are handles such as port:NAME and clock:NAME, so that core_clk the
# port and core_clk the clock stay apart in -from and -to.
proc pattern_match { pattern name } {
  if { ![string match {*[*?]*} $pattern] } {
    return [expr { $pattern eq $name }]
  }
  string match [string map {[ \\[ ] \\]} $pattern] $name
}

proc get_ports { args } {
  set filter ""
  set patterns {}
  for { set index 0 } { $index < [llength $args] } { incr index } {
    set word [lindex $args $index]
    switch -- $word {
      -quiet {}
      -filter {
        incr index
        if { ![regexp {^direction == (input|output)$} [lindex $args $index] -> filter] } {
          error "get_ports: filter '[lindex $args $index]' is not read here"
        }
      }
      default {
        lappend patterns {*}$word
      }
    }
  }
  set found {}
  dict for { name way } $::directions {
    if { $filter ne "" && $way ne $filter } {
      continue
    }
    foreach pattern $patterns {
      if { [pattern_match $pattern $name] } {
        lappend found port:$name
        break
      }
    }
  }
  return $found
}

proc get_clocks { names } {
  lmap name $names { string cat clock: $name }
}

proc get_lib_cells { names } {
  lmap name $names { string cat libcell: $name }
}

proc all_inputs {} {
  get_ports -filter "direction == input" *
}

proc all_outputs {} {
  get_ports -filter "direction == output" *
}

# The budgets count from the clock at the block's registers. Sign-off resolves
# that to a reference register of this layout, which a chip reading the block
# through its abstract and models cannot name, so only the clock is kept.
proc at_mean_arrival { clock } {
  list -clock $clock
}

# Line of the mode's file that issued the command, through any proc it defines
proc source_line {} {
  for { set level 1 } { $level < [info frame] } { incr level } {
    set frame [info frame $level]
    if { [dict get $frame type] eq "source" && [dict get $frame file] eq $::sdc_path } {
      return [dict get $frame line]
    }
  }
  error "command not issued from $::sdc_path"
}

set commands {}
proc record { name words } {
  lappend ::commands [list [source_line] $name $words]
}

foreach name {create_clock set_clock_uncertainty set_case_analysis set_input_delay set_output_delay
              set_max_delay set_false_path} {
  proc $name { args } "record $name \$args"
}

# Drivers, loads and derates belong to the block's own analysis. Sign-off's
# SDC procedures are replaced by the ones above.
set dropped {}
foreach name {set_driving_cell set_load set_timing_derate} {
  proc $name { args } "lappend ::dropped $name"
}
rename source tcl_source
proc source { file } {
  if { $file ne "/opt/signoff/sdc.tcl" } {
    error "source $file: only the sign-off SDC procedures are replaced here"
  }
}

rename unknown tcl_unknown
proc unknown { args } {
  error "[lindex $args 0] is not read here"
}

set sdc_path [file normalize $sdc_file]
if { [catch { tcl_source $sdc_path } message] } {
  puts stderr "handoff_sdc: $sdc_file: $message"
  exit 1
}
rename unknown {}
rename tcl_unknown unknown

# Output
proc number { value } {
  if { ![string is double -strict $value] } {
    return $value
  }
  set text [format %.4f $value]
  regsub {\.?0+$} $text {} text
  return $text
}

# Whole buses go as NAME[*]
proc port_names { ports } {
  set chosen [dict create]
  foreach port $ports {
    dict set chosen $port 1
  }
  set names {}
  dict for { bus bits } $::buses {
    set whole 1
    foreach bit $bits {
      if { ![dict exists $chosen $bit] } {
        set whole 0
        break
      }
    }
    if { $whole } {
      lappend names "$bus\[*\]"
      foreach bit $bits {
        dict unset chosen $bit
      }
    }
  }
  lsort -dictionary [concat $names [dict keys $chosen]]
}

proc wrap { text } {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if { $line ne "" && [string length "$line $word"] > 110 } {
      lappend lines $line
      set line "    $word"
    } else {
      set line [expr { $line eq "" ? $word : "$line $word" }]
    }
  }
  lappend lines $line
  join $lines " \\\n"
}

proc objects { handles } {
  set kinds [dict create]
  foreach handle $handles {
    regexp {^([a-z]+):(.*)$} $handle -> kind name
    dict lappend kinds $kind $name
  }
  set parts {}
  dict for { kind names } $kinds {
    switch -- $kind {
      port {
        lappend parts "\[get_ports \{[join [port_names $names] { }]\}\]"
      }
      clock {
        lappend parts "\[get_clocks \{[lsort -unique $names]\}\]"
      }
      default {
        error "no $kind objects expected in an integration SDC"
      }
    }
  }
  join $parts " "
}

proc command_text { name words } {
  set text $name
  set last [llength $words]
  for { set index 0 } { $index < $last } { incr index } {
    set word [lindex $words $index]
    if { [regexp {^(port|clock|libcell):} [lindex $word 0]] } {
      append text " " [objects $word]
    } elseif { $word eq "-clock" } {
      incr index
      append text " -clock " [lindex $words $index]
    } else {
      append text " " [number $word]
    }
  }
  return $text
}

# The comment block above a command: its heading and any reason
proc comment_above { lines number } {
  set index [expr { $number - 2 }]
  while { $index >= 0 && [string trim [lindex $lines $index]] ne "" && ![string match "#*" [string trim [lindex $lines $index]]] } {
    incr index -1
  }
  set block {}
  while { $index >= 0 && [string match "#*" [string trim [lindex $lines $index]]] } {
    set block [linsert $block 0 [string trim [lindex $lines $index]]]
    incr index -1
  }
  list [expr { $index + 1 }] $block
}

# Every port must be a clock, held by case analysis, bounded from, or have
# both external delays.
set constrained [dict create]
foreach command $commands {
  lassign $command line name words
  set ports [lmap word [concat {*}$words] { expr { [string match port:* $word] ? [string range $word 5 end] : [continue] } }]
  switch -- $name {
    create_clock - set_case_analysis {
      foreach port $ports { dict set constrained $port all }
    }
    set_max_delay {
      set from [lsearch -exact $words -from]
      if { $from >= 0 } {
        foreach handle [lindex $words $from+1] {
          if { [string match port:* $handle] } { dict set constrained [string range $handle 5 end] all }
        }
      }
    }
    set_input_delay - set_output_delay {
      set side [expr { "-max" in $words ? "max" : ("-min" in $words ? "min" : "both") }]
      foreach port $ports { dict lappend constrained $port $side }
    }
  }
}
set missing {}
dict for { port way } $directions {
  set sides [expr { [dict exists $constrained $port] ? [dict get $constrained $port] : {} }]
  if { "all" ni $sides && !("both" in $sides || ("max" in $sides && "min" in $sides)) } {
    lappend missing $port
  }
}
if { [llength $missing] } {
  puts stderr "handoff_sdc: $sdc_file leaves [llength $missing] ports unconstrained: [lrange $missing 0 9]"
  exit 1
}

set handle [open $sdc_path]
set source_lines [split [read $handle] "\n"]
close $handle
regsub {\s*\([^)]*\)\s*$} [string trimleft [lindex $source_lines 0] "# "] {} title

set text "# $title for integration (ps)\n"
append text "# Generated by scripts/handoff_sdc.tcl from [file tail [file dirname $sdc_file]]/[file tail $sdc_file]" \
  " and the ports of the routed\n# netlist; rerun it instead of editing\n"
append text "# The port delays count from the clock as it reaches the block's registers, not from its pin\n"
append text "# (Guadiana-IOC integration notes, Port timing).\n"
set mode [file rootname [file tail $sdc_file]]
set models "guadiana_ioc[expr { $mode eq "func" ? "" : "_$mode" }]_{slow,typ,fast}.lib"
append text "# It goes with the timing models $models of the package.\n"
append text "# Input drivers, output loads and derates ([join [lsort -unique $dropped] {, }]) belong to\n"
append text "# the block's own analysis and are left out.\n"
set shown -1
foreach command $commands {
  lassign $command line name words
  lassign [comment_above $source_lines $line] start block
  if { $start != $shown } {
    append text "\n" [join $block "\n"] "\n"
    set shown $start
  }
  append text [wrap [command_text $name $words]] "\n"
}

set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
puts "handoff_sdc: $out_file, [llength $commands] commands, [dict size $directions] ports constrained"

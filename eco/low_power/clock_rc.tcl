# Wire parasitics of the third attempt at the RC correlation of release 1.3:
# the fitted RC table of 1.0, with clock nets priced apart in the global-route
# estimate. The 1.3 flow runs with it only under LP_CLOCK_RC=1
# (eco/low_power/pnr.mk); its layout left the correlation further off, so
# the flow does not use it (runs/low_power_rc.rst).
#
# The table (flow/rc/fitted_rc.tcl) gives one value per layer, fitted over
# all routed nets, of which clock nets are about one in thirty. The placement
# estimate already prices clock nets apart (set_wire_rc -clock), the
# global-route estimate does not. On the 1.3 layout the table prices the
# clock nets' capacitance 17% high, so a port budget, which follows the tree
# to the register nearest the mean, and a clock gate's enable, clocked a few
# buffers below the root, come out further apart than extraction puts them.
#
# After each global-route estimate, every clock net's resistance and
# capacitance are multiplied by the clock nets' extracted over estimated
# totals (eco/low_power/clock_rc_scale.tcl, written by
# eco/low_power/fit_clock_rc.py). The estimate of every corner is written as
# SPEF, the clock nets' part of it is scaled and read back over it; signal
# nets keep the table's values. A net that a later repair changes is
# estimated again with the table's values, as repairs leave clock nets alone.
# Placement estimates are left as they are.

set lp_rc_dir [file dirname [file normalize [info script]]]
source [file join $lp_rc_dir .. .. flow rc fitted_rc.tcl]
source [file join $lp_rc_dir clock_rc_scale.tcl]

namespace eval ::lp_rc {}

proc ::lp_rc::spef_name { name } {
  return [string map {\\ {}} $name]
}

# Clock nets of the block by their SPEF names
proc ::lp_rc::clock_nets { } {
  set names [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "CLOCK" } {
      dict set names [::lp_rc::spef_name [$net getName]] 1
    }
  }
  return $names
}

# The header, name map and ports of SOURCE whole, then the clock nets'
# sections with every capacitance and resistance scaled, into TARGET.
# Returns the number of nets written.
proc ::lp_rc::scale_spef { source target clocks r_scale c_scale } {
  set in [open $source]
  set out [open $target w]
  set names [dict create]
  set section header
  set keep 1
  set found 0
  set part ""
  while { [gets $in line] >= 0 } {
    if { [string match {\*D_NET *} $line] } {
      set section nets
      set index [lindex $line 1]
      set name [expr { [dict exists $names $index] ? [dict get $names $index] : [::lp_rc::spef_name $index] }]
      set keep [dict exists $clocks $name]
      if { $keep } {
        incr found
        set line [format "*D_NET %s %.6g" $index [expr { $c_scale * [lindex $line 2] }]]
      }
      set part ""
    } elseif { $section eq "header" && $line eq "*NAME_MAP" } {
      set section map
    } elseif { $section eq "map" && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name] } {
      dict set names $index [::lp_rc::spef_name $name]
    } elseif { $section eq "map" && [string match {\**} $line] } {
      set section ports
    } elseif { $section eq "nets" && $keep } {
      if { [string match {\**} $line] } {
        set part $line
      } elseif { $part eq "*CAP" || $part eq "*RES" } {
        set words [split $line]
        set scale [expr { $part eq "*CAP" ? $c_scale : $r_scale }]
        lset words end [format %.6g [expr { $scale * [lindex $words end] }]]
        set line [join $words]
      }
    }
    if { $keep || $section ne "nets" } {
      puts $out $line
    }
    if { $section eq "nets" && $line eq "*END" } {
      set keep 0
    }
  }
  close $in
  close $out
  return $found
}

proc ::lp_rc::price_clock_nets { } {
  set r_scale [dict get $::lp_clock_rc_scale resistance]
  set c_scale [dict get $::lp_clock_rc_scale capacitance]
  set clocks [::lp_rc::clock_nets]
  set folder [file join [expr { [info exists ::env(OBJECTS_DIR)] ? $::env(OBJECTS_DIR) : [pwd] }] \
    clock_rc.[pid]]
  file delete -force $folder
  file mkdir $folder
  ::lp_rc::stock_estimate_parasitics -global_routing -spef_file $folder/estimate.spef
  # One file a corner, named after it; a session with one corner writes the
  # file under the name given
  set files [lsort [glob -nocomplain $folder/estimate*.spef]]
  if { $files eq "" } {
    utl::error FLW 1340 "The global-route estimate wrote no SPEF into $folder."
  }
  set corners {}
  foreach source $files {
    set corner [string range [file rootname [file tail $source]] [string length estimate_] end]
    lappend corners $corner
    set found [::lp_rc::scale_spef $source $folder/clock_$corner.spef $clocks $r_scale $c_scale]
    if { $found != [dict size $clocks] } {
      utl::error FLW 1341 "The estimate [file tail $source] has $found of the [dict size $clocks] clock nets."
    }
    if { $corner eq "" } {
      read_spef $folder/clock_$corner.spef
      continue
    }
    read_spef -corner $corner $folder/clock_$corner.spef
  }
  file delete -force $folder
  utl::info FLW 1342 [format "Clock nets (%d) priced apart in the global-route estimate: resistance x%.4f, capacitance x%.4f, corners: %s." \
    [dict size $clocks] $r_scale $c_scale [join [lmap corner $corners { expr { $corner eq {} ? {one} : $corner } }] {, }]]
}

# The global-route estimate, and the clock nets priced apart after it. The
# stock command is kept under another name, once however often this file is
# sourced.
if { [info commands ::lp_rc::stock_estimate_parasitics] eq "" } {
  rename ::estimate_parasitics ::lp_rc::stock_estimate_parasitics
  proc ::estimate_parasitics { args } {
    uplevel 1 [list ::lp_rc::stock_estimate_parasitics {*}$args]
    if { "-global_routing" in $args && "-spef_file" ni $args } {
      ::lp_rc::price_clock_nets
    }
  }
}

#!/usr/bin/env tclsh
# Setup margin at each flow checkpoint, from the stage reports
# stage_margins.tcl REPORTS_DIR OUTPUT.rst STAGE:MARGIN_PS... [signoff:REPORT.json]

if { [llength $argv] < 3 } {
  puts stderr "usage: stage_margins.tcl REPORTS_DIR OUTPUT.rst STAGE:MARGIN_PS..."
  exit 2
}
lassign $argv reports output
set checkpoints [lrange $argv 2 end]

array set titles {
  3_place  "after placement"
  4_cts    "after clock tree"
  5_1_grt  "after global route"
  6_final  "after detailed route"
}

proc figure { text key } {
  if { [regexp -line "^$key (\\S+?)%?\$" $text -> value] } {
    return $value
  }
  return ""
}

set rows {}
set misses {}
set unread 0
foreach checkpoint $checkpoints {
  lassign [split $checkpoint :] stage margin

  # Sign-off's own figures, from the report of a run on the final layout
  if { $stage eq "signoff" } {
    package require json
    set title "sign-off"
    if { ![file readable $margin] } {
      lappend rows [list $title 0 "not run" "" "" "" "" "miss"]
      lappend misses "$title: no report ($margin)"
      incr unread
      continue
    }
    set handle [open $margin]
    set figures [dict get [json::json2dict [read $handle]] figures]
    close $handle
    if { ![dict exists $figures setup_slack_ns] } {
      lappend rows [list $title 0 "unreadable" "" "" "" "" "miss"]
      lappend misses "$title: no setup slack in $margin"
      incr unread
      continue
    }
    set wns [expr { 1000.0 * [dict get $figures setup_slack_ns] }]
    set hold [expr { [dict exists $figures hold_slack_ns] ? [format %.1f [expr { 1000.0 * [dict get $figures hold_slack_ns] }]] : "" }]
    set verdict [expr { $wns >= 0 ? "met" : "miss" }]
    if { $verdict eq "miss" } {
      lappend misses [format "%s: setup slack %+.1f ps" $title $wns]
    }
    lappend rows [list $title 0 [format "%+.1f" $wns] "" "" $hold "" $verdict]
    continue
  }
  set title [expr { [info exists titles($stage)] ? $titles($stage) : $stage }]
  set file [file join $reports ${stage}_timing.rpt]
  if { ![file readable $file] } {
    lappend rows [list $title $margin "not run" "" "" "" "" "miss"]
    lappend misses "$title: no report ($file)"
    incr unread
    continue
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set wns [figure $text setup_wns_ps]
  set tns [figure $text setup_tns_ps]
  set hold [figure $text hold_wns_ps]
  set cells [figure $text cell_area_um2]
  if { $wns eq "" } {
    lappend rows [list $title $margin "unreadable" "" "" "" "" "miss"]
    lappend misses "$title: no setup WNS in $file"
    incr unread
    continue
  }
  # Worst slack of each path group, from the first row of its endpoint table
  set groups {}
  foreach { match group slack } [regexp -all -inline {max_delay/setup group ([^\n]+)\n\n[^\n]*\n[^\n]*\n-+\n\S+ +\([^)]*\) +\S+ +\S+ +(\S+)} $text] {
    lappend groups [format "%s %+.1f" [string map {"path delay" bounded} $group] $slack]
  }
  set verdict [expr { $wns >= $margin ? "met" : "miss" }]
  if { $verdict eq "miss" } {
    lappend misses [format "%s: WNS %+.1f ps against a margin of %d ps (worst by group: %s)" $title $wns $margin [join $groups ", "]]
  }
  lappend rows [list $title $margin [format "%+.1f" $wns] [join $groups ", "] $tns $hold $cells $verdict]
}

set out [open $output w]
puts $out "Stage margins"
puts $out "============="
puts $out ""
puts $out "Setup WNS at each checkpoint of the flow, read from the stage reports in"
puts $out "``[file join {*}[lrange [file split $reports] end-5 end]]`` and held to the"
puts $out "margins of the specification (Timing budget). The group \"bounded\" holds"
puts $out "the paths under set_max_delay. This file is written by"
puts $out "``scripts/stage_margins.tcl``, which fails when a checkpoint misses."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
set header {checkpoint "margin (ps)" "setup WNS (ps)" "worst by path group (ps)" "TNS (ps)" "hold WNS (ps)" "cell area (um2)" result}
foreach row [concat [list $header] $rows] {
  set marker "*"
  foreach cell $row {
    puts $out "   $marker - $cell"
    set marker " "
  }
}
puts $out ""
if { [llength $misses] } {
  puts $out "Misses:"
  puts $out ""
  foreach miss $misses {
    puts $out "- $miss"
  }
} else {
  puts $out "Every checkpoint meets its margin."
}
close $out

foreach miss $misses {
  puts "MISS $miss"
}

# Verdict for a pending row
# Written only when every checkpoint was read, so a missing or unreadable
# report, or a run that stops earlier, leaves none.
if { [info exists ::env(STAGE_MARGINS_VERDICT)] && $::env(STAGE_MARGINS_VERDICT) ne "" && $unread == 0 } {
  set verdict [open $::env(STAGE_MARGINS_VERDICT) w]
  puts $verdict [expr { [llength $misses] ? "result FAIL" : "result PASS" }]
  close $verdict
}
if { [llength $misses] } {
  puts "stage margins: [llength $misses] of [llength $checkpoints] checkpoint(s) missed"
  exit 1
}
puts "stage margins: all [llength $checkpoints] checkpoints met"

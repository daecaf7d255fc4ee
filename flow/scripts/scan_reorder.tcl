# Scan chains reordered by clock leaf once the tree stands
#
# The chains were stitched by place before the tree existed, so neighbours in
# a chain often hang on different branches, and every scan-in path between
# them needs hold buffers for the branches' skew and derates. Within each
# chain the flops are grouped by the leaf buffer that clocks them, groups in
# the order in which the chain first reaches them. A chain that holds a
# synchroniser's first stage keeps its order, because that stage must stay
# right ahead of its second stage and off the chain's end.

set block [ord::get_db_block]

# Repair leaves buffers and inverter pairs on the scan paths, and it also
# takes the kit's clock inverters (CKINVDC) and hold buffers (HB) for them
proc is_repeater { inst } {
  return [regexp {^(BUF|INV|CKINV|HB[0-9])} [[$inst getMaster] getName]]
}

proc inverts { inst } {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# SI pin fed by a net, directly or through repeaters of even inversion
proc scan_input_of { net } {
  set frontier [list [list $net 0]]
  while { [llength $frontier] } {
    set next {}
    foreach entry $frontier {
      lassign $entry current inverted
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" && !$inverted } {
          return $iterm
        }
        if { [is_repeater $inst] } {
          lappend next [list [[$inst findITerm Y] getNet] [expr { $inverted ^ [inverts $inst] }]]
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Net whose one load is the port, directly or through repeaters
proc leads_only_to { net port } {
  set bterms [$net getBTerms]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $bterms] + [llength $loads] != 1 } {
    return 0
  }
  if { [llength $bterms] } {
    return [expr { [lindex $bterms 0] eq $port }]
  }
  set inst [[lindex $loads 0] getInst]
  if { ![is_repeater $inst] } {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  return [expr { $output != "NULL" && [leads_only_to $output $port] }]
}

# Load on a net that leads to a port, directly or through repeaters. The way
# from a chain's last QN to scan_out can pass inverters that also drive logic,
# so the load returned is the first one at even inversion after which only
# that way is driven. Moving an earlier one takes logic along to the new last
# flop.
proc port_load_of { net port { inverted 0 } } {
  foreach bterm [$net getBTerms] {
    if { $bterm eq $port } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_repeater $inst] } {
      set output [[$inst findITerm Y] getNet]
      if { $output == "NULL" } {
        continue
      }
      set load [port_load_of $output $port [expr { $inverted ^ [inverts $inst] }]]
      if { $load eq "" } {
        continue
      }
      if { !$inverted && [leads_only_to $output $port] } {
        return $iterm
      }
      return $load
    }
  }
  return ""
}

# First stages: core_clk flops that capture from a reg_clk flop or a reset
# pin. Chains on reg_clk are kept whole, since every one of their flops faces
# the core side.
set register_side [dict create]
foreach cell [all_registers -clock [get_clocks reg_clk] -cells -edge_triggered] {
  dict set register_side [get_full_name $cell] 1
}
set first_stages [dict create]
set sources [concat [get_ports $::env(SCAN_ASYNC_INPUTS)] \
  [get_pins -of_objects [all_registers -clock [get_clocks reg_clk] -cells -edge_triggered] -filter "direction == output"]]
foreach pin [get_fanout -from $sources -endpoints_only -flat] {
  if { ![get_property $pin is_port] } {
    dict set first_stages [get_full_name [get_property $pin instance]] 1
  }
}

set reordered 0
set kept 0
set removed 0
set index 0
set chains {}
while { [set scan_in [$block findBTerm "scan_in\[$index\]"]] != "NULL" } {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  incr index

  # Chain as it stands
  set order {}
  set head_net [$scan_in getNet]
  set net $head_net
  set first_net ""
  while { [set si [scan_input_of $net]] ne "" } {
    if { $first_net eq "" } {
      set first_net [$si getNet]
    }
    set flop [$si getInst]
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  if { ![llength $order] } {
    utl::error FLW 959 "Chain [expr { $index - 1 }]: no scan flop found from [$scan_in getName]."
  }
  set out_load [port_load_of $net $scan_out]
  set synchroniser 0
  foreach flop $order {
    set name [string map {\\ {}} [$flop getName]]
    if { [dict exists $first_stages $name] || [dict exists $register_side $name] } {
      set synchroniser 1
    }
  }
  if { [llength $order] < 2 || $out_load eq "" || $synchroniser } {
    set reason [expr { $synchroniser ? "a synchroniser or reg_clk flop" : ($out_load eq "" ? "no way to scan_out" : "under two flops") }]
    utl::info FLW 958 "Chain [expr { $index - 1 }] of [llength $order] flops kept as stitched: $reason."
    lappend chains $order
    incr kept
    continue
  }

  # Flops grouped by leaf, groups in order of first reach
  set groups [dict create]
  foreach flop $order {
    set leaf [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
    dict lappend groups [$leaf getName] $flop
  }
  set new_order [concat {*}[dict values $groups]]
  lappend chains $new_order

  # Stitch again: scan-in net to the first flop, each QN to the next SI, the
  # last QN to the scan-out load
  set loose {}
  set previous_net $first_net
  foreach flop $new_order {
    set si [$flop findITerm SI]
    set old_net [$si getNet]
    $si disconnect
    $si connect $previous_net
    lappend loose $old_net
    set previous_net [[$flop findITerm QN] getNet]
  }
  set old_out_net [$out_load getNet]
  $out_load disconnect
  $out_load connect $previous_net
  lappend loose $old_out_net

  # Buffers left driving nothing go
  while { [llength $loose] } {
    set next {}
    foreach net $loose {
      if { [llength [$net getBTerms]] || [llength [$net getITerms]] != 1 } {
        continue
      }
      set driver [[lindex [$net getITerms] 0] getInst]
      if { ![is_repeater $driver] } {
        continue
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      lappend next $input
    }
    set loose $next
  }
  incr reordered
}
utl::info FLW 957 "Scan chains: $reordered reordered by clock leaf, $kept kept as stitched; $removed scan buffers removed."

# Chain list in the stitch report's form, for the scan shift check of the
# routed netlist; scan_chains.rpt keeps the order of the placed block
set report [open $::env(REPORTS_DIR)/4_cts_scan_chains.rpt w]
set index 0
foreach order $chains {
  set clock [expr { [dict exists $register_side [string map {\\ {}} [[lindex $order 0] getName]]] ? "reg_clk" : "core_clk" }]
  puts $report "chain $index $clock length [llength $order] inversions [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  incr index
}
close $report

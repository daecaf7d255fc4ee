# Macro clock gates onto the register tree, then the repair of 1.0

set block [ord::get_db_block]

# Clock root at its pin
# The port rule leaves core_clk without a buffer because its pin drives the
# tree's root right beside it, as in 1.0. Where the tree builder put the root
# further in, the root moves to the pin, which changes no skew below it.
set pin_net [[$block findBTerm core_clk] getNet]
set pin_box [[$block findBTerm core_clk] getBBox]
set root [[lindex [$pin_net getITerms] 0] getInst]
if { [llength [$pin_net getITerms]] != 1 || [[$root getMaster] getName] ni $::env(CLOCK_BUFFER_CELLS) } {
  utl::error FLW 1329 "The core_clk pin drives more than the root of its tree."
}
set root_box [$root getBBox]
set distance [expr { abs([$pin_box xMin] + [$pin_box xMax] - [$root_box xMin] - [$root_box xMax]) / 2
                     + abs([$pin_box yMin] + [$pin_box yMax] - [$root_box yMin] - [$root_box yMax]) / 2 }]
if { $distance > $::env(ECO_PIN_DISTANCE_LIMIT) * [$block getDbUnitsPerMicron] } {
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min(([$pin_box xMin] + [$pin_box xMax] - [$root_box dx]) / 2, [$core xMax] - [$root_box dx])) }]
  set y [expr { max([$core yMin], min(([$pin_box yMin] + [$pin_box yMax] - [$root_box dy]) / 2, [$core yMax] - [$root_box dy])) }]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  utl::info FLW 1330 [format "Root %s moved to the core_clk pin from %.1f um away." [$root getName] \
    [ord::dbu_to_microns $distance]]
}

# Leaves
# The same search as the 1.0 hook: core_clk leaf buffers found from the port
# through clock buffers and inverters, never through a clock gate, and only
# after an even number of inverters.
set leaves {}
set frontier [list [list [[$block findBTerm core_clk] getNet] 0]]
while { [llength $frontier] } {
  set next {}
  foreach entry $frontier {
    lassign $entry net inverted
    set clock_pins 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { $master in $::env(CLOCK_BUFFER_CELLS) } {
        lappend next [list [[$inst findITerm Y] getNet] $inverted]
      } elseif { $master in $::env(CLOCK_INVERTER_CELLS) } {
        lappend next [list [[$inst findITerm Y] getNet] [expr { !$inverted }]]
      } elseif { [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* $master] } {
        incr clock_pins
      }
    }
    set driver [$net getFirstOutput]
    if { $clock_pins > 0 && !$inverted && $driver != "NULL"
         && [[[$driver getInst] getMaster] getName] in $::env(CLOCK_BUFFER_CELLS) } {
      set box [[$driver getInst] getBBox]
      lappend leaves [list [$driver getInst] [expr { ([$box xMin] + [$box xMax]) / 2 }] \
        [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  set frontier $next
}

# Macro clock gates
# Each gate goes where the 1.0 hook put the SRAM's own leaf buffer: beside
# the SRAM clock pin, on the parent net of the nearest leaf. The gate and its
# net to the SRAM are kept from repair, so neither is resized or buffered.
set hookups {}
foreach entry $::macro_clock_gates {
  lassign $entry gate_name sram_name
  set box [[[$block findInst $sram_name] findITerm clk] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 1324 "No register leaf found for $sram_name."
  }
  lappend hookups [list $gate_name $sram_name $best $best_distance $x $y]
}

# Arrival of the parent nets' own loads as the tree left them
proc tree_arrival { iterm } {
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if { ![regexp {\(core_clk \^\) r \S+:(\S+)} $text -> late] } {
    utl::error FLW 1327 "No core_clk arrival at [get_full_name $pin]."
  }
  return $late
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_arrivals [dict create]
foreach hookup $hookups {
  set parent [[[lindex $hookup 2] findITerm A] getNet]
  if { [dict exists $tree_arrivals [$parent getName]] } {
    continue
  }
  set loads {}
  foreach iterm [$parent getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list $iterm [tree_arrival $iterm]]
    }
  }
  dict set tree_arrivals [$parent getName] $loads
}

set gate_cells [dict create]
foreach hookup $hookups {
  lassign $hookup gate_name sram_name best best_distance x y
  set gate [$block findInst $gate_name]
  set parent [[$best findITerm A] getNet]
  [$gate findITerm CLK] connect $parent
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  $gated_net setDoNotTouch 1
  $gate setDoNotTouch 1
  dict set gate_cells $gate_name [[$gate getMaster] getName]
  utl::info FLW 1325 [format "%s gated by %s beside it, parent %s, %.1f um from the nearest leaf (%s)" \
    [string map {\\ {}} $sram_name] [[$gate getMaster] getName] [$parent getName] \
    [ord::dbu_to_microns $best_distance] [[$best getMaster] getName]]
}

# Parent drivers
# A gate's CLK pin loads its parent net ten times as much as a leaf buffer
# does (5.6 against 0.5 fF at SS), which left the registers under that net up
# to 110 ps late. Each such net's driver becomes the clock buffer that brings
# the net's own loads back nearest to the arrival the tree gave them.
estimate_parasitics -placement
set db [ord::get_db]
dict for { name loads } $tree_arrivals {
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  set old_cell [[$driver getMaster] getName]
  set best_cell $old_cell
  set best_error ""
  foreach cell $::env(CLOCK_BUFFER_CELLS) {
    $driver swapMaster [$db findMaster $cell]
    set error 0
    foreach load $loads {
      lassign $load iterm before
      set error [expr { max($error, abs([tree_arrival $iterm] - $before)) }]
    }
    if { $best_error eq "" || $error < $best_error } {
      set best_cell $cell
      set best_error $error
    }
  }
  $driver swapMaster [$db findMaster $best_cell]
  utl::info FLW 1328 [format "%s driven by %s in place of %s, its loads within %.1f ps of the tree's arrival" \
    $name $best_cell $old_cell $best_error]
}

# The 1.0 hook finds no SRAM pin of its own to hang, and goes on with the
# legalisation, scan reorder, port budgets, repair and reports
set ::sram_clock_pins {}
source $::env(PROJECT_DIR)/flow/scripts/clock_repair.tcl

dict for { gate_name cell } $gate_cells {
  set gate [$block findInst $gate_name]
  set loads 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if { [[$gate getMaster] getName] ne $cell || $loads != 1 } {
    utl::error FLW 1326 "Repair changed the macro clock gate $gate_name or its net."
  }
}

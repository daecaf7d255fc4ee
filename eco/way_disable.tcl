# Way disable ECO on the routed 1.1 block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WAY_START_DB)
read_sdc $::env(WAY_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(WAY_START_SPEF)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells as they stand, and what their signal pins connect to
set start_cells [dict create]
set start_pins [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start_cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  dict set start_pins $name $pins
}

# Grid shapes on M8, M9, V7 and V8, to compare at the end
proc grid_shapes { block } {
  set shapes {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via eq "NULL" } {
            set via [$box getBlockVia]
          }
          set layer [$via getName]
          if { [[$via getBottomLayer] getName] ni {M7 M8} } {
            continue
          }
        } else {
          set layer [[$box getTechLayer] getName]
          if { $layer ni {M8 M9} } {
            continue
          }
        }
        lappend shapes "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $shapes]
}
set start_grid [grid_shapes $block]

# Netlist patch
# It leaves ::patch_insts (new cells, unplaced), ::patch_nets (every net
# whose connections changed), ::patch_removed (names of deleted cells) and
# ::patch_clock_net (the clock leaf that the new flops joined).
# It also writes its record of edits and the scan chains with the new flops.
set ::env(WAY_PATCH_REPORT) $::env(REPORTS_DIR)/netlist_patch.rpt
set ::env(WAY_SCAN_REPORT_OUT) $::env(FINAL_DIR)/scan_chains.rpt
file mkdir $::env(REPORTS_DIR) $::env(FINAL_DIR)
utl::info FLW 1100 "Way disable: netlist patch $::env(WAY_NETLIST_PATCH)."
source $::env(WAY_NETLIST_PATCH)

source $::env(PROJECT_DIR)/eco/way_disable/place_route.tcl

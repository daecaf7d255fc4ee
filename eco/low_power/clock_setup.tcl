# Clock tree settings and the macro clock gates off the tree

source $::env(PROJECT_DIR)/flow/scripts/banks.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Upper tree levels run on M5 and above, as in 1.0
set_wire_rc -clock -layer M5

# Macro clock gates
# Each SRAM clock pin must hang on a gate of its own. The gate's CLK pin
# leaves the clock net here, so the tree builder neither builds below it nor
# puts the SRAMs on a macro tree, and clock_repair.tcl hangs it on a leaf's
# parent net after the tree. The placement latency of the SRAM pins goes too,
# since the tree now gives the real one.
set ::macro_clock_gates {}
foreach sram [concat [dict values [data_banks]] [dict values [tag_banks]]] {
  set sram_name [plain_name $sram]
  set gated_net [[$sram findITerm clk] getNet]
  set driver [expr { $gated_net == "NULL" ? "NULL" : [$gated_net getFirstOutput] }]
  if { $driver == "NULL" || [[[$driver getInst] getMaster] getName] ni $::env(CLOCK_GATE_CELLS)
       || [[$driver getMTerm] getName] ne "GCLK" } {
    utl::error FLW 1320 "$sram_name/clk is not driven by a clock gate."
  }
  set loads [llength [$gated_net getBTerms]]
  foreach iterm [$gated_net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if { $loads != 1 } {
    utl::error FLW 1321 "The clock gate of $sram_name drives other loads."
  }
  set gate [$driver getInst]
  set clock_pin [$gate findITerm CLK]
  set clock_net [$clock_pin getNet]
  if { $clock_net == "NULL" || [$clock_net getName] ne [[[$block findBTerm core_clk] getNet] getName] } {
    utl::error FLW 1322 "The clock gate of $sram_name is not on the core_clk port net."
  }
  unset_clock_latency [get_pins $sram_name/clk]
  lappend ::macro_clock_gates [list [$gate getName] [$sram getName]]
  $clock_pin disconnect
}
utl::info FLW 1323 "Took [llength $::macro_clock_gates] macro clock gates off core_clk."

# Register clock gates
# The placement constraints give the clock pins of the gates that input
# ports enable the latency that the tree will give them, and their outputs
# none (constraints/flow_low_power.sdc). Both go, as the SRAM pins' did,
# since the tree now gives the real arrivals.
set register_gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(CLOCK_GATE_CELLS) && [$inst findITerm GCLK] != "NULL" } {
    set name [plain_name $inst]
    unset_clock_latency [get_pins [list $name/CLK $name/GCLK]]
    incr register_gates
  }
}
utl::info FLW 1331 "Placement latencies taken off the pins of $register_gates clock gates."

# Trees, as in 1.0
set root_cell $::env(CLOCK_ROOT_CELL)
if { $root_cell ni $::env(CLOCK_BUFFER_CELLS) } {
  utl::error FLW 952 "$root_cell is not one of the clock buffers of the technology set-up."
}
set ::env(CTS_ARGS) [concat [list -buf_list $::env(CLOCK_BUFFER_CELLS) -root_buf $root_cell \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)] \
  $::env(CTS_TOOL_ARGS)]

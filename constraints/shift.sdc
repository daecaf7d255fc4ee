# Guadiana-IOC scan shift mode (ps, fF)

# core_clk
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so their own delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]

# Port budgets
source /opt/signoff/sdc.tcl

proc set_port_budget {outside delay ports} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

set port_delay [expr {0.4 * $shift_period}]

# core_clk interfaces
set core_outside [at_mean_arrival core_clk]
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core_outside $port_delay [concat {dev_* host_* sd_*} $core_chains]

# reg_clk interfaces
set reg_outside [at_mean_arrival reg_clk]
set_port_budget $reg_outside $port_delay {csr_* scan_in[16] scan_out[16]}

# Register port crossings
# The two clocks stay asynchronous while shifting and no chain crosses between them, so these paths keep
# the functional bound below one core period and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Asynchronous resets
# Each reset pin feeds only its two-flop synchroniser, so it gets the crossing bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Scan enable
# One scan_en serves both clock domains, which stay asynchronous, so no input delay against one clock
# could serve the other. The tester changes scan_en only
# while both clocks are stopped, at least the settle time before the next pulse of either clock. So the
# port gets the locked largest bound of 1.0 ns to every SE pin of chains 0 to 16 and to the test enable of
# every clock gate, counted without clock latency, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

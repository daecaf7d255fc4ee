# Guadiana-IOC functional mode (ps, fF)

# core_clk
set core_period 1142.857
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# reg_clk
set reg_period 10000
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Scan held off
# scan_en is 0 in functional mode, so the scan muxes and the clock gates' test enables pass functional data only.
# Stuck-at capture runs with scan_en at 0 and the shift clock, so it times the same paths on the same clock
# trees at a longer period, and this mode bounds it. At-speed capture is not a mode of this block.
set_case_analysis 0 [get_ports scan_en]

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

# core_clk interfaces
set core_outside [at_mean_arrival core_clk]
set_port_budget $core_outside 460 {dev_*}
set_port_budget $core_outside 570 {host_*}
set_port_budget $core_outside 515 {sd_*}
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core_outside [expr {0.4 * $core_period}] $core_chains

# reg_clk interfaces
set reg_outside [at_mean_arrival reg_clk]
set_port_budget $reg_outside 4000 {csr_*}
set_port_budget $reg_outside [expr {0.4 * $reg_period}] {scan_in[16] scan_out[16]}

# Register port crossings
# The register port passes held data under a two-flop synchronised request and acknowledge, so these paths
# need only a bound below one core period for the data to settle before it is sampled, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Asynchronous resets
# Each reset pin feeds only its two-flop synchroniser, so it gets the crossing bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

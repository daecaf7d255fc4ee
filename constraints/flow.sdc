# Guadiana-IOC functional mode for the placement flow (ps, fF)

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

# Scan enable free
# Sign-off holds scan_en by case analysis in each mode. The placement flow leaves it free and times it as a
# core_clk input, so that hold repair also covers the shift paths into the scan inputs.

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
set core_scan {scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core_outside [expr {0.4 * $core_period}] $core_scan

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

# Scan enable in both domains
# scan_en is timed against each domain's own clock, core_clk for the sixteen core chains and reg_clk for
# chain 16, at 40% of that clock's functional period (457 ps for core_clk), which is tighter than the
# settle bound that sign-off's shift mode gives it. The crossing bounds above belong to the register port's
# handshake, so they are taken off scan_en's paths.
set_input_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# Asynchronous resets
# Each reset pin feeds only its two-flop synchroniser, so it gets the crossing bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Guadiana-IOC release 1.3 for the placement flow (ps, fF)

source $::env(PROJECT_DIR)/constraints/flow.sdc

# SRAM clocks behind their gates
# Placement times ideal clocks, so a gated SRAM would show no gate delay.
# Until the tree is built, its clock pin gets the latency over the register
# mean that the tree will give it: the arrival of the parent net of the leaf
# that clocked it in 1.0, plus the gate's delay into the 25 fF pin. In the
# 1.0 tree at SS, late (register mean 347.7 ps in its clock report), the tag
# leaves' parent nets arrive at 304.4 ps on average with about 55 ps of slew,
# and the data leaves' at 318.2 ps with 45 to 141 ps. The SS Liberty gives
# ICGx8DC_ASAP7_75t_R 50.7 ps into 25 fF at 55 ps of slew (49.0 to 62.1 ps
# over the data slews), 53.2 ps with the 5% late derate. The tags then get
# 304.4 + 53.2 - 347.7 = 10 ps, and the data banks 29 ps on average.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_clock_latency 10 [get_pins {u_tag_path.g_way*.u_bank.u_sram/clk}]
    set_clock_latency 29 [get_pins {g_slice*.u_data_slice.g_group*.u_bank.u_sram/clk}]
}

# Clock gates enabled from input ports
# A register clock gate sits at a leaf of the register tree and drives a
# subtree of its own, so the tree clocks it earlier than the registers by
# that subtree's delay. Placement times ideal clocks, and an enable that an
# input port drives is launched at the register mean (the port budgets count
# from it), so until the tree is built such a gate's clock pin gets the
# latency that the tree will give it against the register mean. In the tree
# of release 1.3.2 at SS (register mean 361.4 ps late, as in its clock
# report), the fill-buffer gates' clock pins arrive at 129.5 and 132.0 ps
# early, and the device-port entry gates' at 93.9 to 94.5 ps, so these get
# -231 and -267 ps. Gates whose enables start at registers or SRAMs stay
# ideal. Given their trees' latencies alike in a trial on the 1.3.2
# placement, setup repair stopped short of the placement margin on the
# SRAM-launched ones (worst +38.9 ps), while the repair after the tree, which
# sees their clocks, left them at +66 ps and more.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_clock_latency -231 [get_pins {u_host_tracker.g_fill_buffer*.u_fill_gate.u_icg/CLK}]
    set_clock_latency -267 [get_pins {u_dev_port.g_entry*.u_entry_gate.u_icg/CLK}]
    # A pin's ideal latency carries on through the gate, and the tree brings
    # the gated registers back to the mean.
    set_clock_latency 0 [get_pins {u_host_tracker.g_fill_buffer*.u_fill_gate.u_icg/GCLK}]
    set_clock_latency 0 [get_pins {u_dev_port.g_entry*.u_entry_gate.u_icg/GCLK}]
}

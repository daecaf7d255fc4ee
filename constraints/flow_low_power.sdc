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

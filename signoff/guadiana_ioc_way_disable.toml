include = "signoff/guadiana_ioc.limits.toml"
name = "guadiana_ioc_way_disable"
design = "build/way_disable/design.json"
# The timing audit took 32 of its 60 minutes on a quiet machine (run of
# 9c80e7f) and timed out when other runs shared the cores, so every
# time-out gets five times its base instead of three.
patience = 5

[limits]
# The locked cells = 100000 is a ceiling at twice the planned 50,000, since
# synthesis settings alone move the count by half. We hold the block to
# 1.5 times the plan, so at most 75,000 synthesised.
size_ratio = 0.75

[files]
synth = "build/way_disable/synth/guadiana_ioc.v"
def = "build/way_disable/pnr/final/guadiana_ioc.def"
gds = "build/way_disable/pnr/final/guadiana_ioc.gds"

# Way disable on the routed 1.1 block
# The logic changes by the netlist patch, so it is not kept. The patch takes
# out seven inverters whose loads all moved to the masks, and its four flops
# are new sinks of clknet_leaf_167_core_clk. Signals stop at M7, so
# everything above it is the grid.
[frozen]
start = "build/eco/final/guadiana_ioc.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["rebuffer10711", "_053468_", "_052072_", "_053459_", "_052124_", "_053461_", "_053460_",
          "u_csr_block.way_disable[0]$_SDFFE_PP0P_", "u_csr_block.way_disable[1]$_SDFFE_PP0P_",
          "u_csr_block.way_disable[2]$_SDFFE_PP0P_", "u_csr_block.way_disable[3]$_SDFFE_PP0P_"]
reason = "the inverters have no load left once the masks take their pins; the WAY_DISABLE flops join one ungated leaf of the register block"

# The patch's own count (runs/way_disable, Patch): 60 cells and no hold
# buffer, seven inverters out, and 100 nets whose connections changed plus
# the seven nets of the removed inverters.
[[goal]]
figure = "cells_added"
min = 60
max = 60

[[goal]]
figure = "cells_removed"
min = 7
max = 7

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 107

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/ioc_bench_pkg.sv", "tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request_flag", "u_csr_port.done_flag"]
reason = "request and done levels of the four-phase handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.access_write", "u_csr_port.access_address", "u_csr_port.access_write_data", "u_csr_port.read_data_hold"]
reason = "held while the synchronised request or done level that qualifies them is up"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each synchronised by two flops into its domain's synchronous reset"

# Scan shifting
# In shift, scan_en is free and bounded as an asynchronous input by the settle bound of the shift
# constraints. These entries come first in that mode, and the entries above keep their functional
# meaning. The crossing search holds scan_en and the scan inputs at 0, as [[inserted]] says, so it
# finds no crossing through a scan multiplexer and asks for no gated_by.
[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "the tester changes scan_en only while both clocks are stopped, and it is stable 1.0 ns before the next edge of either clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request_flag", "u_csr_port.done_flag"]
modes = ["shift"]
reason = "request and done levels of the four-phase handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.access_write", "u_csr_port.access_address", "u_csr_port.access_write_data", "u_csr_port.read_data_hold"]
modes = ["shift"]
reason = "held while the synchronised request or done level that qualifies them is up"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "asynchronous reset pins, each synchronised by two flops into its domain's synchronous reset"

[[allow]]
what = "unread_input"
names = ["csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[15]",
         "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]",
         "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "reserved bits of CONTROL; no writable register has a field there"

# Faults in the way-disable logic
# The default draw of mutants puts one mutant on the new code (the write
# decode), so these plant the faults that the review worked through. Each
# changes lines of the RTL patch, and make way-src builds the copy again.
[[fault]]
name = "way_disable_rule1"
patch = "eco/way_disable/faults/rule1_ignores_mask.patch"
build = "make way-src"
fails = "bench"

[[fault]]
name = "way_disable_rule3"
patch = "eco/way_disable/faults/rule3_takes_disabled.patch"
build = "make way-src"
fails = "bench"

[[fault]]
name = "way_disable_steer_half"
patch = "eco/way_disable/faults/steer_half_missing.patch"
build = "make way-src"
fails = "bench"

[[fault]]
name = "way_disable_steer_way"
patch = "eco/way_disable/faults/steer_way_missing.patch"
build = "make way-src"
fails = "bench"

[[fault]]
name = "way_disable_all_ones"
patch = "eco/way_disable/faults/all_ones_taken.patch"
build = "make way-src"
fails = "bench"

[[fault]]
name = "way_disable_core_reset"
patch = "eco/way_disable/faults/reset_keeps_mask.patch"
build = "make way-src"
fails = "bench"

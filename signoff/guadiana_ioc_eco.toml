include = "signoff/guadiana_ioc.limits.toml"
name = "guadiana_ioc_eco"
design = "design.json"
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
synth = "build/synth/guadiana_ioc.v"
def = "build/eco/final/guadiana_ioc.def"
gds = "build/eco/final/guadiana_ioc.gds"

# Port isolation on the routed 1.0 block
# The reg_clk root buffer of 1.0 stays where it is and is now driven by the
# new clock buffer at the pin. Signals stop at M7, so everything above it is
# the grid.
[frozen]
start = "build/pnr/final/guadiana_ioc.def"
keep = ["logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["clkbuf_0_reg_clk", "port_buffer_reg_clk"]
reason = "the reg_clk tree gets a clock buffer at its pin in front of its 1.0 root"

# The rule of doc/integration.rst, Port isolation, gives 684 data inputs and
# reg_clk on the 1.0 layout. Each takes two nets: the pin net to the buffer and
# the buffer's new net to the loads.
[[goal]]
figure = "cells_added"
min = 685
max = 685

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1370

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

[[allow]]
what = "unread_input"
names = ["csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[15]",
         "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]",
         "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "reserved bits of CONTROL; no writable register has a field there"

include = "signoff/guadiana_ioc.limits.toml"
name = "guadiana_ioc_low_power"
design = "build/low_power/design.json"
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
synth = "build/low_power/synth/guadiana_ioc.v"
def = "build/low_power/pnr/final/guadiana_ioc.def"
gds = "build/low_power/pnr/final/guadiana_ioc.gds"

# A new layout of the 1.2 function, a drop-in for the chip
[frozen]
start = "build/way_disable/pnr/final/guadiana_ioc.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.3 replaces the 1.2 block in the chip without a change at the top"

# Power on the workload
# 79.2 mW for release 1.2.1, of which 38.0 mW are the specification's fixed
# macro figures. The standard-cell bound is 90% of sign-off's figure for the
# rebuilt 1.2 layout (runs/power_baseline).
[[goal]]
figure = "power_mw"
max = 62.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 10.179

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

# Faults in the clock gating
# Each changes a line of the gating patch, and make lp-src builds the copy
# again. Both were run against the bench before they were listed here.
[[fault]]
name = "merge_gate_closed"
patch = "eco/low_power/faults/merge_gate_closed.patch"
build = "make lp-src"
fails = "bench"

[[fault]]
name = "walk_tag_gate_closed"
patch = "eco/low_power/faults/walk_tag_gate_closed.patch"
build = "make lp-src"
fails = "bench"

# Faults in the repairs of 1.3.1 and 1.3.2
# Each undoes one repair by a one-line change to its patch, and the bench's
# repairs cases must fail on it. Since 1.3.2 a reallocation is dropped in
# one place, so realloc_kept keeps every reallocation rather than ignoring
# a take alone, which the free-entry drop now also covers.
[[fault]]
name = "assertion_unguarded"
patch = "eco/low_power/faults/assertion_unguarded.patch"
build = "make lp-src"
fails = "bench"

[[fault]]
name = "corrected_at_write"
patch = "eco/low_power/faults/corrected_at_write.patch"
build = "make lp-src"
fails = "bench"

[[fault]]
name = "realloc_kept"
patch = "eco/low_power/faults/realloc_kept.patch"
build = "make lp-src"
fails = "bench"

[[fault]]
name = "free_entry_ignored"
patch = "eco/low_power/faults/free_entry_ignored.patch"
build = "make lp-src"
fails = "bench"

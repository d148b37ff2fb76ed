include = "signoff/pbr_decoder.limits.toml"
name = "pbr_decoder-1.1-$revision"
design = "$design_file"
patience = 3

[vars]
revision = "base"
design_file = "design.eco.json"

[files]
synth = "build/$revision/1_synth.v"
odb = "build/$revision/6_final.odb"
gds = "build/$revision/6_final.gds"

# FROZEN AGAINST RELEASE 1.0
# Release 1.1 is laid out anew from the patched copy, so its cells, clock tree and wires
# are its own. What the chip sees must stay: the floorplan of release 1.0, built again
# from the released RTL (make release-floorplan), gives the pins, the outline and the
# grid straps on M8 and M9.
[frozen]
start = "build/release-1.0/$revision/2_floorplan.odb"
keep = ["pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "a new layout of release 1.0's floorplan, whose pins, outline and top grid layers the chip has already placed"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both reset pins are asynchronous to the clocks and pass, for assertion and release, through a two-stage synchronizer, rst_n on clk and aresetn on aclk; the core reset is the rst_n synchronizer's output taken again by a register on aclk, which is related to clk"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# SCAN PORTS IN FUNCTIONAL MODE
# The scan data pins reach only SI pins and chain ends. In the functional mode scan_in
# is held static by the chip, so its budget is 0.70 ns, as the SDC states.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.80]

# SHIFT-MODE PORT BUDGETS
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch sits where a scan chain passes from clk flops to aclk flops, so that shift timing holds across the two trees"

# AXI4-LITE BITS WITHOUT A FUNCTION
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of a response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1:0 are ignored as the specification states"

# CREDIT LOOP AT EVERY RETURN DELAY
# The workload of the patched bench runs at switch-core credit return delays 0 to 4, and
# the unpinned phase at 4 needs the full depth of 20 at hop selection.
[[goal]]
figure = "bench_headers_per_cycle_d0"
min = 2.0

[[goal]]
figure = "bench_headers_per_cycle_d1"
min = 2.0

[[goal]]
figure = "bench_headers_per_cycle_d2"
min = 2.0

[[goal]]
figure = "bench_headers_per_cycle_d3"
min = 2.0

[[goal]]
figure = "bench_headers_per_cycle_d4"
min = 2.0

[[goal]]
figure = "bench_headers_per_cycle_d4_unpinned"
min = 2.0

[[goal]]
figure = "bench_latency_cycles_d4"
max = 12

[[goal]]
figure = "bench_latency_cycles_d4_unpinned"
max = 12

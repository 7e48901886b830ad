include = "signoff/pdu.limits.toml"
design = "design.json"

# Compiling the gate-level bench took 48 of the standard 60 minutes while other runs shared the machine.
patience = 2

[vars]
slice_views = "build/pdu_slice/views"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pdu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdu.shift.sdc"]

# RESULTS
[files]
synth = "build/pdu/synth/synth.v"
def = "build/pdu/5_final.def"
gds = "build/pdu/5_final.gds"

# PORT BUDGETS
# Scan ports keep 40% of the core period outside in the functional mode, and every port 40% of the
# scan period in shift.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.2836]
output_ns = [0.0, 0.2836]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name = "pdu_slice"
lef = "$slice_views/pdu_slice.lef"
gds = "$slice_views/pdu_slice.gds"
lib = { slow = "$slice_views/pdu_slice_slow.lib", typical = "$slice_views/pdu_slice_typical.lib", fast = "$slice_views/pdu_slice_fast.lib" }

# CROSSINGS
# The raw rx reset pins also enter the slices, whose own sign-off checks the synchronizer inside.
[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_slice*.rx_rst_n"]
modes = ["func"]
reason = "raw rx reset into the slice, synchronized there by two plain flops on rx_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "rx_rst_n*"]
modes = ["func"]
reason = "reset pins, synchronized by two plain flops on each clock that they reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice*.gate_wake", "u_slice*.gate_wptr"]
reason = "each slice's wake flag and Gray write pointer on its rx_clk, into two flops on the ungated core branch"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan data into the first flop of each slice chain; scan_en is low in the functional mode, so the flop's scan mux takes its data input and scan_in is never captured, which the slice's timing view cannot show"

# AXI WORD ACCESS
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word and accesses are word-aligned, so the two low address bits are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test enable of inferred clock gates are added in the layout"

include = "signoff/pdu_slice.limits.toml"
design = "designs/pdu_slice.json"

# Compiling the gate-level bench for the power and IR activity had not ended after the standard
# 60 minutes while the bench, mutant and coverage builds shared the machine.
patience = 3

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pdu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdu_slice.shift.sdc"]

# RESULTS
[files]
synth = "build/pdu_slice/synth/synth.v"
def = "build/pdu_slice/5_final.def"
gds = "build/pdu_slice/5_final.gds"

# PORT BUDGETS
# The slice's own budgets, derived in its functional constraints: the top's port budget plus 40 ps
# on rx_ and pl_, with rx inputs 80 ps ahead of the mean clock for hold, 40% of the period for
# registers of the top, the SRAM read less the SRAM clock's lead and the SRAM hold on ctx_ and pool_,
# and the tag table's path on tag_. In shift, 40% of the scan period on every port.
[[timing.port]]
name = ["rx_valid", "rx_data", "rx_first", "rx_last", "rx_bytes", "rx_conn", "rx_seq"]
modes = ["func"]
input_ns = [-0.08, 1.19]

[[timing.port]]
name = ["rx_ready", "rx_refuse_*"]
modes = ["func"]
output_ns = [0.0, 1.19]

[[timing.port]]
name = ["pl_*"]
modes = ["func"]
input_ns = [0.0, 0.395]
output_ns = [0.0, 0.395]

[[timing.port]]
name = ["ctx_*", "pool_*"]
modes = ["func"]
input_ns = [0.0, 0.2198]
output_ns = [-0.055, 0.2836]

[[timing.port]]
name = ["tag_req*"]
modes = ["func"]
output_ns = [0.0, 0.4254]

[[timing.port]]
name = ["tag_resp*"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["tag_fence_*", "ev_*", "host_*", "gate_*", "core_rst_n", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.2836]
output_ns = [0.0, 0.2836]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SRAMS OF THE TOP
# The bench runs the slice where it stands in the top, beside these macros.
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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "The raw rx reset pin is synchronized by two plain flops on rx_clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.rx_request*", "u_ingress.refuse_ack*"]
reason = "The rx side's hold request and the refusal acknowledge cross into core_clk through two flops each."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.core_done*", "u_ingress.rptr_gray*", "u_ingress.core_request_n*"]
reason = "The core side's done and hold request and the Gray read pointer cross into rx_clk through two flops each."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.refuse_toggle*"]
reason = "The refusal toggle crosses into rx_clk through two flops and is cleared only while the rx side is held, which then waits for the cleared toggle, so its order against the hold request does not matter."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.refuse_drop*"]
reason = "The core reset's drop flag crosses into rx_clk through two flops. It rises in the cycle that the core side asserts its hold request (core_request_n low), which holds the rx side at once through its asynchronous reset. The request stays asserted for the whole core reset (at least 20 core cycles, over five rx_clk cycles) and its release crosses back through two more flops, so the flag has arrived before the hold can end. While the flag is high the rx side only keeps its acknowledge cleared and sends nothing, so its order against the toggle can delay a refusal but never loses or repeats one."

[[crossing]]
scheme = "qualified"
from = ["u_ingress.refuse_hold_*"]
reason = "The refusal fields are held still on the core side until the synchronized toggle has been acknowledged."

[[crossing]]
scheme = "other"
from = ["u_ingress.entry_*", "u_ingress.g_half_beats.entry_*"]
reason = "The FIFO words, with DATA_BYTES 16 also each beat's upper-half sequence, are read only after the Gray write pointer has passed the top's synchronizer and returned on gate_wptr_sync."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test enable of inferred clock gates are added after placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice needs no test mode of its own: the top's root muxes bring scan_clk to its clock pins, and its clock gates pass the clock in shift through scan_en; the port keeps the slice's test pins the same as the top's"

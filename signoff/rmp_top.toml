include = "signoff/rmp_top.limits.toml"
design = "designs/rmp_top.json"

[files]
synth = "build/rmp_top/synth.v"
def = "build/rmp_top/final.def"

[[mode]]
name = "func"
sdc = ["constraints/rmp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmp_top.shift.sdc"]

# ports without a locked budget: clocks, resets and test ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is synchronized by the plain two-stage u_clk_reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "presetn is synchronized by the plain two-stage u_pclk_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode takes the reset synchronizers out of the path, so the tester drives the resets directly"

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_apb.acknowledge_q", "u_config.irq_q"]
reason = "request and acknowledge of the four-phase handshake, and the level interrupt, each pass a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_address_q", "u_apb.hold_write_q", "u_apb.hold_wdata_q"]
reason = "held on the pclk side while the request is up; the clk side loads them only after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_rdata_q", "u_apb.response_error_q"]
reason = "held on the clk side while the acknowledge is up; the pclk side loads them only after the acknowledge's synchronizer"

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# the channel partition, hardened
[[macro]]
name = "rmp_chan"
lef = "build/rmp_chan/rmp_chan.lef"
gds = "build/rmp_chan/final.gds"
lib = { slow = "build/rmp_chan/rmp_chan_ss.lib", typical = "build/rmp_chan/rmp_chan_tt.lib", fast = "build/rmp_chan/rmp_chan_ff.lib" }

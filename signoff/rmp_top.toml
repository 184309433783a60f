include = "signoff/rmp_top.limits.toml"
design = "designs/rmp_top.json"
# four partitions and 29,000 cells of its own: the tools get twice the usual time
patience = 2

[files]
synth = "build/rmp_top/synth.v"
def = "build/rmp_top/final.def"
gds = "build/rmp_top/final.gds"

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

# inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["ing0_req[0]", "ing0_req[1]", "ing0_req[2]", "ing0_req[3]", "ing0_req[4]", "ing0_req[5]",
         "ing1_req[0]", "ing1_req[1]", "ing1_req[2]", "ing1_req[3]", "ing1_req[4]", "ing1_req[5]"]
reason = "bits 5:0 of a request's byte address are the offset in a 64-byte line, which is carried nowhere"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB slave decodes apb_paddr[11:2]; bits 1:0 of the byte address are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave starts its handshake into the clk domain when apb_psel rises and raises apb_pready only after the acknowledge has crossed back, several pclk cycles later, so the access phase is never shorter than penable would make it"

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
report = "build/signoff/rmp_chan/report.json"

# supply: the chip's bumps, in two rows at a quarter and three quarters of the height, VDD and VSS alternating on
# the M9 straps (Megapode-RMP floorplan, Power grid); each bump is five points along its strap under a 16 um pad
# Written by: python3 flow/power_sources.py rmp_top
[power]
sources.VDD = [
  ["M9", 5.664, 17.380], ["M9", 5.664, 21.380], ["M9", 5.664, 25.380], ["M9", 5.664, 29.380],
  ["M9", 5.664, 33.380], ["M9", 48.864, 17.380], ["M9", 48.864, 21.380], ["M9", 48.864, 25.380],
  ["M9", 48.864, 29.380], ["M9", 48.864, 33.380], ["M9", 92.064, 17.380], ["M9", 92.064, 21.380],
  ["M9", 92.064, 25.380], ["M9", 92.064, 29.380], ["M9", 92.064, 33.380], ["M9", 135.264, 17.380],
  ["M9", 135.264, 21.380], ["M9", 135.264, 25.380], ["M9", 135.264, 29.380], ["M9", 135.264, 33.380],
  ["M9", 178.464, 17.380], ["M9", 178.464, 21.380], ["M9", 178.464, 25.380], ["M9", 178.464, 29.380],
  ["M9", 178.464, 33.380], ["M9", 221.664, 17.380], ["M9", 221.664, 21.380], ["M9", 221.664, 25.380],
  ["M9", 221.664, 29.380], ["M9", 221.664, 33.380], ["M9", 264.864, 17.380], ["M9", 264.864, 21.380],
  ["M9", 264.864, 25.380], ["M9", 264.864, 29.380], ["M9", 264.864, 33.380], ["M9", 308.064, 17.380],
  ["M9", 308.064, 21.380], ["M9", 308.064, 25.380], ["M9", 308.064, 29.380], ["M9", 308.064, 33.380],
  ["M9", 351.264, 17.380], ["M9", 351.264, 21.380], ["M9", 351.264, 25.380], ["M9", 351.264, 29.380],
  ["M9", 351.264, 33.380], ["M9", 394.464, 17.380], ["M9", 394.464, 21.380], ["M9", 394.464, 25.380],
  ["M9", 394.464, 29.380], ["M9", 394.464, 33.380], ["M9", 27.264, 68.140], ["M9", 27.264, 72.140],
  ["M9", 27.264, 76.140], ["M9", 27.264, 80.140], ["M9", 27.264, 84.140], ["M9", 70.464, 68.140],
  ["M9", 70.464, 72.140], ["M9", 70.464, 76.140], ["M9", 70.464, 80.140], ["M9", 70.464, 84.140],
  ["M9", 113.664, 68.140], ["M9", 113.664, 72.140], ["M9", 113.664, 76.140], ["M9", 113.664, 80.140],
  ["M9", 113.664, 84.140], ["M9", 156.864, 68.140], ["M9", 156.864, 72.140], ["M9", 156.864, 76.140],
  ["M9", 156.864, 80.140], ["M9", 156.864, 84.140], ["M9", 200.064, 68.140], ["M9", 200.064, 72.140],
  ["M9", 200.064, 76.140], ["M9", 200.064, 80.140], ["M9", 200.064, 84.140], ["M9", 243.264, 68.140],
  ["M9", 243.264, 72.140], ["M9", 243.264, 76.140], ["M9", 243.264, 80.140], ["M9", 243.264, 84.140],
  ["M9", 286.464, 68.140], ["M9", 286.464, 72.140], ["M9", 286.464, 76.140], ["M9", 286.464, 80.140],
  ["M9", 286.464, 84.140], ["M9", 329.664, 68.140], ["M9", 329.664, 72.140], ["M9", 329.664, 76.140],
  ["M9", 329.664, 80.140], ["M9", 329.664, 84.140], ["M9", 372.864, 68.140], ["M9", 372.864, 72.140],
  ["M9", 372.864, 76.140], ["M9", 372.864, 80.140], ["M9", 372.864, 84.140], ["M9", 416.064, 68.140],
  ["M9", 416.064, 72.140], ["M9", 416.064, 76.140], ["M9", 416.064, 80.140], ["M9", 416.064, 84.140],
]
sources.VSS = [
  ["M9", 30.064, 17.380], ["M9", 30.064, 21.380], ["M9", 30.064, 25.380], ["M9", 30.064, 29.380],
  ["M9", 30.064, 33.380], ["M9", 73.264, 17.380], ["M9", 73.264, 21.380], ["M9", 73.264, 25.380],
  ["M9", 73.264, 29.380], ["M9", 73.264, 33.380], ["M9", 116.464, 17.380], ["M9", 116.464, 21.380],
  ["M9", 116.464, 25.380], ["M9", 116.464, 29.380], ["M9", 116.464, 33.380], ["M9", 159.664, 17.380],
  ["M9", 159.664, 21.380], ["M9", 159.664, 25.380], ["M9", 159.664, 29.380], ["M9", 159.664, 33.380],
  ["M9", 202.864, 17.380], ["M9", 202.864, 21.380], ["M9", 202.864, 25.380], ["M9", 202.864, 29.380],
  ["M9", 202.864, 33.380], ["M9", 246.064, 17.380], ["M9", 246.064, 21.380], ["M9", 246.064, 25.380],
  ["M9", 246.064, 29.380], ["M9", 246.064, 33.380], ["M9", 289.264, 17.380], ["M9", 289.264, 21.380],
  ["M9", 289.264, 25.380], ["M9", 289.264, 29.380], ["M9", 289.264, 33.380], ["M9", 332.464, 17.380],
  ["M9", 332.464, 21.380], ["M9", 332.464, 25.380], ["M9", 332.464, 29.380], ["M9", 332.464, 33.380],
  ["M9", 375.664, 17.380], ["M9", 375.664, 21.380], ["M9", 375.664, 25.380], ["M9", 375.664, 29.380],
  ["M9", 375.664, 33.380], ["M9", 418.864, 17.380], ["M9", 418.864, 21.380], ["M9", 418.864, 25.380],
  ["M9", 418.864, 29.380], ["M9", 418.864, 33.380], ["M9", 8.464, 68.140], ["M9", 8.464, 72.140],
  ["M9", 8.464, 76.140], ["M9", 8.464, 80.140], ["M9", 8.464, 84.140], ["M9", 51.664, 68.140],
  ["M9", 51.664, 72.140], ["M9", 51.664, 76.140], ["M9", 51.664, 80.140], ["M9", 51.664, 84.140],
  ["M9", 94.864, 68.140], ["M9", 94.864, 72.140], ["M9", 94.864, 76.140], ["M9", 94.864, 80.140],
  ["M9", 94.864, 84.140], ["M9", 138.064, 68.140], ["M9", 138.064, 72.140], ["M9", 138.064, 76.140],
  ["M9", 138.064, 80.140], ["M9", 138.064, 84.140], ["M9", 181.264, 68.140], ["M9", 181.264, 72.140],
  ["M9", 181.264, 76.140], ["M9", 181.264, 80.140], ["M9", 181.264, 84.140], ["M9", 224.464, 68.140],
  ["M9", 224.464, 72.140], ["M9", 224.464, 76.140], ["M9", 224.464, 80.140], ["M9", 224.464, 84.140],
  ["M9", 267.664, 68.140], ["M9", 267.664, 72.140], ["M9", 267.664, 76.140], ["M9", 267.664, 80.140],
  ["M9", 267.664, 84.140], ["M9", 310.864, 68.140], ["M9", 310.864, 72.140], ["M9", 310.864, 76.140],
  ["M9", 310.864, 80.140], ["M9", 310.864, 84.140], ["M9", 354.064, 68.140], ["M9", 354.064, 72.140],
  ["M9", 354.064, 76.140], ["M9", 354.064, 80.140], ["M9", 354.064, 84.140], ["M9", 397.264, 68.140],
  ["M9", 397.264, 72.140], ["M9", 397.264, 76.140], ["M9", 397.264, 80.140], ["M9", 397.264, 84.140],
]

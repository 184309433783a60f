# Top level: sign-off settings of both grades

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

# supply: the chip's bumps, in four rows at an eighth, three, five and seven eighths of the height, VDD and VSS
# alternating on the M9 straps (Megapode-RMP floorplan, Power grid); each bump is five points along its strap under a
# 16 um pad
# Written by: python3 flow/power_sources.py rmp_top build/rmp_top/final.def
[power]
sources.VDD = [
  ["M9", 7.664, 4.690], ["M9", 7.664, 8.690], ["M9", 7.664, 12.690], ["M9", 7.664, 16.690],
  ["M9", 7.664, 20.690], ["M9", 50.864, 4.690], ["M9", 50.864, 8.690], ["M9", 50.864, 12.690],
  ["M9", 50.864, 16.690], ["M9", 50.864, 20.690], ["M9", 94.064, 4.690], ["M9", 94.064, 8.690],
  ["M9", 94.064, 12.690], ["M9", 94.064, 16.690], ["M9", 94.064, 20.690], ["M9", 137.264, 4.690],
  ["M9", 137.264, 8.690], ["M9", 137.264, 12.690], ["M9", 137.264, 16.690], ["M9", 137.264, 20.690],
  ["M9", 180.464, 4.690], ["M9", 180.464, 8.690], ["M9", 180.464, 12.690], ["M9", 180.464, 16.690],
  ["M9", 180.464, 20.690], ["M9", 223.664, 4.690], ["M9", 223.664, 8.690], ["M9", 223.664, 12.690],
  ["M9", 223.664, 16.690], ["M9", 223.664, 20.690], ["M9", 266.864, 4.690], ["M9", 266.864, 8.690],
  ["M9", 266.864, 12.690], ["M9", 266.864, 16.690], ["M9", 266.864, 20.690], ["M9", 310.064, 4.690],
  ["M9", 310.064, 8.690], ["M9", 310.064, 12.690], ["M9", 310.064, 16.690], ["M9", 310.064, 20.690],
  ["M9", 353.264, 4.690], ["M9", 353.264, 8.690], ["M9", 353.264, 12.690], ["M9", 353.264, 16.690],
  ["M9", 353.264, 20.690], ["M9", 396.464, 4.690], ["M9", 396.464, 8.690], ["M9", 396.464, 12.690],
  ["M9", 396.464, 16.690], ["M9", 396.464, 20.690], ["M9", 29.264, 30.070], ["M9", 29.264, 34.070],
  ["M9", 29.264, 38.070], ["M9", 29.264, 42.070], ["M9", 29.264, 46.070], ["M9", 72.464, 30.070],
  ["M9", 72.464, 34.070], ["M9", 72.464, 38.070], ["M9", 72.464, 42.070], ["M9", 72.464, 46.070],
  ["M9", 115.664, 30.070], ["M9", 115.664, 34.070], ["M9", 115.664, 38.070], ["M9", 115.664, 42.070],
  ["M9", 115.664, 46.070], ["M9", 158.864, 30.070], ["M9", 158.864, 34.070], ["M9", 158.864, 38.070],
  ["M9", 158.864, 42.070], ["M9", 158.864, 46.070], ["M9", 202.064, 30.070], ["M9", 202.064, 34.070],
  ["M9", 202.064, 38.070], ["M9", 202.064, 42.070], ["M9", 202.064, 46.070], ["M9", 245.264, 30.070],
  ["M9", 245.264, 34.070], ["M9", 245.264, 38.070], ["M9", 245.264, 42.070], ["M9", 245.264, 46.070],
  ["M9", 288.464, 30.070], ["M9", 288.464, 34.070], ["M9", 288.464, 38.070], ["M9", 288.464, 42.070],
  ["M9", 288.464, 46.070], ["M9", 331.664, 30.070], ["M9", 331.664, 34.070], ["M9", 331.664, 38.070],
  ["M9", 331.664, 42.070], ["M9", 331.664, 46.070], ["M9", 374.864, 30.070], ["M9", 374.864, 34.070],
  ["M9", 374.864, 38.070], ["M9", 374.864, 42.070], ["M9", 374.864, 46.070], ["M9", 418.064, 30.070],
  ["M9", 418.064, 34.070], ["M9", 418.064, 38.070], ["M9", 418.064, 42.070], ["M9", 418.064, 46.070],
  ["M9", 7.664, 55.450], ["M9", 7.664, 59.450], ["M9", 7.664, 63.450], ["M9", 7.664, 67.450],
  ["M9", 7.664, 71.450], ["M9", 50.864, 55.450], ["M9", 50.864, 59.450], ["M9", 50.864, 63.450],
  ["M9", 50.864, 67.450], ["M9", 50.864, 71.450], ["M9", 94.064, 55.450], ["M9", 94.064, 59.450],
  ["M9", 94.064, 63.450], ["M9", 94.064, 67.450], ["M9", 94.064, 71.450], ["M9", 137.264, 55.450],
  ["M9", 137.264, 59.450], ["M9", 137.264, 63.450], ["M9", 137.264, 67.450], ["M9", 137.264, 71.450],
  ["M9", 180.464, 55.450], ["M9", 180.464, 59.450], ["M9", 180.464, 63.450], ["M9", 180.464, 67.450],
  ["M9", 180.464, 71.450], ["M9", 223.664, 55.450], ["M9", 223.664, 59.450], ["M9", 223.664, 63.450],
  ["M9", 223.664, 67.450], ["M9", 223.664, 71.450], ["M9", 266.864, 55.450], ["M9", 266.864, 59.450],
  ["M9", 266.864, 63.450], ["M9", 266.864, 67.450], ["M9", 266.864, 71.450], ["M9", 310.064, 55.450],
  ["M9", 310.064, 59.450], ["M9", 310.064, 63.450], ["M9", 310.064, 67.450], ["M9", 310.064, 71.450],
  ["M9", 353.264, 55.450], ["M9", 353.264, 59.450], ["M9", 353.264, 63.450], ["M9", 353.264, 67.450],
  ["M9", 353.264, 71.450], ["M9", 396.464, 55.450], ["M9", 396.464, 59.450], ["M9", 396.464, 63.450],
  ["M9", 396.464, 67.450], ["M9", 396.464, 71.450], ["M9", 29.264, 80.830], ["M9", 29.264, 84.830],
  ["M9", 29.264, 88.830], ["M9", 29.264, 92.830], ["M9", 29.264, 96.830], ["M9", 72.464, 80.830],
  ["M9", 72.464, 84.830], ["M9", 72.464, 88.830], ["M9", 72.464, 92.830], ["M9", 72.464, 96.830],
  ["M9", 115.664, 80.830], ["M9", 115.664, 84.830], ["M9", 115.664, 88.830], ["M9", 115.664, 92.830],
  ["M9", 115.664, 96.830], ["M9", 158.864, 80.830], ["M9", 158.864, 84.830], ["M9", 158.864, 88.830],
  ["M9", 158.864, 92.830], ["M9", 158.864, 96.830], ["M9", 202.064, 80.830], ["M9", 202.064, 84.830],
  ["M9", 202.064, 88.830], ["M9", 202.064, 92.830], ["M9", 202.064, 96.830], ["M9", 245.264, 80.830],
  ["M9", 245.264, 84.830], ["M9", 245.264, 88.830], ["M9", 245.264, 92.830], ["M9", 245.264, 96.830],
  ["M9", 288.464, 80.830], ["M9", 288.464, 84.830], ["M9", 288.464, 88.830], ["M9", 288.464, 92.830],
  ["M9", 288.464, 96.830], ["M9", 331.664, 80.830], ["M9", 331.664, 84.830], ["M9", 331.664, 88.830],
  ["M9", 331.664, 92.830], ["M9", 331.664, 96.830], ["M9", 374.864, 80.830], ["M9", 374.864, 84.830],
  ["M9", 374.864, 88.830], ["M9", 374.864, 92.830], ["M9", 374.864, 96.830], ["M9", 418.064, 80.830],
  ["M9", 418.064, 84.830], ["M9", 418.064, 88.830], ["M9", 418.064, 92.830], ["M9", 418.064, 96.830],
]
sources.VSS = [
  ["M9", 26.464, 4.690], ["M9", 26.464, 8.690], ["M9", 26.464, 12.690], ["M9", 26.464, 16.690],
  ["M9", 26.464, 20.690], ["M9", 69.664, 4.690], ["M9", 69.664, 8.690], ["M9", 69.664, 12.690],
  ["M9", 69.664, 16.690], ["M9", 69.664, 20.690], ["M9", 112.864, 4.690], ["M9", 112.864, 8.690],
  ["M9", 112.864, 12.690], ["M9", 112.864, 16.690], ["M9", 112.864, 20.690], ["M9", 156.064, 4.690],
  ["M9", 156.064, 8.690], ["M9", 156.064, 12.690], ["M9", 156.064, 16.690], ["M9", 156.064, 20.690],
  ["M9", 199.264, 4.690], ["M9", 199.264, 8.690], ["M9", 199.264, 12.690], ["M9", 199.264, 16.690],
  ["M9", 199.264, 20.690], ["M9", 242.464, 4.690], ["M9", 242.464, 8.690], ["M9", 242.464, 12.690],
  ["M9", 242.464, 16.690], ["M9", 242.464, 20.690], ["M9", 285.664, 4.690], ["M9", 285.664, 8.690],
  ["M9", 285.664, 12.690], ["M9", 285.664, 16.690], ["M9", 285.664, 20.690], ["M9", 328.864, 4.690],
  ["M9", 328.864, 8.690], ["M9", 328.864, 12.690], ["M9", 328.864, 16.690], ["M9", 328.864, 20.690],
  ["M9", 372.064, 4.690], ["M9", 372.064, 8.690], ["M9", 372.064, 12.690], ["M9", 372.064, 16.690],
  ["M9", 372.064, 20.690], ["M9", 415.264, 4.690], ["M9", 415.264, 8.690], ["M9", 415.264, 12.690],
  ["M9", 415.264, 16.690], ["M9", 415.264, 20.690], ["M9", 4.864, 30.070], ["M9", 4.864, 34.070],
  ["M9", 4.864, 38.070], ["M9", 4.864, 42.070], ["M9", 4.864, 46.070], ["M9", 48.064, 30.070],
  ["M9", 48.064, 34.070], ["M9", 48.064, 38.070], ["M9", 48.064, 42.070], ["M9", 48.064, 46.070],
  ["M9", 91.264, 30.070], ["M9", 91.264, 34.070], ["M9", 91.264, 38.070], ["M9", 91.264, 42.070],
  ["M9", 91.264, 46.070], ["M9", 134.464, 30.070], ["M9", 134.464, 34.070], ["M9", 134.464, 38.070],
  ["M9", 134.464, 42.070], ["M9", 134.464, 46.070], ["M9", 177.664, 30.070], ["M9", 177.664, 34.070],
  ["M9", 177.664, 38.070], ["M9", 177.664, 42.070], ["M9", 177.664, 46.070], ["M9", 220.864, 30.070],
  ["M9", 220.864, 34.070], ["M9", 220.864, 38.070], ["M9", 220.864, 42.070], ["M9", 220.864, 46.070],
  ["M9", 264.064, 30.070], ["M9", 264.064, 34.070], ["M9", 264.064, 38.070], ["M9", 264.064, 42.070],
  ["M9", 264.064, 46.070], ["M9", 307.264, 30.070], ["M9", 307.264, 34.070], ["M9", 307.264, 38.070],
  ["M9", 307.264, 42.070], ["M9", 307.264, 46.070], ["M9", 350.464, 30.070], ["M9", 350.464, 34.070],
  ["M9", 350.464, 38.070], ["M9", 350.464, 42.070], ["M9", 350.464, 46.070], ["M9", 393.664, 30.070],
  ["M9", 393.664, 34.070], ["M9", 393.664, 38.070], ["M9", 393.664, 42.070], ["M9", 393.664, 46.070],
  ["M9", 26.464, 55.450], ["M9", 26.464, 59.450], ["M9", 26.464, 63.450], ["M9", 26.464, 67.450],
  ["M9", 26.464, 71.450], ["M9", 69.664, 55.450], ["M9", 69.664, 59.450], ["M9", 69.664, 63.450],
  ["M9", 69.664, 67.450], ["M9", 69.664, 71.450], ["M9", 112.864, 55.450], ["M9", 112.864, 59.450],
  ["M9", 112.864, 63.450], ["M9", 112.864, 67.450], ["M9", 112.864, 71.450], ["M9", 156.064, 55.450],
  ["M9", 156.064, 59.450], ["M9", 156.064, 63.450], ["M9", 156.064, 67.450], ["M9", 156.064, 71.450],
  ["M9", 199.264, 55.450], ["M9", 199.264, 59.450], ["M9", 199.264, 63.450], ["M9", 199.264, 67.450],
  ["M9", 199.264, 71.450], ["M9", 242.464, 55.450], ["M9", 242.464, 59.450], ["M9", 242.464, 63.450],
  ["M9", 242.464, 67.450], ["M9", 242.464, 71.450], ["M9", 285.664, 55.450], ["M9", 285.664, 59.450],
  ["M9", 285.664, 63.450], ["M9", 285.664, 67.450], ["M9", 285.664, 71.450], ["M9", 328.864, 55.450],
  ["M9", 328.864, 59.450], ["M9", 328.864, 63.450], ["M9", 328.864, 67.450], ["M9", 328.864, 71.450],
  ["M9", 372.064, 55.450], ["M9", 372.064, 59.450], ["M9", 372.064, 63.450], ["M9", 372.064, 67.450],
  ["M9", 372.064, 71.450], ["M9", 415.264, 55.450], ["M9", 415.264, 59.450], ["M9", 415.264, 63.450],
  ["M9", 415.264, 67.450], ["M9", 415.264, 71.450], ["M9", 4.864, 80.830], ["M9", 4.864, 84.830],
  ["M9", 4.864, 88.830], ["M9", 4.864, 92.830], ["M9", 4.864, 96.830], ["M9", 48.064, 80.830],
  ["M9", 48.064, 84.830], ["M9", 48.064, 88.830], ["M9", 48.064, 92.830], ["M9", 48.064, 96.830],
  ["M9", 91.264, 80.830], ["M9", 91.264, 84.830], ["M9", 91.264, 88.830], ["M9", 91.264, 92.830],
  ["M9", 91.264, 96.830], ["M9", 134.464, 80.830], ["M9", 134.464, 84.830], ["M9", 134.464, 88.830],
  ["M9", 134.464, 92.830], ["M9", 134.464, 96.830], ["M9", 177.664, 80.830], ["M9", 177.664, 84.830],
  ["M9", 177.664, 88.830], ["M9", 177.664, 92.830], ["M9", 177.664, 96.830], ["M9", 220.864, 80.830],
  ["M9", 220.864, 84.830], ["M9", 220.864, 88.830], ["M9", 220.864, 92.830], ["M9", 220.864, 96.830],
  ["M9", 264.064, 80.830], ["M9", 264.064, 84.830], ["M9", 264.064, 88.830], ["M9", 264.064, 92.830],
  ["M9", 264.064, 96.830], ["M9", 307.264, 80.830], ["M9", 307.264, 84.830], ["M9", 307.264, 88.830],
  ["M9", 307.264, 92.830], ["M9", 307.264, 96.830], ["M9", 350.464, 80.830], ["M9", 350.464, 84.830],
  ["M9", 350.464, 88.830], ["M9", 350.464, 92.830], ["M9", 350.464, 96.830], ["M9", 393.664, 80.830],
  ["M9", 393.664, 84.830], ["M9", 393.664, 88.830], ["M9", 393.664, 92.830], ["M9", 393.664, 96.830],
]

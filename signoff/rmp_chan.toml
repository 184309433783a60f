include = "signoff/rmp_chan.limits.toml"
design = "designs/rmp_chan.json"

[files]
synth = "build/rmp_chan/synth.v"
def = "build/rmp_chan/final.def"
gds = "build/rmp_chan/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmp_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmp_chan.shift.sdc"]

# every port: the top's strong end buffers drive and load it
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

# request and configuration buses: one unrepeated stage from the top's east register column
[[timing.port]]
name = "req_valid"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "req_data*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"

# credit and completion bus back to the top, over 290 um of M6 at most (51 fF)
[[timing.port]]
name = "req_credit"
output_ns = [0.0, 0.300]
load_ff = 52.0

[[timing.port]]
name = "cpl*"
output_ns = [0.0, 0.300]
load_ff = 52.0

# scheduler: the top's locked sch* budgets, plus the short wire and the skew between the levels' trees
# The south inputs come through one buffer from the top's ports, whose data may change 100 ps before this
# partition's registers see the clock, so their minimum budget is below zero and the partition holds them itself.
[[timing.port]]
name = "sch_crd_*"
modes = ["func"]
input_ns = [-0.100, 0.400]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "sch_crd_*"
modes = ["shift"]
input_ns = [-0.100, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.100, 0.300]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.100, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "sch_ready"
modes = ["func"]
output_ns = [0.0, 0.370]
load_ff = 6.0

[[timing.port]]
name = "sch_cmd*"
modes = ["func"]
output_ns = [0.0, 0.370]
load_ff = 6.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["req_data[58]", "req_data[59]"]
reason = "only QoS bits 3:2 of a request (req_data[61:60]) become the command's priority; bits 1:0 are carried but not used"

[[allow]]
what = "unread_input"
names = ["cfg_data[32]", "cfg_data[33]", "cfg_data[34]", "cfg_data[35]"]
reason = "bits 35:32 of the configuration bus are 0 in both the address and the data beat"

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top's synchronized reset is synchronized again by the plain two-stage u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode takes the reset synchronizer out of the path, so the tester drives the reset directly"

# SRAMs, with the project's own models
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# the top's bitmap SRAM, for the testbench around the partition
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# supply: the top's M7 straps feed the partition's M6 pins where they cross them over u_chan0, every 10.8 um
# Written by: python3 flow/power_sources.py rmp_chan build/rmp_chan/rmp_chan.lef
[power]
sources.VDD = [
  ["M6", 9.616, 1.977], ["M6", 20.416, 1.977], ["M6", 31.216, 1.977], ["M6", 42.016, 1.977],
  ["M6", 52.816, 1.977], ["M6", 63.616, 1.977], ["M6", 9.616, 7.377], ["M6", 20.416, 7.377],
  ["M6", 31.216, 7.377], ["M6", 42.016, 7.377], ["M6", 52.816, 7.377], ["M6", 63.616, 7.377],
  ["M6", 9.616, 12.777], ["M6", 20.416, 12.777], ["M6", 31.216, 12.777], ["M6", 42.016, 12.777],
  ["M6", 52.816, 12.777], ["M6", 63.616, 12.777], ["M6", 9.616, 18.177], ["M6", 20.416, 18.177],
  ["M6", 31.216, 18.177], ["M6", 42.016, 18.177], ["M6", 52.816, 18.177], ["M6", 63.616, 18.177],
  ["M6", 9.616, 23.577], ["M6", 20.416, 23.577], ["M6", 31.216, 23.577], ["M6", 42.016, 23.577],
  ["M6", 52.816, 23.577], ["M6", 63.616, 23.577], ["M6", 9.616, 28.977], ["M6", 20.416, 28.977],
  ["M6", 31.216, 28.977], ["M6", 42.016, 28.977], ["M6", 52.816, 28.977], ["M6", 63.616, 28.977],
  ["M6", 9.616, 34.377], ["M6", 20.416, 34.377], ["M6", 31.216, 34.377], ["M6", 42.016, 34.377],
  ["M6", 52.816, 34.377], ["M6", 63.616, 34.377], ["M6", 9.616, 39.777], ["M6", 20.416, 39.777],
  ["M6", 31.216, 39.777], ["M6", 42.016, 39.777], ["M6", 52.816, 39.777], ["M6", 63.616, 39.777],
  ["M6", 9.616, 45.177], ["M6", 20.416, 45.177], ["M6", 31.216, 45.177], ["M6", 42.016, 45.177],
  ["M6", 52.816, 45.177], ["M6", 63.616, 45.177], ["M6", 9.616, 50.577], ["M6", 20.416, 50.577],
  ["M6", 31.216, 50.577], ["M6", 42.016, 50.577], ["M6", 52.816, 50.577], ["M6", 63.616, 50.577],
  ["M6", 9.616, 85.816], ["M6", 20.416, 85.816], ["M6", 31.216, 85.816], ["M6", 42.016, 85.816],
  ["M6", 52.816, 85.816], ["M6", 63.616, 85.816], ["M6", 9.616, 91.216], ["M6", 20.416, 91.216],
  ["M6", 31.216, 91.216], ["M6", 42.016, 91.216], ["M6", 52.816, 91.216], ["M6", 63.616, 91.216],
]
sources.VSS = [
  ["M6", 10.352, 1.593], ["M6", 21.152, 1.593], ["M6", 31.952, 1.593], ["M6", 42.752, 1.593],
  ["M6", 53.552, 1.593], ["M6", 64.352, 1.593], ["M6", 10.352, 6.993], ["M6", 21.152, 6.993],
  ["M6", 31.952, 6.993], ["M6", 42.752, 6.993], ["M6", 53.552, 6.993], ["M6", 64.352, 6.993],
  ["M6", 10.352, 12.393], ["M6", 21.152, 12.393], ["M6", 31.952, 12.393], ["M6", 42.752, 12.393],
  ["M6", 53.552, 12.393], ["M6", 64.352, 12.393], ["M6", 10.352, 17.793], ["M6", 21.152, 17.793],
  ["M6", 31.952, 17.793], ["M6", 42.752, 17.793], ["M6", 53.552, 17.793], ["M6", 64.352, 17.793],
  ["M6", 10.352, 23.193], ["M6", 21.152, 23.193], ["M6", 31.952, 23.193], ["M6", 42.752, 23.193],
  ["M6", 53.552, 23.193], ["M6", 64.352, 23.193], ["M6", 10.352, 28.593], ["M6", 21.152, 28.593],
  ["M6", 31.952, 28.593], ["M6", 42.752, 28.593], ["M6", 53.552, 28.593], ["M6", 64.352, 28.593],
  ["M6", 10.352, 33.993], ["M6", 21.152, 33.993], ["M6", 31.952, 33.993], ["M6", 42.752, 33.993],
  ["M6", 53.552, 33.993], ["M6", 64.352, 33.993], ["M6", 10.352, 39.393], ["M6", 21.152, 39.393],
  ["M6", 31.952, 39.393], ["M6", 42.752, 39.393], ["M6", 53.552, 39.393], ["M6", 64.352, 39.393],
  ["M6", 10.352, 44.793], ["M6", 21.152, 44.793], ["M6", 31.952, 44.793], ["M6", 42.752, 44.793],
  ["M6", 53.552, 44.793], ["M6", 64.352, 44.793], ["M6", 10.352, 50.193], ["M6", 21.152, 50.193],
  ["M6", 31.952, 50.193], ["M6", 42.752, 50.193], ["M6", 53.552, 50.193], ["M6", 64.352, 50.193],
  ["M6", 10.352, 85.432], ["M6", 21.152, 85.432], ["M6", 31.952, 85.432], ["M6", 42.752, 85.432],
  ["M6", 53.552, 85.432], ["M6", 64.352, 85.432], ["M6", 10.352, 90.832], ["M6", 21.152, 90.832],
  ["M6", 31.952, 90.832], ["M6", 42.752, 90.832], ["M6", 53.552, 90.832], ["M6", 64.352, 90.832],
]

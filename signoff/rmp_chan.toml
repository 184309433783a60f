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
# Written by: python3 flow/power_sources.py rmp_chan build/rmp_chan/rmp_chan.lef build/rmp_top/final.def
[power]
sources.VDD = [
  ["M6", 10.080, 1.977], ["M6", 20.880, 1.977], ["M6", 31.680, 1.977], ["M6", 42.480, 1.977],
  ["M6", 53.280, 1.977], ["M6", 64.080, 1.977], ["M6", 10.080, 7.377], ["M6", 20.880, 7.377],
  ["M6", 31.680, 7.377], ["M6", 42.480, 7.377], ["M6", 53.280, 7.377], ["M6", 64.080, 7.377],
  ["M6", 10.080, 12.777], ["M6", 20.880, 12.777], ["M6", 31.680, 12.777], ["M6", 42.480, 12.777],
  ["M6", 53.280, 12.777], ["M6", 64.080, 12.777], ["M6", 10.080, 18.177], ["M6", 20.880, 18.177],
  ["M6", 31.680, 18.177], ["M6", 42.480, 18.177], ["M6", 53.280, 18.177], ["M6", 64.080, 18.177],
  ["M6", 10.080, 23.577], ["M6", 20.880, 23.577], ["M6", 31.680, 23.577], ["M6", 42.480, 23.577],
  ["M6", 53.280, 23.577], ["M6", 64.080, 23.577], ["M6", 10.080, 28.977], ["M6", 20.880, 28.977],
  ["M6", 31.680, 28.977], ["M6", 42.480, 28.977], ["M6", 53.280, 28.977], ["M6", 64.080, 28.977],
  ["M6", 10.080, 34.377], ["M6", 20.880, 34.377], ["M6", 31.680, 34.377], ["M6", 42.480, 34.377],
  ["M6", 53.280, 34.377], ["M6", 64.080, 34.377], ["M6", 10.080, 39.777], ["M6", 20.880, 39.777],
  ["M6", 31.680, 39.777], ["M6", 42.480, 39.777], ["M6", 53.280, 39.777], ["M6", 64.080, 39.777],
  ["M6", 10.080, 45.177], ["M6", 20.880, 45.177], ["M6", 31.680, 45.177], ["M6", 42.480, 45.177],
  ["M6", 53.280, 45.177], ["M6", 64.080, 45.177], ["M6", 10.080, 50.577], ["M6", 20.880, 50.577],
  ["M6", 31.680, 50.577], ["M6", 42.480, 50.577], ["M6", 53.280, 50.577], ["M6", 64.080, 50.577],
  ["M6", 10.080, 85.816], ["M6", 20.880, 85.816], ["M6", 31.680, 85.816], ["M6", 42.480, 85.816],
  ["M6", 53.280, 85.816], ["M6", 64.080, 85.816], ["M6", 10.080, 91.216], ["M6", 20.880, 91.216],
  ["M6", 31.680, 91.216], ["M6", 42.480, 91.216], ["M6", 53.280, 91.216], ["M6", 64.080, 91.216],
]
sources.VSS = [
  ["M6", 9.344, 1.593], ["M6", 20.144, 1.593], ["M6", 30.944, 1.593], ["M6", 41.744, 1.593],
  ["M6", 52.544, 1.593], ["M6", 63.344, 1.593], ["M6", 9.344, 6.993], ["M6", 20.144, 6.993],
  ["M6", 30.944, 6.993], ["M6", 41.744, 6.993], ["M6", 52.544, 6.993], ["M6", 63.344, 6.993],
  ["M6", 9.344, 12.393], ["M6", 20.144, 12.393], ["M6", 30.944, 12.393], ["M6", 41.744, 12.393],
  ["M6", 52.544, 12.393], ["M6", 63.344, 12.393], ["M6", 9.344, 17.793], ["M6", 20.144, 17.793],
  ["M6", 30.944, 17.793], ["M6", 41.744, 17.793], ["M6", 52.544, 17.793], ["M6", 63.344, 17.793],
  ["M6", 9.344, 23.193], ["M6", 20.144, 23.193], ["M6", 30.944, 23.193], ["M6", 41.744, 23.193],
  ["M6", 52.544, 23.193], ["M6", 63.344, 23.193], ["M6", 9.344, 28.593], ["M6", 20.144, 28.593],
  ["M6", 30.944, 28.593], ["M6", 41.744, 28.593], ["M6", 52.544, 28.593], ["M6", 63.344, 28.593],
  ["M6", 9.344, 33.993], ["M6", 20.144, 33.993], ["M6", 30.944, 33.993], ["M6", 41.744, 33.993],
  ["M6", 52.544, 33.993], ["M6", 63.344, 33.993], ["M6", 9.344, 39.393], ["M6", 20.144, 39.393],
  ["M6", 30.944, 39.393], ["M6", 41.744, 39.393], ["M6", 52.544, 39.393], ["M6", 63.344, 39.393],
  ["M6", 9.344, 44.793], ["M6", 20.144, 44.793], ["M6", 30.944, 44.793], ["M6", 41.744, 44.793],
  ["M6", 52.544, 44.793], ["M6", 63.344, 44.793], ["M6", 9.344, 50.193], ["M6", 20.144, 50.193],
  ["M6", 30.944, 50.193], ["M6", 41.744, 50.193], ["M6", 52.544, 50.193], ["M6", 63.344, 50.193],
  ["M6", 9.344, 85.432], ["M6", 20.144, 85.432], ["M6", 30.944, 85.432], ["M6", 41.744, 85.432],
  ["M6", 52.544, 85.432], ["M6", 63.344, 85.432], ["M6", 9.344, 90.832], ["M6", 20.144, 90.832],
  ["M6", 30.944, 90.832], ["M6", 41.744, 90.832], ["M6", 52.544, 90.832], ["M6", 63.344, 90.832],
]

# Channel partition: sign-off settings of both grades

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

# credit and completion bus back to the top: 82 um of M6 at most (14.4 fF) and a repeater's input
[[timing.port]]
name = "req_credit"
output_ns = [0.0, 0.300]
load_ff = 20.0

[[timing.port]]
name = "cpl*"
output_ns = [0.0, 0.300]
load_ff = 20.0

# scheduler: the top's locked sch* budgets (360 ps in, 330 ps out), plus the port buffer and its wire (25 ps), the
# clock feed's 15 ps window and 15 ps for the derate on the partition's feed
# The south inputs come through one buffer from the top's ports, whose data may change up to 15 ps before this
# partition's registers see the clock at FF (the clock feed's window), so their minimum budget is below zero and the
# partition holds them itself.
[[timing.port]]
name = "sch_crd_*"
modes = ["func"]
input_ns = [-0.040, 0.415]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "sch_crd_*"
modes = ["shift"]
input_ns = [-0.040, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.040, 0.300]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.040, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "sch_ready"
modes = ["func"]
output_ns = [0.0, 0.385]
load_ff = 6.0

[[timing.port]]
name = "sch_cmd*"
modes = ["func"]
output_ns = [0.0, 0.385]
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

# supply: the top's M7 straps over each partition feed its M6 pins where they cross them, every 5.4 um
# Written by: python3 flow/power_sources.py rmp_chan build/rmp_chan/rmp_chan.lef build/rmp_top/final.def
[power]
sources.VDD = [
  ["M6", 0.960, 1.977], ["M6", 6.360, 1.977], ["M6", 11.760, 1.977], ["M6", 17.160, 1.977],
  ["M6", 22.560, 1.977], ["M6", 27.960, 1.977], ["M6", 33.360, 1.977], ["M6", 38.760, 1.977],
  ["M6", 44.160, 1.977], ["M6", 49.560, 1.977], ["M6", 54.960, 1.977], ["M6", 60.360, 1.977],
  ["M6", 0.960, 7.377], ["M6", 6.360, 7.377], ["M6", 11.760, 7.377], ["M6", 17.160, 7.377],
  ["M6", 22.560, 7.377], ["M6", 27.960, 7.377], ["M6", 33.360, 7.377], ["M6", 38.760, 7.377],
  ["M6", 44.160, 7.377], ["M6", 49.560, 7.377], ["M6", 54.960, 7.377], ["M6", 60.360, 7.377],
  ["M6", 0.960, 12.777], ["M6", 6.360, 12.777], ["M6", 11.760, 12.777], ["M6", 17.160, 12.777],
  ["M6", 22.560, 12.777], ["M6", 27.960, 12.777], ["M6", 33.360, 12.777], ["M6", 38.760, 12.777],
  ["M6", 44.160, 12.777], ["M6", 49.560, 12.777], ["M6", 54.960, 12.777], ["M6", 60.360, 12.777],
  ["M6", 0.960, 18.177], ["M6", 6.360, 18.177], ["M6", 11.760, 18.177], ["M6", 17.160, 18.177],
  ["M6", 22.560, 18.177], ["M6", 27.960, 18.177], ["M6", 33.360, 18.177], ["M6", 38.760, 18.177],
  ["M6", 44.160, 18.177], ["M6", 49.560, 18.177], ["M6", 54.960, 18.177], ["M6", 60.360, 18.177],
  ["M6", 0.960, 23.577], ["M6", 6.360, 23.577], ["M6", 11.760, 23.577], ["M6", 17.160, 23.577],
  ["M6", 22.560, 23.577], ["M6", 27.960, 23.577], ["M6", 33.360, 23.577], ["M6", 38.760, 23.577],
  ["M6", 44.160, 23.577], ["M6", 49.560, 23.577], ["M6", 54.960, 23.577], ["M6", 60.360, 23.577],
  ["M6", 0.960, 28.977], ["M6", 6.360, 28.977], ["M6", 11.760, 28.977], ["M6", 17.160, 28.977],
  ["M6", 22.560, 28.977], ["M6", 27.960, 28.977], ["M6", 33.360, 28.977], ["M6", 38.760, 28.977],
  ["M6", 44.160, 28.977], ["M6", 49.560, 28.977], ["M6", 54.960, 28.977], ["M6", 60.360, 28.977],
  ["M6", 0.960, 34.377], ["M6", 6.360, 34.377], ["M6", 11.760, 34.377], ["M6", 17.160, 34.377],
  ["M6", 22.560, 34.377], ["M6", 27.960, 34.377], ["M6", 33.360, 34.377], ["M6", 38.760, 34.377],
  ["M6", 44.160, 34.377], ["M6", 49.560, 34.377], ["M6", 54.960, 34.377], ["M6", 60.360, 34.377],
  ["M6", 0.960, 39.777], ["M6", 6.360, 39.777], ["M6", 11.760, 39.777], ["M6", 17.160, 39.777],
  ["M6", 22.560, 39.777], ["M6", 27.960, 39.777], ["M6", 33.360, 39.777], ["M6", 38.760, 39.777],
  ["M6", 44.160, 39.777], ["M6", 49.560, 39.777], ["M6", 54.960, 39.777], ["M6", 60.360, 39.777],
  ["M6", 0.960, 45.177], ["M6", 6.360, 45.177], ["M6", 11.760, 45.177], ["M6", 17.160, 45.177],
  ["M6", 22.560, 45.177], ["M6", 27.960, 45.177], ["M6", 33.360, 45.177], ["M6", 38.760, 45.177],
  ["M6", 44.160, 45.177], ["M6", 49.560, 45.177], ["M6", 54.960, 45.177], ["M6", 60.360, 45.177],
  ["M6", 0.960, 50.577], ["M6", 6.360, 50.577], ["M6", 11.760, 50.577], ["M6", 17.160, 50.577],
  ["M6", 22.560, 50.577], ["M6", 27.960, 50.577], ["M6", 33.360, 50.577], ["M6", 38.760, 50.577],
  ["M6", 44.160, 50.577], ["M6", 49.560, 50.577], ["M6", 54.960, 50.577], ["M6", 60.360, 50.577],
  ["M6", 0.960, 85.816], ["M6", 6.360, 85.816], ["M6", 11.760, 85.816], ["M6", 17.160, 85.816],
  ["M6", 22.560, 85.816], ["M6", 27.960, 85.816], ["M6", 33.360, 85.816], ["M6", 38.760, 85.816],
  ["M6", 44.160, 85.816], ["M6", 49.560, 85.816], ["M6", 54.960, 85.816], ["M6", 60.360, 85.816],
  ["M6", 0.960, 91.216], ["M6", 6.360, 91.216], ["M6", 11.760, 91.216], ["M6", 17.160, 91.216],
  ["M6", 22.560, 91.216], ["M6", 27.960, 91.216], ["M6", 33.360, 91.216], ["M6", 38.760, 91.216],
  ["M6", 44.160, 91.216], ["M6", 49.560, 91.216], ["M6", 54.960, 91.216], ["M6", 60.360, 91.216],
]
sources.VSS = [
  ["M6", 5.624, 1.593], ["M6", 11.024, 1.593], ["M6", 16.424, 1.593], ["M6", 21.824, 1.593],
  ["M6", 27.224, 1.593], ["M6", 32.624, 1.593], ["M6", 38.024, 1.593], ["M6", 43.424, 1.593],
  ["M6", 48.824, 1.593], ["M6", 54.224, 1.593], ["M6", 59.624, 1.593], ["M6", 65.024, 1.593],
  ["M6", 5.624, 6.993], ["M6", 11.024, 6.993], ["M6", 16.424, 6.993], ["M6", 21.824, 6.993],
  ["M6", 27.224, 6.993], ["M6", 32.624, 6.993], ["M6", 38.024, 6.993], ["M6", 43.424, 6.993],
  ["M6", 48.824, 6.993], ["M6", 54.224, 6.993], ["M6", 59.624, 6.993], ["M6", 65.024, 6.993],
  ["M6", 5.624, 12.393], ["M6", 11.024, 12.393], ["M6", 16.424, 12.393], ["M6", 21.824, 12.393],
  ["M6", 27.224, 12.393], ["M6", 32.624, 12.393], ["M6", 38.024, 12.393], ["M6", 43.424, 12.393],
  ["M6", 48.824, 12.393], ["M6", 54.224, 12.393], ["M6", 59.624, 12.393], ["M6", 65.024, 12.393],
  ["M6", 5.624, 17.793], ["M6", 11.024, 17.793], ["M6", 16.424, 17.793], ["M6", 21.824, 17.793],
  ["M6", 27.224, 17.793], ["M6", 32.624, 17.793], ["M6", 38.024, 17.793], ["M6", 43.424, 17.793],
  ["M6", 48.824, 17.793], ["M6", 54.224, 17.793], ["M6", 59.624, 17.793], ["M6", 65.024, 17.793],
  ["M6", 5.624, 23.193], ["M6", 11.024, 23.193], ["M6", 16.424, 23.193], ["M6", 21.824, 23.193],
  ["M6", 27.224, 23.193], ["M6", 32.624, 23.193], ["M6", 38.024, 23.193], ["M6", 43.424, 23.193],
  ["M6", 48.824, 23.193], ["M6", 54.224, 23.193], ["M6", 59.624, 23.193], ["M6", 65.024, 23.193],
  ["M6", 5.624, 28.593], ["M6", 11.024, 28.593], ["M6", 16.424, 28.593], ["M6", 21.824, 28.593],
  ["M6", 27.224, 28.593], ["M6", 32.624, 28.593], ["M6", 38.024, 28.593], ["M6", 43.424, 28.593],
  ["M6", 48.824, 28.593], ["M6", 54.224, 28.593], ["M6", 59.624, 28.593], ["M6", 65.024, 28.593],
  ["M6", 5.624, 33.993], ["M6", 11.024, 33.993], ["M6", 16.424, 33.993], ["M6", 21.824, 33.993],
  ["M6", 27.224, 33.993], ["M6", 32.624, 33.993], ["M6", 38.024, 33.993], ["M6", 43.424, 33.993],
  ["M6", 48.824, 33.993], ["M6", 54.224, 33.993], ["M6", 59.624, 33.993], ["M6", 65.024, 33.993],
  ["M6", 5.624, 39.393], ["M6", 11.024, 39.393], ["M6", 16.424, 39.393], ["M6", 21.824, 39.393],
  ["M6", 27.224, 39.393], ["M6", 32.624, 39.393], ["M6", 38.024, 39.393], ["M6", 43.424, 39.393],
  ["M6", 48.824, 39.393], ["M6", 54.224, 39.393], ["M6", 59.624, 39.393], ["M6", 65.024, 39.393],
  ["M6", 5.624, 44.793], ["M6", 11.024, 44.793], ["M6", 16.424, 44.793], ["M6", 21.824, 44.793],
  ["M6", 27.224, 44.793], ["M6", 32.624, 44.793], ["M6", 38.024, 44.793], ["M6", 43.424, 44.793],
  ["M6", 48.824, 44.793], ["M6", 54.224, 44.793], ["M6", 59.624, 44.793], ["M6", 65.024, 44.793],
  ["M6", 5.624, 50.193], ["M6", 11.024, 50.193], ["M6", 16.424, 50.193], ["M6", 21.824, 50.193],
  ["M6", 27.224, 50.193], ["M6", 32.624, 50.193], ["M6", 38.024, 50.193], ["M6", 43.424, 50.193],
  ["M6", 48.824, 50.193], ["M6", 54.224, 50.193], ["M6", 59.624, 50.193], ["M6", 65.024, 50.193],
  ["M6", 5.624, 85.432], ["M6", 11.024, 85.432], ["M6", 16.424, 85.432], ["M6", 21.824, 85.432],
  ["M6", 27.224, 85.432], ["M6", 32.624, 85.432], ["M6", 38.024, 85.432], ["M6", 43.424, 85.432],
  ["M6", 48.824, 85.432], ["M6", 54.224, 85.432], ["M6", 59.624, 85.432], ["M6", 65.024, 85.432],
  ["M6", 5.624, 90.832], ["M6", 11.024, 90.832], ["M6", 16.424, 90.832], ["M6", 21.824, 90.832],
  ["M6", 27.224, 90.832], ["M6", 32.624, 90.832], ["M6", 38.024, 90.832], ["M6", 43.424, 90.832],
  ["M6", 48.824, 90.832], ["M6", 54.224, 90.832], ["M6", 59.624, 90.832], ["M6", 65.024, 90.832],
]

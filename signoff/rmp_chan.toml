include = "signoff/rmp_chan.limits.toml"
design = "designs/rmp_chan.json"

[files]
synth = "build/rmp_chan/synth.v"
def = "build/rmp_chan/final.def"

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

include = ["signoff/rmp_top.limits.toml", "signoff/rmp_top.common.toml"]
design = "designs/rmp_top.json"
# four partitions and 29,000 cells of its own: the tools get twice the usual time
patience = 2

[files]
synth = "build/rmp_top/synth.v"
def = "build/rmp_top/final.def"
gds = "build/rmp_top/final.gds"

# the 1.125 GHz part, timed on the layout built for the 1.2 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/rmp_top.func.sdc"]
vars = { CLK_PERIOD = "888.89" }

[[mode]]
name = "shift"
sdc = ["constraints/rmp_top.shift.sdc"]
vars = { CLK_PERIOD = "888.89" }

# the channel partition, hardened
[[macro]]
name = "rmp_chan"
lef = "build/rmp_chan/rmp_chan.lef"
gds = "build/rmp_chan/final.gds"
lib = { slow = "build/rmp_chan/rmp_chan_ss.lib", typical = "build/rmp_chan/rmp_chan_tt.lib", fast = "build/rmp_chan/rmp_chan_ff.lib" }
report = "build/signoff/rmp_chan/report.json"


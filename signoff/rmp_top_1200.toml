include = ["signoff/rmp_top_1200.limits.toml", "signoff/rmp_top.common.toml"]
design = "designs/rmp_top_1200.json"
# four partitions and 29,000 cells of its own: the tools get twice the usual time
patience = 2

[files]
synth = "build/rmp_top/synth.v"
def = "build/rmp_top/final.def"
gds = "build/rmp_top/final.gds"

# the 1.2 GHz grade, at the period the layout is built for
[[mode]]
name = "func"
sdc = ["constraints/rmp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmp_top.shift.sdc"]

# the channel partition, hardened
[[macro]]
name = "rmp_chan"
lef = "build/rmp_chan/rmp_chan.lef"
gds = "build/rmp_chan/final.gds"
lib = { slow = "build/rmp_chan/rmp_chan_ss.lib", typical = "build/rmp_chan/rmp_chan_tt.lib", fast = "build/rmp_chan/rmp_chan_ff.lib" }
report = "build/signoff/rmp_chan_1200/report.json"


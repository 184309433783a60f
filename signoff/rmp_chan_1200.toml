include = ["signoff/rmp_chan_1200.limits.toml", "signoff/rmp_chan.common.toml"]
design = "designs/rmp_chan_1200.json"

[files]
synth = "build/rmp_chan/synth.v"
def = "build/rmp_chan/final.def"
gds = "build/rmp_chan/final.gds"

# the 1.2 GHz grade, at the period the layout is built for
[[mode]]
name = "func"
sdc = ["constraints/rmp_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmp_chan.shift.sdc"]


include = ["signoff/rmp_chan.limits.toml", "signoff/rmp_chan.common.toml"]
design = "designs/rmp_chan.json"

[files]
synth = "build/rmp_chan/synth.v"
def = "build/rmp_chan/final.def"
gds = "build/rmp_chan/final.gds"

# the 1.125 GHz part, timed on the layout built for the 1.2 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/rmp_chan.func.sdc"]
vars = { CLK_PERIOD = "888.89" }

[[mode]]
name = "shift"
sdc = ["constraints/rmp_chan.shift.sdc"]
vars = { CLK_PERIOD = "888.89" }


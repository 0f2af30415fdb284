# Sardoal-CDP block, first stepping, flat, IHP SG13G2
include = ["signoff/sardoal_cdp.limits.toml", "signoff/sardoal_cdp_common.toml"]

[files]
synth = "build/flow/synth/sardoal_cdp.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sardoal_cdp.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sardoal_cdp.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/sardoal_cdp.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# Sardoal-CDP block, production stepping, made by ECO on the routed first stepping
include = ["signoff/sardoal_cdp_eco.targets.toml", "signoff/sardoal_cdp.limits.toml", "signoff/sardoal_cdp_common.toml"]

[files]
synth = "build/flow/synth/sardoal_cdp.v"
def = "build/flow/eco/results/6_final.def"
gds = "build/flow/eco/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["eco/sardoal_cdp_eco.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["eco/sardoal_cdp_eco.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["eco/sardoal_cdp_eco.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# Frozen against the routed first stepping
# A timing ECO may only size cells and add buffers, so the logic, the clock tree, the ports,
# the pins and the outline stay. Placement is not held: resized cells may move a few microns,
# and the project's own check bounds the count and the distance.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the production stepping changes timing only: sizes and buffers on data nets, with the clock tree, SRAMs, pins and function of the first stepping"

# Sardoal-CDP block, flat, IHP SG13G2
include = "signoff/sardoal_cdp.limits.toml"
design = "design.json"
patience = 3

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

# Port budgets in the test modes
# The specification's budgets are for the functional mode; the test modes keep them,
# and the scan ports get 10 ns at the 40 ns test clocks.
[[timing.port]]
name = ["smp_word"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["single_valid", "single_data", "single_ready", "coinc_valid", "coinc_data", "coinc_ready", "trig_vec"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after placement"

# Sardoal-CDP sign-off settings of both steppings
design = "design.json"
patience = 3

# Port budgets in the test modes
# The specification's budgets are for the functional mode, apart from the sampler words, whose
# budget covers the test modes too; the test modes keep the others, and the scan ports get 10 ns
# at the 40 ns test clocks.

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

# Layout decks
# Over 10,000 cells a release runs the kit's main rules alone, and so does this run.
[decks]
extra_rules = false

# Word-aligned APB addresses
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the APB slave holds paddr[11:2] and never reads the byte offset"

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

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q", "u_regs.ack_q"]
reason = "request and acknowledge levels of the four-phase handshake, each into a two-stage cdp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.addr_q", "u_apb.write_q", "u_apb.wdata_q"]
reason = "held access words, which the core reads only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata_q", "u_regs.ack_err_q"]
reason = "held read data and error, which the APB side takes only after the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_core.stage*_q", "u_apb.u_rst_sync_core_flag.stage*_q", "u_apb.u_rst_sync_request.stage*_q"]
modes = ["func"]
reason = "asserted asynchronously and released through u_rst_sync_core, u_rst_sync_core_flag and u_rst_sync_request"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through u_rst_sync_apb"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture"]
reason = "test_mode hands both resets straight to the flip-flops, and the tester holds them steady through capture"


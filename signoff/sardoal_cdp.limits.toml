# Sardoal-CDP sign-off limits, from the specification's targets
kind = "block"
kit = "ihp-sg13g2"

# Planned size about 31,000 logic cells, which the trial synthesis met at 12 lanes;
# this ceiling is twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.0
max_delay_ns = 7.35

# Core word clock, slow corner 1.08 V 125 C for setup, slow and fast for hold
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.35
uncertainty_ns = [0.04, 0.22]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.04, 0.22]

# Scan shift and capture, both clocks from the tester
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.22]

# Sampler words. The sampler sends its word clock with the words, and that clock drives the
# clk pin across the notch, so the words are timed from the clock at the clk pin: the block's
# own clock insertion delay counts against hold at its pin registers, with no hold time asked
# of the sampler beyond its clock edge. The same holds in the test modes, where the words are
# captured on the tester's clock at the same pin.
[[timing.port]]
name = ["smp_word"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.3]
against = "pin"

# Record and trigger ports toward the DAQ serializer
[[timing.port]]
name = ["single_valid", "single_data", "single_ready", "coinc_valid", "coinc_data", "coinc_ready", "trig_vec"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# APB
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained throughput and trigger latency from the workload run
[[goal]]
figure = "bench_single_rate"
min = 0.99

[[goal]]
figure = "bench_coinc_rate"
min = 0.99

[[goal]]
figure = "bench_dropped"
max = 0

[[goal]]
figure = "bench_trigger_latency"
max = 6

# Outline fixed at RTL freeze: 53% starting utilization of the L core by the frozen
# netlist's cells with scan and its ten macros gives a square of 2,112 um
[[goal]]
figure = "die_area_um2"
max = 4460544

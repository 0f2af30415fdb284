# Sardoal-CDP sixteen-lane derivative: sign-off limits, from the specification's targets
# The derivative starts after the chip clock owner's revised budget, so it is held to it from
# the start: 60 ps hold uncertainty at both corners and 0.75 ns data-net transition.
kind = "block"
kit = "ihp-sg13g2"

# Planned size about 60,000 logic cells at 16 lanes, corrected from the trial synthesis;
# this ceiling is twice that
cells = 120000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.75
max_delay_ns = 7.35

# Core word clock, slow corner 1.08 V 125 C for setup, slow and fast for hold
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.35
uncertainty_ns = [0.06, 0.22]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.06, 0.22]

# Scan shift and capture, both clocks from the tester
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.22]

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
